# Links between the top's own scan flops of a block database (a probe, not a
# flow step): each flop's scan input traced back through buffers to the flop
# that drives it, the distance between the two, and the links from a
# schedule-table flop into another register.
#
# Usage: openroad -no_init -exit -db STAGE.odb flow/lmx_fabric/route_probe/scan_links.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc src {net} {
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return [src [[$inst findITerm A] getNet]] }
    return $inst
  }
  return NULL
}
set total 0.0; set n 0; set long 0; set cross 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set s [src $net]
  if {$s eq "NULL" || ![regexp {^SDF} [[$s getMaster] getName]]} continue
  lassign [$inst getLocation] x1 y1; lassign [$s getLocation] x2 y2
  set d [expr {(abs($x1-$x2)+abs($y1-$y2))/double($dbu)}]
  set total [expr {$total+$d}]; incr n
  if {$d > 50} {incr long}
  set g1 [string match {*gen_slot*} [$inst getName]]; set g2 [string match {*gen_slot*} [$s getName]]
  if {$g2 && !$g1} {incr cross}
}
puts [format "scan_links: links %d total %.0f um, over 50 um %d, table-to-other links %d" $n $total $long $cross]
