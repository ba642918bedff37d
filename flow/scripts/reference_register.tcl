# Port budget reference for one corner

# Sign-off loads one corner a session, and at_mean_arrival then takes the
# register nearest that corner's mean. The flow loads both corners, where
# at_mean_arrival takes the register nearest the mean at both at once, and
# on the block of commit 90e0d0a that register read 12 ps late at FF against
# sign-off's. A repair step sets ::reference_corner to the corner that it
# repairs for and sources the constraints again, which then call this.
proc ::reference_register {clock} {
  if {![info exists ::reference_corner]} {
    return [at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $::reference_corner]} {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means $::reference_corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $::reference_corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $::reference_corner] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "reference_register: $name reaches no register upright at $::reference_corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "reference_register: $name at $::reference_corner from $label, [format %.1f [expr {$off * 1e12}]] ps off the mean"
  return [list -clock $name -reference_pin $pin]
}

# Read the constraints again for the corner that the next repair works on
proc ::constraints_for_corner {corner sdc} {
  set ::reference_corner $corner
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
}
