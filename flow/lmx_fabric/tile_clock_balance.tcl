# Tile clock balance

# Delay each tile's clock pin so that the tiles' registers meet the top's.
# A tile's registers are clocked its insertion delay after its pin (the
# mean of the view's clock tree paths), and the target is the mean clock
# arrival at the top's own registers. The delay is a chain of BUFx24 cells
# (about 25.7 ps each at SS) in front of the pin, and a later call adds to
# the chain where its parasitics show the tile early. Nets and cells get
# different names, since a netlist cannot hold a wire and a cell of one name. The flow sources this
# inside a proc, so the procedure is global.
proc ::balance_tile_clocks {stage} {
  set view [open [lindex $::env(ADDITIONAL_LIBS) 0]]
  set paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    [string map {"\n" " " " :" ";" ":" ";"} [read $view]]]
  close $view
  if {[llength $paths] != 4} {
    utl::error FLW 952 "$stage: the tile view has no min and max clock tree path on its clock pin"
  }
  set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]

  # Average the top's register arrivals
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction==input && is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "lmx_tile"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$total / $count - $insertion}]
  puts [format "%s: top registers at %.1f ps on average, tile insertion %.1f ps, tile pins wanted at %.1f ps" \
    $stage [expr {$total / $count}] $insertion $target]

  # Measure every tile's pin before any chain changes the tree's loads
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lmx_tile"} {
      lappend tiles [list $inst [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
    }
  }

  # Add stages between the chain's last net and the pin
  set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set step 25.7
  foreach tile $tiles {
    lassign $tile inst arrival
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]
    set stages [expr {max(0, round(($target - $arrival) / $step))}]
    set first 0
    while {[$block findInst "tile_clock_delay_${name}_$first"] ne "NULL"} {
      incr first
    }
    set net [$clock_pin getNet]
    set box [lindex [[lindex [[$clock_pin getMTerm] getMPins] 0] getGeometry] 0]
    lassign [$inst getLocation] x y
    $clock_pin disconnect
    for {set index $first} {$index < $first + $stages} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master "tile_clock_delay_${name}_$index"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "tile_clock_${name}_$index"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x + [$box xMin] + 3000 * ($index % 4)}] [expr {$y - 3000 - 600 * ($index / 4)}]
      $buffer setPlacementStatus PLACED
    }
    $clock_pin connect $net
    puts [format "%s: %s clock pin at %.1f ps, %d stages added to %d" $stage $name $arrival $stages $first]
  }
}
