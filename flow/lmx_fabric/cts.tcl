# Block clock tree hook

# Take the tree's buffers off the schedule table's entry clocks. Each of the
# 256 entries clocks 7 flops from its own gate, and the builder put about 900
# buffers under those gates, which overflowed global routing over the table.
# A gate drives its 7 flops within a few um directly. Building no tree under
# the gates (clock_tree_synthesis -clk_nets) lost the tiles' balance instead.
# Bypass them in the database, since remove_buffers strips every buffer of
# the block when one name in its list fails to match.
set bypassed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match {*entry_clk*} [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "cts: bypassed $bypassed buffers under the table's entry clocks"

# Estimate the changed nets again before repair
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FABRIC_SDC)

# Delay each tile's clock pin so that the tiles' registers meet the top's.
# A tile's registers are clocked its insertion delay after its pin (the
# mean of the view's clock tree paths). Routed clock wires came out slower
# than the estimate on the register tree and faster on the tiles' branches,
# by 84 ps together on run c35a, so the target allows for that.
set route_allowance 80.0
set view [open [lindex $::env(ADDITIONAL_LIBS) 0]]
set paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [string map {"\n" " " " :" ";" ":" ";"} [read $view]]]
close $view
if {[llength $paths] != 4} {
  utl::error FLW 952 "cts: the tile view has no min and max clock tree path on its clock pin"
}
set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]

set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction==input && is_clock"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "lmx_tile"} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set target [expr {$total / $count + $route_allowance - $insertion}]

# Measure every tile's pin before any chain changes the tree's loads
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lmx_tile"} {
    lappend tiles [list $inst [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}

# Put a chain of buffers of about 25.7 ps each at SS in front of each pin
set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set step 25.7
foreach tile $tiles {
  lassign $tile inst arrival
  set clock_pin [$inst findITerm clk]
  set stages [expr {max(0, round(($target - $arrival) / $step))}]
  set net [$clock_pin getNet]
  set box [lindex [[lindex [[$clock_pin getMTerm] getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] x y
  $clock_pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "tile_clock_delay_[$inst getName]_$stage"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "tile_clock_delay_[$inst getName]_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + [$box xMin] + 3000 * ($stage % 4)}] [expr {$y - 3000 - 600 * ($stage / 4)}]
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $net
  puts [format "cts: %s clock pin at %.1f ps, %d delay stages toward %.1f ps" [$inst getName] $arrival $stages $target]
}
estimate_parasitics -placement
foreach tile $tiles {
  set name [[lindex $tile 0] getName]
  puts [format "cts: %s clock pin now at %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

# Free the hold buffers, which the platform's xp pattern bars
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# Repair the worst setup paths only. A repair of every endpoint's total ran
# for three hours at -121 ps on the first clock tree run without converging.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 10 -max_iterations 3000 -verbose

# Legalise
detailed_placement
check_placement -verbose
