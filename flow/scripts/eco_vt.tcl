# Post-route threshold-voltage pass of the ECO stage (flow/scripts/eco.tcl)
#
# After the changed nets are routed, the database is extracted with the
# platform's rules, and L and R cells are swapped, in place, for their SL
# masters: on the data paths that miss setup at the slow corner by less than
# a margin, and at the drivers of nets whose load pins exceed the slew
# limit. The kit's L, R and SL masters of a cell share outline and pin
# shapes, so no wire changes and the pass needs no route. A swap that leaves
# a hold path under the floor at the fast corner is undone.
#
# On the narrow-stack block's ECO the repair before the route read -19.71 ps
# of setup on placement estimates of the nets it changed, and sign-off read
# -133.9 ps on the routed nets (runs/lmx_fabric/stacks.rst): the pass sees
# the routed extraction.

# The SL master of an L or R cell, or "" where there is none
proc ::eco_vt_faster {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    return ""
  }
  set db_master [[ord::get_db] findMaster $faster]
  if {$db_master eq "NULL" || [get_lib_cells -quiet $faster] eq ""} {
    return ""
  }
  return $db_master
}

# Extract the routed database, as written to ODB, in a session of its own,
# and read the extraction at every corner. Extraction drops the detailed
# router's patches from the wires: run in the ECO's own session, it left
# the block's routed database with 31,629 V1 enclosure and about 14,900
# corner-spacing markers in sign-off's drc and routing checks (commit
# 28bb987, runs/lmx_fabric/stacks.rst).
proc ::eco_extract {odb spef} {
  set script [file rootname $spef].tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  exec [info nameofexecutable] -no_init -threads 4 -exit $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The cells of a path's data part: from its end back to the launching
# register's output, the register included
proc ::eco_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK clk ring_clk}} {
      break
    }
    set inst [$iterm getInst]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

proc ::eco_swap {inst master} {
  set old [$inst getMaster]
  $inst swapMaster $master
  return [list $inst $old]
}

# The pins that report_check_types lists over the slew limit
proc ::eco_slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# ::eco_vt_setup SETUP_MARGIN ROUNDS CLOCK_SLEW (ps) swaps, in this order:
# the drivers of clock nets whose register or clock-gate pins exceed
# CLOCK_SLEW at the slow corner; the cells of the data paths under
# SETUP_MARGIN, for up to ROUNDS rounds; the drivers of nets over the slew
# limit. It returns the swaps as a list of cell and former master.
proc ::eco_vt_setup {setup_margin rounds clock_slew} {
  set swaps {}
  puts "eco_vt: before the pass"
  report_worst_slack -max
  report_worst_slack -min

  # Clock nets: sign-off's clock slew limit of 60 ps is read at TT, where
  # the block's worst table entry clock pin read 66.25 ps against 75.0 at SS
  set count 0
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $clock_slew} {
      set net [get_nets -of_objects $pin]
      if {$net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
  }
  foreach name $nets {
    foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set faster [::eco_vt_faster $inst]
      if {$faster ne ""} {
        lappend swaps [::eco_swap $inst $faster]
        incr count
      }
    }
  }
  puts "eco_vt: [llength $nets] clock nets over $clock_slew ps at a pin, $count drivers swapped"

  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    set count 0
    foreach path_end $ends {
      foreach inst [::eco_path_cells $path_end] {
        set faster [::eco_vt_faster $inst]
        if {$faster ne ""} {
          lappend swaps [::eco_swap $inst $faster]
          incr count
        }
      }
    }
    puts "eco_vt: setup round $round, [llength $ends] endpoints under $setup_margin ps, $count cells swapped"
    if {$count == 0} {
      break
    }
  }

  set count 0
  foreach pin_name [::eco_slew_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set faster [::eco_vt_faster $inst]
      if {$faster ne ""} {
        lappend swaps [::eco_swap $inst $faster]
        incr count
      }
    }
  }
  puts "eco_vt: $count drivers of nets over the slew limit swapped"
  report_worst_slack -max
  return $swaps
}

# ::eco_vt_undo_hold SWAPS HOLD_FLOOR (ps) undoes the data-path swaps of
# SWAPS on the hold paths under HOLD_FLOOR at the fast corner, and returns
# the count of cells left swapped
proc ::eco_vt_undo_hold {swaps hold_floor} {
  set swapped [dict create]
  foreach swap $swaps {
    lassign $swap inst old
    if {![dict exists $swapped $inst]} {
      dict set swapped $inst $old
    }
  }
  set undone 0
  set ends [find_timing_paths -path_delay min -slack_max $hold_floor \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $ends {
    foreach inst [::eco_path_cells $path_end] {
      if {[dict exists $swapped $inst]} {
        $inst swapMaster [dict get $swapped $inst]
        dict unset swapped $inst
        incr undone
      }
    }
  }
  puts "eco_vt: [dict size $swapped] cells swapped to SL in all, $undone undone on [llength $ends] hold paths under $hold_floor ps"
  puts "eco_vt: after the pass"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  return [dict size $swapped]
}
