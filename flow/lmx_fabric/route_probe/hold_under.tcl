# Route probe (not a flow step, not a sign-off check): the endpoints of the
# routed block under a hold slack at FF on the flow's own extraction, by kind
# (tile input pin, or the top unit and flop pin) and by slack band.
# Usage: RESULTS=build/lmx_fabric/results/asap7/lmx_fabric/base MARGIN=6 \
#          openroad -no_init -exit flow/lmx_fabric/route_probe/hold_under.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} { foreach group {AO INVBUF OA SIMPLE SEQ} { foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*] { read_liberty $lib } } }
read_liberty build/lmx_fabric/tile/lmx_tile_FF.lib
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
source flow/lmx_fabric/lmx_fabric.sdc
set_propagated_clock [all_clocks]
set margin $::env(MARGIN)
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set kinds [dict create]
set bands [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  regsub {^.*/} $pin {} pin_name
  if {[string match u_tile_* $pin]} {
    regsub {\[.*} $pin_name {} pin_name
    set kind "tile:$pin_name"
  } else {
    regsub {\..*} $pin {} unit
    set kind "$unit:$pin_name"
  }
  set band [expr {$slack < 0 ? "under_0" : ($slack < 2 ? "0_to_2" : ($slack < 4 ? "2_to_4" : "4_up"))}]
  dict incr kinds "$kind $band"
  dict incr bands $band
}
puts "hold_under: [llength $paths] endpoints under $margin ps at FF: $bands"
foreach kind [lsort [dict keys $kinds]] {
  puts "hold_under: $kind [dict get $kinds $kind]"
}
