# Tile ECO on the routed database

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
source $::env(TILE_SDC)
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

# Swap the hold buffers between each valid pin and its first register or
# clock gate for fast plain buffers. The valids now arrive at least 40 ps
# after the mean (the constraints), and a hold buffer here slowed the clock
# gate's enable by 77 ps at SS. Repair puts back what hold still needs. The
# incremental global route stops on a net that remove_buffers joins
# (GRT-0703), so the cells are swapped in place.
set swapped 0
foreach port [get_ports {st_req_valid[*] mem_rsp_valid[*]}] {
  set nets [list [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
          continue
        }
        if {[string match HB* $master]} {
          replace_cell [$inst getName] BUFx2_ASAP7_75t_SL
          incr swapped
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}
puts "eco: $swapped hold buffers on the valid paths swapped"

# Repair slew and capacitance at both corners, then hold
repair_design -slew_margin 5 -cap_margin 5
# Keep 5 ps of hold, which flat timing of the block takes from the tile
repair_timing -hold -hold_margin 5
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

# Drop the wires of every net whose pins changed or moved
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"

# Route the changed nets again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
