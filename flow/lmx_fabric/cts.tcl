# Block clock tree hook

# Take the tree's buffers off the schedule table's entry clocks. Each of the
# 256 entries clocks 7 flops from its own gate, and the builder put about 900
# buffers under those gates, which overflowed global routing over the table.
# A gate drives its 7 flops within a few um directly. Building no tree under
# the gates (clock_tree_synthesis -clk_nets) lost the tiles' balance instead.
# Bypass them in the database, since remove_buffers strips every buffer of
# the block when one name in its list fails to match.
set bypassed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match {*entry_clk*} [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "cts: bypassed $bypassed buffers under the table's entry clocks"
estimate_parasitics -placement

# Drive each entry's flops from one buffer at their centre. The flops of an
# entry spread over 60 to 90 um, and a gate alone gave their clock pins
# 145 ps of slew at TT (run f748879), where 60 is the limit.
set block [ord::get_db_block]
set inserted 0
foreach net [$block getNets] {
  if {![string match {*entry_clk} [$net getName]]} {
    continue
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $loads] == 0} {
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
    -location $location -buffer_name entry_clock_buffer_${inserted}_ -net_name entry_clock_${inserted}_
  incr inserted
}
puts "cts: put a buffer under $inserted table clock gates"

# Estimate the changed nets again before repair
estimate_parasitics -placement

# Bring the table's flops up to the top's other registers
source flow/lmx_fabric/table_clock_balance.tcl
balance_table_clocks cts 8

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FABRIC_SDC)

# Balance the tiles against the top's registers in the estimate that repair
# sees. On run c35a the routed tile branches came out faster and the routed
# register tree slower than this estimate, by 84 ps together, but a target
# that allowed for it made repair see 7,176 hold misses at the tiles' inputs.
# The global route step balances them again on its own parasitics.
source flow/lmx_fabric/tile_clock_balance.tcl
balance_tile_clocks cts
estimate_parasitics -placement

# Free the hold buffers, which the platform's xp pattern bars
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# Repair every violating endpoint, 10 ps past zero, within a bound of
# iterations. A repair of every endpoint's total, unbounded, ran for three
# hours at -121 ps on the first clock tree run without converging; the worst
# endpoint alone (run of commit 61d2aae) stopped on one valid input and left
# the top register paths that sign-off then read at -98 ps.
# Count the port budgets from the register that sign-off chooses at the
# corner under repair (flow/scripts/reference_register.tcl)
source flow/scripts/reference_register.tcl
constraints_for_corner [lindex $::env(CORNERS) 0] $::env(FABRIC_SDC)
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 3000 -verbose
constraints_for_corner [lindex $::env(CORNERS) end] $::env(FABRIC_SDC)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose

# Spread the tree's delay buffers. The builder strings its BUFx24 delay
# cells side by side, and on the block's first rebuild the worst VDD drop of
# the sign-off run (1.617% against 1.6%) lay at one of them,
# delaybuf_55_clk at (277.1, 41.3) um. A pad of 30 sites (1.62 um) on each
# side leaves each a third of the row that it had.
set delay_buffers [get_cells -quiet delaybuf_*]
puts "cts: [llength $delay_buffers] delay buffers padded by 30 sites a side"
if {[llength $delay_buffers]} {
  set_placement_padding -instances $delay_buffers -left 30 -right 30
}

# Legalise
detailed_placement
check_placement -verbose

# Balance the tiles again on global-route parasitics. On run c35a the routed
# tile branches came out faster and the routed register tree slower than the
# placement estimate above. Route once without the tree's non-default rules,
# as the global route step will, and extend the delay chains where a tile is
# early. Done in this step, since edits after a global route in the global
# route step leave its parasitics inconsistent (EST-0104).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 30 -allow_congestion -resistance_aware
estimate_parasitics -global_routing
balance_table_clocks cts_global_route 1
balance_tile_clocks cts_global_route
detailed_placement
check_placement -verbose
