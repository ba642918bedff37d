# Schedule-table clock balance

# Delay the table's clock gates so that the flops below them are clocked
# with the top's other registers. The tree step takes the builder's buffers
# off the gated branches and puts one buffer under each gate
# (flow/lmx_fabric/cts.tcl), which leaves the table's flops early: on the run
# of commit 61d2aae flat timing read them at 589.7 ps against 659.7 ps for
# the port registers, the setup misses into the select generator crossed
# hold buffers that short paths from the table had called for, and the port
# registers stood 59 ps from the mean. Each round adds one buffer between a
# gate's clock net and the gates on it, where that net's flops are early by
# more than half a stage. The flow sources this inside a proc, so the
# procedures are global.

# Clock pins of the flops that a net clocks through buffers
proc ::table_flops_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[::table_flops_below $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc ::mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Rounds after the first need placement parasitics for the new nets, so a
# call on global-route parasitics makes one round.
proc ::balance_table_clocks {stage rounds} {
  set block [ord::get_db_block]
  set step 12.0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Group the gates by the net that clocks them
    set groups [dict create]
    set gated {}
    foreach inst [$block getInsts] {
      if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      set flops [::table_flops_below [[$inst findITerm GCLK] getNet]]
      dict lappend groups [$clock_net getName] [list [$inst getName] $flops]
      lappend gated {*}$flops
    }

    # The target is the mean arrival at the top's ungated registers
    set gated_set [dict create]
    foreach pin $gated {
      dict set gated_set $pin 1
    }
    set others {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction==input && is_clock"] {
      set name [get_full_name $pin]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "lmx_tile" || [dict exists $gated_set $name]} {
        continue
      }
      lappend others $name
    }
    set target [::mean_arrival $others]
    set gated_mean [::mean_arrival $gated]
    puts [format "%s round %d: %d ungated registers at %.1f ps, %d gated flops under %d nets at %.1f ps" \
      $stage $round [llength $others] $target [llength $gated] [dict size $groups] $gated_mean]

    # Add a stage where a net's flops are early by more than half a stage
    set inserted 0
    dict for {net_name members} $groups {
      set flops {}
      set gates {}
      set x 0
      set y 0
      foreach member $members {
        lassign $member gate gate_flops
        lappend flops {*}$gate_flops
        set iterm [[$block findInst $gate] findITerm CLK]
        lappend gates [get_pins $gate/CLK]
        lassign [$iterm getAvgXY] found gate_x gate_y
        set x [expr {$x + $gate_x}]
        set y [expr {$y + $gate_y}]
      }
      if {[llength $flops] == 0} {
        continue
      }
      set early [expr {$target - [::mean_arrival $flops]}]
      if {$early < $step} {
        continue
      }
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$x / [llength $gates] / double($dbu)}] [expr {$y / [llength $gates] / double($dbu)}]]
      # insert_buffer appends a number to each name
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $gates \
        -location $location -buffer_name table_clock_delay_ -net_name table_clock_
      incr inserted
    }
    puts "$stage round $round: added a stage above the gates of $inserted nets"
    incr added $inserted
    if {$inserted == 0 || $round + 1 == $rounds} {
      break
    }
    estimate_parasitics -placement
  }
  puts "$stage: $added table clock stages in all"
}
