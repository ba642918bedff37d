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

# Estimate the changed nets again before repair
estimate_parasitics -placement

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

# Repair the worst setup paths only. A repair of every endpoint's total ran
# for three hours at -121 ps on the first clock tree run without converging.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 10 -max_iterations 3000 -verbose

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
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
balance_tile_clocks cts_global_route
detailed_placement
check_placement -verbose
