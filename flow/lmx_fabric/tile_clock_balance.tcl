# Tile clock balance

# Delay each tile's clock pin so that the tiles' registers meet the top's.
# A tile's registers are clocked between the shortest and the longest of the
# view's clock tree paths after its pin. The delay is a chain of BUFx24 cells
# (about 25.7 ps each at SS) in front of the pin, and a later call adds to
# the chain where its parasitics show the tile early. Nets and cells get
# different names, since a netlist cannot hold a wire and a cell of one
# name. The flow sources this inside a proc, so the procedures are global.

# Read a tile view's clock tree paths, shortest and longest
proc ::tile_tree_paths {lib} {
  set view [open $lib]
  set paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    [string map {"\n" " " " :" ";" ":" ";"} [read $view]]]
  close $view
  if {[llength $paths] != 4} {
    utl::error FLW 952 "tile_clock_balance: $lib has no min and max clock tree path on its clock pin"
  }
  return [list [lindex $paths 1] [lindex $paths 3]]
}

# Size each chain against both corners, since the top's tree and the tiles'
# scale differently between them (design review, T2). For each count the
# skew of the tile's registers with the top's is estimated at each corner,
# from the top's earliest and latest register and the view's shortest and
# longest clock tree path, and the count with the least skew at the worse
# corner is taken.
# With remove set to 1 a chain may also lose stages, from its pin end: the
# ECO stage balances the tiles again on the extraction, where the tiles' long
# clock nets read 20 to 56 ps later at FF than the global-route estimate on
# which the chains were sized (runs/lmx_fabric/stacks.rst).
proc ::balance_tile_clocks {stage {remove 0}} {
  set corners [list [lindex $::env(CORNERS) 0] [lindex $::env(CORNERS) end]]
  set fast_view [lsearch -inline -glob $::env(FAST_LIB_FILES) *lmx_tile_*.lib]
  if {$fast_view eq ""} {
    utl::error FLW 953 "$stage: no fast tile view in FAST_LIB_FILES"
  }
  set tree [dict create [lindex $corners 0] [::tile_tree_paths [lindex $::env(ADDITIONAL_LIBS) 0]] \
    [lindex $corners 1] [::tile_tree_paths $fast_view]]

  # Find the top's earliest, mean and latest register at each corner
  lassign [::clock_arrival::measure clk] name pins means
  set top [dict create]
  foreach corner $corners {
    if {![dict exists $means $corner]} {
      utl::error FLW 954 "$stage: no clock arrival at the top's registers at corner $corner"
    }
    set times {}
    dict for {pin arrivals} $pins {
      if {[dict exists $arrivals $corner]} {
        lappend times [expr {[dict get $arrivals $corner] * 1e12}]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set top $corner [list $low [expr {[dict get $means $corner] * 1e12}] $high]
    lassign [dict get $tree $corner] shortest longest
    puts [format "%s: top registers from %.1f to %.1f ps at %s, mean %.1f ps; tile tree %.1f to %.1f ps" \
      $stage $low $high $corner [expr {[dict get $means $corner] * 1e12}] $shortest $longest]
  }
  set step [dict create [lindex $corners 0] 25.7]
  dict set step [lindex $corners 1] [expr {25.7 * [lindex [dict get $top [lindex $corners 1]] 1] / [lindex [dict get $top [lindex $corners 0]] 1]}]

  # Measure every tile's pin before any chain changes the tree's loads
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lmx_tile"} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise 1]
    set pin [dict create]
    foreach corner $corners {
      dict set pin $corner [expr {[dict get $arrivals clk $corner] * 1e12}]
    }
    lappend tiles [list $inst $pin]
  }

  # Add stages between the chain's last net and the pin
  set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  foreach tile $tiles {
    lassign $tile inst pin
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]
    set first 0
    while {[$block findInst "tile_clock_delay_${name}_$first"] ne "NULL"} {
      incr first
    }
    set floor [expr {$remove ? -$first : 0}]
    set stages 0
    set best 1e9
    set best_off 1e9
    for {set count $floor} {$count <= 12} {incr count} {
      set worst 0.0
      set off 0.0
      foreach corner $corners {
        lassign [dict get $top $corner] low mean high
        lassign [dict get $tree $corner] shortest longest
        set pin_time [expr {[dict get $pin $corner] + $count * [dict get $step $corner]}]
        set skew [expr {max($high, $pin_time + $longest) - min($low, $pin_time + $shortest)}]
        set worst [expr {max($worst, $skew)}]
        set off [expr {max($off, abs($pin_time + ($shortest + $longest) / 2.0 - $mean))}]
      }
      # Break a tie in skew by the distance from the top's mean
      if {$worst < $best - 0.5 || ($worst < $best + 0.5 && $off < $best_off)} {
        set best [expr {min($best, $worst)}]
        set best_off $off
        set stages $count
      }
    }
    # Take stages off from the pin end: the last stage's loads go to its
    # input net, and the stage and its output net are removed
    for {set index [expr {$first - 1}]} {$index >= $first + $stages} {incr index -1} {
      set buffer [$block findInst "tile_clock_delay_${name}_$index"]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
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
    puts [format "%s: %s clock pin at %.1f ps (%s) and %.1f ps (%s), %+d stages to %d, skew %.1f ps at the worse corner" \
      $stage $name [dict get $pin [lindex $corners 0]] [lindex $corners 0] [dict get $pin [lindex $corners 1]] \
      [lindex $corners 1] $stages $first $best]
  }
}
