# ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb

# Note each cell's master before the edits
remove_fillers
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route before the constraints are read. With the
# clocks defined, the global router looked for guides on the clock nets and
# stopped (GRT-0703).
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Constraints and the flow's extraction at both corners
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Make the level's own edits
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}

# Repair slew and capacitance at both corners, then setup where asked, then hold
repair_design -slew_margin 5 -cap_margin 5
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 1000 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Place new and resized cells, leave the rest where it is
set fixed {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every signal net and keep the guides. With only the
# changed nets' wires dropped, detailed routing of the tile stopped after
# 77 minutes on a pin of an untouched net (DRT-1231).
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco: [llength $changed] cells changed, $nets nets to route again"

# Route again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
