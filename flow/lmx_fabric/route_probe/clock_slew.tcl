# Flop clock pin slew at TT of the routed block on the flow's own extraction
# (a probe, not a flow step), from the project root; pins over 55 ps listed.
#
# Usage: RESULTS=build/lmx_fabric/results/asap7/lmx_fabric/base openroad -no_init -exit flow/lmx_fabric/route_probe/clock_slew.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} { foreach group {AO INVBUF OA SIMPLE SEQ} { foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*] { read_liberty $lib } } }
read_liberty build/lmx_fabric/tile/lmx_tile_TT.lib
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
source flow/lmx_fabric/lmx_fabric.sdc
set_propagated_clock [all_clocks]
set n 0
set worst 0
foreach pin [get_pins -hierarchical */CLK] {
  set s [get_property $pin slew_max_rise]
  if {$s > 55} { incr n; puts "clock_slew: [get_full_name $pin] $s" }
  if {$s > $worst} {set worst $s}
}
puts "clock_slew: pins over 55: $n worst $worst"
