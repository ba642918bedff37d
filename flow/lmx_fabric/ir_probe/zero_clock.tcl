# ir_probe edit: no power in the clock cells (tree buffers, delay buffers,
# entry and table clock buffers, clock gates) of the spine at x 270 to 330 um,
# to bound what spreading the table's clock cluster gains
set dbu [$block getDbUnitsPerMicron]
set n 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(clkbuf|delaybuf|entry_clock|table_clock|clkinv)} $name] && ![string match ICG* $master]} continue
  lassign [$inst getLocation] x y
  set x [expr $x/double($dbu)]; set y [expr $y/double($dbu)]
  if {$x > 270 && $x < 330 && $y < 48} { dict set watts [string map {\\ {}} $name] 0.0; incr n }
}
puts "edit: $n clock cells zeroed"
