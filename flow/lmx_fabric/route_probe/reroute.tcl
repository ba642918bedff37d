# Route probe (not a flow step, not a sign-off check): one detailed-route
# pass on the routed block with only the wires of the nets in PROBE_NETS
# dropped, as the ECO stage routes the nets that the block's route left in
# a violation, but with no other edit. It shows whether a changed-net route
# on the routed database meets pins without an access point (DRT-1231) and
# how many violations its first pass leaves without the ECO's repairs. Run
# by flow/lmx_fabric/route_probe/run.sh.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PROBE_SOURCE)/6_final.odb
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set dropped 0
foreach name $::env(PROBE_NETS) {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "probe: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "probe: $dropped wires dropped"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/probe_drc.rpt -verbose 1 -droute_end_iter 1
puts "probe: done"
