# Block abstract and timing view for one corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set results $::env(BLOCK_RESULTS)
set tile_views $::env(TILE_VIEWS)
file mkdir $view_dir

# Read the corner's cells and the tile's view of the same corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $tile_views/lmx_tile_$corner.lib

# Load the routed block with its parasitics
puts "block_views: $corner from 6_final"
read_db $results/6_final.odb
set sdc $results/6_final.sdc
if {[info exists ::env(VIEW_SDC)]} {
  set sdc $::env(VIEW_SDC)
}
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Drop the port drivers, which the chip top supplies itself; else the clock
# port's driving cell would land in every arc of the model
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lmx_fabric_$corner $view_dir/lmx_fabric_$corner.lib
puts "block_views: wrote $view_dir/lmx_fabric_$corner.lib"

# Write the abstract, the netlist and the constraints once, from the slow
# session. With VIEW_EXTRAS at 0 the abstract alone is written.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lmx_fabric.bloated.lef
  if {[info exists ::env(VIEW_EXTRAS)] && !$::env(VIEW_EXTRAS)} {
    puts "block_views: wrote the abstract"
  } else {
    write_verilog $view_dir/lmx_fabric.v
    write_sdc $view_dir/lmx_fabric.sdc
    file copy -force $results/6_final.spef $view_dir/lmx_fabric.spef
    puts "block_views: wrote the abstract, netlist, SDC and SPEF"
  }
}
