# Hand-off constraints, netlists and parasitics of one mode

set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set results $::env(VIEW_RESULTS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read the slow corner's cells, and the tile's model at the block
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
if {[info exists ::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}

# Load the routed level
puts "handoff_views: $design, mode $mode, from $results/6_final.odb"
read_db $results/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the flow's extraction
set spef $results/6_final.spef
read_spef $spef

# Read the committed constraints as sign-off reads them in this mode. The
# tree is built, so the port budgets take their reference register from the
# propagated clocks at SS.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
puts "handoff_views: wrote $view_dir/${design}_$mode.sdc"

# Stop here in the later modes
if {![info exists ::env(VIEW_FILES)] || !$::env(VIEW_FILES)} {
  exit
}

# Find the masters without a timing view: taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
        || [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}

# Write the gate netlist without them, and the full one with supplies
write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
puts "handoff_views: wrote $design.v without [llength $physical] physical masters, and ${design}_physical.v"

# Copy the flow's DEF, or write one where it left none
if {[file exists $results/6_final.def]} {
  file copy -force $results/6_final.def $view_dir/$design.def
} else {
  write_def $view_dir/$design.def
}
puts "handoff_views: wrote $view_dir/$design.def"

# Write the parasitics once for each corner. The kit has one set of
# extraction rules, so the three files carry the same extraction.
foreach corner {SS TT FF} {
  file copy -force $spef $view_dir/${design}_$corner.spef
}
puts "handoff_views: wrote the SPEF of SS, TT and FF from $spef"
