# Flow-side static IR estimate of the block on one rail, used to try grid and
# placement changes before a sign-off run. It is not a sign-off check: the
# sign-off figure comes from signoff run alone.
#
# Inputs (environment): NET (VDD or VSS), ODB (the block's database), POWER
# (power/instances.tsv of a sign-off run of that block: each cell's virus
# power), BUMPS (bumps.txt of the grid step: one feed point per line), OUT
# (stem of the voltage file), EDIT (optional script sourced after the power is
# read, with $block, $tech and the dict $watts in scope), TILE_W (each tile's
# power in W, default 43.75 mW, the tile's sign-off run). Layer resistances
# are per square, the kit's resistance per micron of each layer (its setRC
# script) times the layer's minimum width, and per cut for the vias. Each
# feed point is a 1.6 um M9 box, as the bumps land in the sign-off
# configuration.
set net_name $::env(NET)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set watts [dict create]
set f [open $::env(POWER)]
gets $f
while {[gets $f line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} { error "ir_probe: unparsed line in $::env(POWER): $line" }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $f
# Each tile draws its own sign-off run's virus power (43.75 mW, run of the tile)
foreach t {0 1 2 3 4 5 6 7} { dict set watts u_tile_$t [expr {[info exists ::env(TILE_W)] ? $::env(TILE_W) : 0.04375333122498498}] }
if {[info exists ::env(EDIT)]} { source $::env(EDIT) }
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name] }
}
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] {
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  }
  odb::dbBPin_destroy $pin
} }
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net probe_source] }
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
set f [open $::env(BUMPS)]
set feeds 0
while {[gets $f line] >= 0} {
  if {[llength $line] != 4} { error "ir_probe: cannot read '$line' in $::env(BUMPS)" }
  lassign $line bump_net layer x y
  if {$bump_net ne $net_name} { continue }
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
    [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
  incr feeds
}
close $f
if {!$feeds} { error "ir_probe: no feed point of $net_name in $::env(BUMPS)" }
puts "ir_probe: $feeds feed points of $net_name"
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(OUT).voltage.csv
