# Tile clock balance

# Delay the leaf clock nets whose registers are early against the tile's
# mean. The tree builder clocked the ungated registers (valids and selects)
# up to 40 ps before the flops under the lane clock gates: on the routed
# tile of commit 9653a5d the registers spanned 196 to 259 ps at SS around a
# mean of 238 ps, and that spread went into the skew through the hierarchy
# (93 ps of 100). Each round adds one buffer between a leaf net's driver and
# all its registers, where their mean is early by more than a stage. The
# flow sources this inside a proc, so the procedure is global.
proc ::balance_leaf_clocks {rounds} {
  set block [ord::get_db_block]
  set step 10.0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Group the registers by the net on their clock pin
    set total 0.0
    set count 0
    set groups [dict create]
    set sta_nets [dict create]
    set group_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      set total [expr {$total + $arrival}]
      incr count
      set net [get_nets -of_objects $pin]
      set net_name [[sta::sta_to_db_net $net] getName]
      dict lappend groups $net_name $arrival
      dict lappend group_pins $net_name $pin
      dict set sta_nets $net_name $net
    }
    set target [expr {$total / $count}]

    # Keep nets that clock registers alone
    set inserted 0
    dict for {net_name arrivals} $groups {
      set net [$block findNet $net_name]
      set loads [dict get $group_pins $net_name]
      set inputs 0
      set x 0
      set y 0
      set plain 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set plain 0
          break
        }
        incr inputs
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      if {!$plain || $inputs != [llength $loads] || [llength [$net getBTerms]] > 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$target - $mean < $step} {
        continue
      }

      # Put the stage at the registers' centre
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [dict get $sta_nets $net_name] -load_pins $loads \
        -location $location -buffer_name leaf_clock_delay_ -net_name leaf_clock_
      incr inserted
    }
    puts [format "clock balance round %d: %d registers at a mean of %.1f ps, a stage added on %d leaf nets" \
      $round $count $target $inserted]
    incr added $inserted
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock balance: $added leaf clock stages in all"
}
