# Block global route hook

# Take the tree's non-default rules off the clock nets. With them, the router
# answered the table's congestion by dropping one net's rule at a time and
# running its extra iterations again for each.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: cleared the non-default rule of $cleared nets"

# Balance the tiles again on global-route parasitics. On run c35a the routed
# tile branches came out faster and the routed register tree slower than the
# placement estimate of the tree step, so the tiles' registers were clocked
# early. Route once, extend the tiles' delay chains where they are early,
# and leave the step's own route to include the new buffers.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
source flow/lmx_fabric/tile_clock_balance.tcl
balance_tile_clocks pre_global_route
detailed_placement
