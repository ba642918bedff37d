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

