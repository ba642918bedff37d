# Detailed routing for the ECO stage (flow/scripts/eco.tcl).
# ::eco_detailed_route TRIES routes and returns 1 if the route still stopped
# after TRIES moves.

# A pin that the router finds without an access point stops it (DRT-1231),
# on the block at a scan input beside new hold buffers. Move that pin's
# cell, drop the wires of its nets and route again, up to TRIES times.
# The error carries only its number, and the log file lags behind the
# tool's buffered output, so the route's messages are kept in a string.
# ECO_ROUTE_END_ITERATION ends the route after that many passes, as the
# flow's DETAILED_ROUTE_END_ITERATION does; without it the router's default
# applies. A report of the violations is written every five passes as
# well, so that a stopped route leaves one.
proc ::eco_route_args {} {
  set args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
    lappend args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  }
  return $args
}
proc ::route_capturing {} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}[::eco_route_args]} ::route_error]
  set ::route_messages [utl::teeStringEnd]
  return $failed
}
# Every pin that the route's messages name, once each. On the narrow-stack
# block one route named two pins of untouched error-counter flops in the
# same pass; taking only the last cost a whole further route for the other.
proc ::pins_without_access {} {
  set pins {}
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $::route_messages] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
# The cell of such a pin is moved by 8 sites and legalised with every other
# cell held, and its nets are routed again. On the re-placed block the same
# scan input stopped three changed-net routes in the same way, the last two
# with different repairs around it, so dropping its wires alone is not
# tried.
proc ::move_cell {inst} {
  set block [ord::get_db_block]
  set site [[[$inst getMaster] getSite] getWidth]
  set held {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend held $other
    }
  }
  set from [$inst getLocation]
  $inst setLocation [expr {[lindex $from 0] + 8 * $site}] [lindex $from 1]
  detailed_placement
  foreach other $held {
    $other setPlacementStatus PLACED
  }
  puts "eco: moved [$inst getName] from $from to [$inst getLocation]"
}
proc ::eco_detailed_route {tries} {
  set attempts 0
  set failed [::route_capturing]
  while {$failed && $attempts < $tries && [llength [set pin_names [::pins_without_access]]]} {
    incr attempts
    foreach pin_name $pin_names {
      # The database keeps the escapes of the message's name
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {"\\" ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        puts "eco: no cell $inst_name in the database"
        return $failed
      }
      ::move_cell $inst
      set dropped 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr dropped
        }
      }
      puts "eco: no access point at $pin_name, $dropped nets of [$inst getName] to route again"
    }
    set failed [::route_capturing]
  }
  return $failed
}
