# Tile abstract and timing view for one corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set stage $::env(TILE_STAGE)
set tile_results $::env(TILE_RESULTS)
file mkdir $view_dir

# Read the corner's cells alone; with several corners loaded, every view gets the slow clock-to-output
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
}

# Load the tile as placed or routed
puts "tile_views: $corner from $stage"
read_db $tile_results/$stage.odb
set sdc $tile_results/$stage.sdc
if {[info exists ::env(VIEW_SDC)]} {
  set sdc $::env(VIEW_SDC)
}

# Read the constraints without their port drivers, which the top supplies
# itself. A driving cell on the clock port lands in every arc of the model,
# and set_drive 0 does not take it off: on the routed tile at FF the clock
# tree path read 136.6 ps with it and 127.1 ps without.
set source [open $sdc]
set text [read $source]
close $source
set lines {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    lappend lines $line
  }
}
set model_sdc [file join $view_dir lmx_tile_$corner.model.sdc]
set sink [open $model_sdc w]
puts $sink [join $lines "\n"]
close $sink
read_sdc $model_sdc
file delete $model_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_drive 0 [all_inputs]

if {[file exists $tile_results/6_final.spef] && $stage eq "6_final"} {
  read_spef $tile_results/6_final.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lmx_tile_$corner $view_dir/lmx_tile_$corner.lib

# Give the model's input pins the kit's slew limit of 320 ps. The model has
# none, so the top's repair and sign-off let select nets reach the tile pins
# at up to 720 ps on the block of commit 90e0d0a.
set handle [open $view_dir/lmx_tile_$corner.lib]
set text [read $handle]
close $handle
if {![regsub {(\n\s*time_unit\s*:\s*"1ps"\s*;)} $text "\\1\n  default_max_transition : 320 ;" text]} {
  error "tile_views: no time_unit of 1ps in the timing model"
}
set handle [open $view_dir/lmx_tile_$corner.lib w]
puts -nonewline $handle $text
close $handle
puts "tile_views: wrote $view_dir/lmx_tile_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lmx_tile.lef
  puts "tile_views: wrote $view_dir/lmx_tile.lef"
}
