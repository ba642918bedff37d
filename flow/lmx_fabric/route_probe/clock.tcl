# Route probe (not a flow step, not a sign-off check): the clock arrival at
# each tile's clock pin and the mean of the top's registers at both corners,
# and hold at FF on the tiles' memory-response data pins with the clock
# expanded, on the routed block's extraction (PROBE_STAGE=route) or on the
# global-route estimate of the same block (PROBE_STAGE=grt). Run by
# flow/lmx_fabric/route_probe/run.sh.
source $::env(SCRIPTS_DIR)/load.tcl
set dir $::env(PROBE_SOURCE)
if {$::env(PROBE_STAGE) eq "route"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $dir/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) { read_spef -corner $corner $dir/6_final.spef }
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
source flow/scripts/reference_register.tcl
constraints_for_corner [lindex $::env(CORNERS) end] flow/lmx_fabric/lmx_fabric.sdc
lassign [::clock_arrival::measure clk] name regs means
foreach corner $::env(CORNERS) {
  set line "probe: $corner top register mean [format %.1f [expr {[dict get $means $corner]*1e12}]] ps; tile clk pins"
  foreach t {0 1 2 3 4 5 6 7} {
    set pin [sta::find_pin u_tile_$t/clk]
    set arr [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    append line " [format %.1f [expr {[dict get $arr $name $corner]*1e12}]]"
  }
  puts $line
}
if {$::env(PROBE_STAGE) eq "times"} { exit }
set pins [get_pins -quiet u_tile_*/mem_rsp_data*]
puts "probe: [llength $pins] tile mem_rsp_data pins"
report_checks -path_delay min -through $pins -corner [lindex $::env(CORNERS) end] -format full_clock_expanded -fields {slew cap input_pins} -digits 1
foreach t {0 3 7} {
  report_checks -path_delay min -through [get_pins u_tile_$t/mem_rsp_data*] -corner [lindex $::env(CORNERS) end] -format end -digits 1
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "probe: done"
