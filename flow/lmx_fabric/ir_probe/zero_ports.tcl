# ir_probe edit: no power in the port buffers of the spine's top rows
# (y over 43 um) at x 280 to 330 um, to bound what moving them away gains
set dbu [$block getDbUnitsPerMicron]
set n 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(input|output)\d+$} $name]} continue
  lassign [$inst getLocation] x y
  set x [expr $x/double($dbu)]; set y [expr $y/double($dbu)]
  if {$x > 280 && $x < 330 && $y > 43} { dict set watts $name 0.0; incr n }
}
puts "edit: $n port buffers zeroed"
