# ECO probe (not a flow step): the global-route guides of the nets that an
# ECO routes again, against the half-perimeter of their pins.
# ::report_guides NETS FILE writes one line a net with two or more pins:
# name, half-perimeter, guide length and its part on M2 and M3 (um), longest
# first by the excess over the half-perimeter, and prints the totals. A
# guide's length is its long side less its short side, one gcell.

proc ::report_guides {nets file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set totals [dict create hpwl 0.0 guide 0.0 low 0.0]
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set guide 0.0
    set low 0.0
    foreach g [$net getGuides] {
      set box [$g getBox]
      set w [expr {[$box xMax] - [$box xMin]}]
      set h [expr {[$box yMax] - [$box yMin]}]
      set length [expr {double(abs($w - $h)) / $dbu}]
      set guide [expr {$guide + $length}]
      if {[[$g getLayer] getName] in {M2 M3}} {
        set low [expr {$low + $length}]
      }
    }
    lappend rows [list [expr {$guide - $hpwl}] $name $hpwl $guide $low]
    dict set totals hpwl [expr {[dict get $totals hpwl] + $hpwl}]
    dict set totals guide [expr {[dict get $totals guide] + $guide}]
    dict set totals low [expr {[dict get $totals low] + $low}]
  }
  set handle [open $file w]
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row excess name hpwl guide low
    puts $handle [format "%-48s hpwl %8.1f guide %8.1f M2+M3 %8.1f" $name $hpwl $guide $low]
  }
  close $handle
  set long 0
  set long_excess 0.0
  foreach row $rows {
    if {[lindex $row 2] >= 50.0} {
      incr long
      set long_excess [expr {$long_excess + [lindex $row 0]}]
    }
  }
  puts [format "eco_guides: %d nets, half-perimeter %.0f um, guides %.0f um, %.0f um of them on M2 and M3; %d nets of 50 um and more, %.0f um over their half-perimeter; %s" \
    [llength $rows] [dict get $totals hpwl] [dict get $totals guide] [dict get $totals low] $long $long_excess $file]
}
