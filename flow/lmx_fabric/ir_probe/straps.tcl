# ir_probe edit: a second M7 strap of each net in every band period over the
# spine (y 0 to 48.06 um, 1.6 um into the tile row for the M8 vias there),
# 5.4 um from the net's own strap in the other net's third, with copies of
# the own strap's via stacks to the M2 rails and vias to M8. XLO and XHI (um)
# limit the straps to part of the spine. Signal wires are not looked at: this
# estimates the drop only, and the flow draws the straps before routing
# (flow/lmx_fabric/pdn.tcl).
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set xlo [expr {[info exists ::env(XLO)] ? $::env(XLO) : 0}]
set xhi [expr {[info exists ::env(XHI)] ? $::env(XHI) : 710}]
set ytop [expr {int(48.06*$dbu)}]
foreach n {VDD VSS} {
  set net [$block findNet $n]
  set straps {}
  set stack {}
  foreach sw [$net getSWires] { foreach b [$sw getWires] {
    if {![$b isVia] && [$b getTechLayer] eq $m7 && [$b yMin] < $ytop && abs(([$b xMax] - [$b xMin]) - 0.544*$dbu) < 2} { lappend straps [list [$b xMin] [$b xMax] [$b yMin] [$b yMax]] }
  } }
  set straps [lsort -unique $straps]
  puts "edit: first [lrange $straps 0 2]"
  puts "edit: $n [llength $straps] M7 straps in the spine"
  # the via pattern at the first strap
  set s0 [lindex $straps 0]
  set cx0 [expr {([lindex $s0 0]+[lindex $s0 1])/2}]
  foreach sw [$net getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} {
      set bx [expr {([$b xMin]+[$b xMax])/2}]
      if {abs($bx - $cx0) < 5 && [$b yMax] <= $ytop + 2000} {
        set v [$b getBlockVia]
        if {$v ne "NULL" && ![string match via6_7_544_288* [$v getName]]} { lappend stack [list $v [expr {([$b yMin]+[$b yMax])/2}]] }
      }
    }
  } }
  puts "edit: $n [llength $stack] vias at strap x=[expr $cx0/double($dbu)]"
  set other [expr {$n eq "VDD" ? "VSS" : "VDD"}]
  set sw [lindex [$net getSWires] 0]
  set added 0
  foreach s $straps {
    lassign $s x0 x1 y0 y1
    set cx [expr {($x0+$x1)/2}]
    # the other net's strap in the same period sits a third later (VDD) or earlier (VSS)
    set shift [expr {$n eq "VDD" ? int(5.4*$dbu) : -int(5.4*$dbu)}]
    set nx [expr {$cx + $shift}]
    if {$nx < $xlo*$dbu || $nx > $xhi*$dbu} continue
    set half [expr {($x1-$x0)/2}]
    odb::dbSBox_create $sw $m7 [expr {$nx-$half}] 0 [expr {$nx+$half}] [expr {min($y1, $ytop + 1600)}] STRIPE
    foreach pair $stack { lassign $pair v y; odb::dbSBox_create $sw $v $nx $y STRIPE }
    incr added
  }
  puts "edit: $n $added straps added"
}
