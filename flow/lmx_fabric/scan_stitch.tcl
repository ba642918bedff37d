# Block scan chain stitch

set block [ord::get_db_block]

# Follow a net through buffers and inverters to the pins that it finally drives
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [concat $sinks [$net getBTerms]]
}

# Follow a net back through buffers and inverters to the pin that drives it
proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $iterm
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return NULL
    }
    return [scan_source $input]
  }
  return NULL
}

# Name the clock port behind a clock net, through clock gates and buffers.
# The flow sources this script inside a proc, so the cache is global.
set ::scan_clock_ports {}
proc clock_port {net} {
  if {[dict exists $::scan_clock_ports $net]} {
    return [dict get $::scan_clock_ports $net]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set input [[$inst findITerm A] getNet]
    } else {
      continue
    }
    if {$input ne "NULL"} {
      set port [clock_port $input]
    }
  }
  dict set ::scan_clock_ports $net $port
  return $port
}

# Trace a chain from scan_in to scan_out and count its flops, taking each tile
# chain at its given length. Every flop must be clocked from the port given.
proc trace_chain {block chain tile_lengths clock} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set limit [llength [$block getInsts]]
  while {$net ne "NULL" && $limit > 0} {
    incr limit -1
    set next {}
    foreach sink [scan_sinks $net] {
      if {[string match "*dbBTerm" $sink]} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          return $length
        }
        continue
      }
      set pin [[$sink getMTerm] getName]
      set master [[$sink getInst] getMaster]
      if {$pin eq "SI" || ([$master getType] eq "BLOCK" && [string match "scan_in*" $pin])} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 931 "scan_stitch: chain $chain has [llength $next] successors on [$net getName] after $length flops"
    }
    set sink [lindex $next 0]
    set inst [$sink getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      regexp {\[([0-9]+)\]} [[$sink getMTerm] getName] -> tile_chain
      incr length [lindex $tile_lengths $tile_chain]
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
    } else {
      set port [clock_port [[$inst findITerm CLK] getNet]]
      if {$port ne $clock} {
        utl::error FLW 932 "scan_stitch: chain $chain on $clock reaches [$inst getName] on '$port'"
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  utl::error FLW 933 "scan_stitch: chain $chain does not reach scan_out\[$chain\]"
}

# Read the tile chain lengths from the tile's placed database, since the
# tile's abstract does not show them
set tile_db_file build/lmx_tile/results/asap7/lmx_tile/base/3_place.odb
if {[info exists ::env(TILE_DB)]} {
  set tile_db_file $::env(TILE_DB)
}
if {![file exists $tile_db_file]} {
  utl::error FLW 934 "scan_stitch: no tile database $tile_db_file (set TILE_DB)"
}
set core_chains 8
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_db_file
set tile_block [[$tile_db getChip] getBlock]
set tile_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend tile_lengths [trace_chain $tile_block $chain {} clk]
}
odb::dbDatabase_destroy $tile_db
set ::scan_clock_ports {}

# Count the tiles
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr tile_count
  }
}
puts "scan_stitch: $tile_count tiles with chains of $tile_lengths flops ($tile_db_file)"

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port ""
  if {$clock_net ne "NULL"} {
    set port [clock_port $clock_net]
  }
  if {$port ne "clk" && $port ne "ring_clk"} {
    utl::error FLW 935 "scan_stitch: [$inst getName] is clocked from neither clk nor ring_clk"
  }
  dict set domains $inst $port
}

# Pair each synchroniser's first stage with its second. A first stage takes D
# from a flop of the other domain. Its QN must reach the second stage alone,
# and the chain runs from it straight into the second stage, so that the
# first stage never drives anything else, nor ends a chain.
set second_stages {}
dict for {inst port} $domains {
  set source [scan_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || [string match "*dbBTerm" $source]} {
    continue
  }
  set driver [$source getInst]
  if {![dict exists $domains $driver] || [dict get $domains $driver] eq $port} {
    continue
  }
  set sinks {}
  if {[[$inst findITerm QN] getNet] ne "NULL"} {
    set sinks [scan_sinks [[$inst findITerm QN] getNet]]
  }
  set sink [lindex $sinks 0]
  if {[llength $sinks] != 1 || [string match "*dbBTerm" $sink] ||
      [[$sink getMTerm] getName] ne "D" || ![dict exists $domains [$sink getInst]] ||
      [dict get $domains [$sink getInst]] ne $port} {
    utl::warn FLW 936 "scan_stitch: [$inst getName] takes D across domains but feeds no second stage alone"
    continue
  }
  dict set second_stages $inst [$sink getInst]
  puts "scan_stitch: synchroniser on $port, [$inst getName] then [[$sink getInst] getName]"
}

# Take a synchroniser pair as one unit and every other flop as a unit of its
# own. The flops behind one clock gate of the schedule table lie spread along
# the spine, so keeping them together, as the tile does, would triple the
# chain wire. Hold repair covers the skew between gated branches instead.
set units {clk {} ring_clk {}}
set members {}
set second_list [dict values $second_stages]
dict for {inst port} $domains {
  if {[lsearch -exact $second_list $inst] >= 0} {
    continue
  }
  set key [$inst getName]
  if {[dict exists $second_stages $inst]} {
    dict set members $key [list $inst [dict get $second_stages $inst]]
  } else {
    dict set members $key [list $inst]
  }
  dict lappend units $port $key
}

# Locate each unit at its first flop
set centres {}
dict for {key flops} $members {
  set box [[lindex $flops 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set centres $key [list $key $x $y [llength $flops]]
}

# Share the core flops out so that the core chains come to about one length
set core_units [lmap key [dict get $units clk] {dict get $centres $key}]
set total 0
foreach unit $core_units {
  incr total [lindex $unit 3]
}
foreach length $tile_lengths {
  incr total [expr {$tile_count * $length}]
}
set target [expr {double($total) / $core_chains}]
set quotas [lmap length $tile_lengths {expr {max(0.0, $target - $tile_count * $length)}}]

# Cut the core units into bands from south to north, one for each core chain
set bands {}
set band {}
set taken 0
set chain 0
set bound [lindex $quotas 0]
foreach unit [lsort -integer -index 2 $core_units] {
  if {$chain < $core_chains - 1 && $taken >= $bound} {
    lappend bands $band
    set band {}
    incr chain
    set bound [expr {$bound + [lindex $quotas $chain]}]
  }
  lappend band $unit
  incr taken [lindex $unit 3]
}
lappend bands $band
while {[llength $bands] < $core_chains} {
  lappend bands {}
}

# List the flops of units in the order given
proc unit_flops {members units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[dict get $members [lindex $unit 0]]
  }
  return $flops
}

# Walk from a port along its run of buffers to the pin at the far end,
# forward from an input and back from an output
proc port_run {bterm} {
  set net [$bterm getNet]
  set buffers {}
  set end NULL
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {$next ne "NULL"} {
          utl::error FLW 937 "scan_stitch: [$net getName] on the run of [$bterm getName] has several loads"
        }
        set next $iterm
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set inst [$next getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set end $next
      break
    }
    lappend buffers $inst
    if {[$bterm getIoType] eq "INPUT"} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list $buffers $end]
}

# Remove buffers from a run, with the nets that they leave empty
proc remove_run_buffers {buffers} {
  set nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Link flops QN to SI from a head net, and return the net of the last QN
proc link_flops {block head flops} {
  set previous $head
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }
  return $previous
}

# Insert each band into its core chain, on the run from the chain's last
# tile to scan_out, so that every tile's scan inputs keep the connection that
# the RTL gives them. An east chain ends at the east tile and takes its flops
# east to west on the way back. A west chain ends at the west tile and takes
# its flops east through the south half of its band and back west through the
# north half. A run keeps the buffer at its port and loses the rest, and the
# placement repair that follows buffers the new run where it needs it.
set east_chains {0 1 2 3}
set top_counts {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lindex $bands $chain]
  if {[lsearch -exact $east_chains $chain] >= 0} {
    set order [lsort -integer -decreasing -index 1 $band]
  } else {
    set by_height [lsort -integer -index 2 $band]
    set half [expr {[llength $by_height] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]]
  }
  set flops [unit_flops $members $order]
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [port_run $port] buffers tile_pin
  if {$tile_pin eq "NULL" || [[[$tile_pin getInst] getMaster] getType] ne "BLOCK"} {
    utl::error FLW 938 "scan_stitch: the run of [$port getName] ends on no tile"
  }
  set port_buffer [lindex $buffers 0]

  # Cut the run at both ends
  set head [$tile_pin getNet]
  if {$port_buffer eq ""} {
    set tail $port
  } else {
    set tail [$port_buffer findITerm A]
  }
  $tail disconnect
  remove_run_buffers [lrange $buffers 1 end]

  # Rename the tile's net where it kept the port's name. Written out, a net
  # named like the port drives the port too: with the inputs alone buffered,
  # scan_out[4] to [7] had two drivers in the routed block's netlist
  # (sign-off structure check on the rebuild).
  if {$port_buffer eq "" && [$head getName] eq [$port getName]} {
    $head rename "tile_scan_out_$chain"
  }

  # Link the flops into the cut
  $tail connect [link_flops $block $head $flops]
  lappend top_counts [llength $flops]
}

# Run the ring chain east through the south half of its flops and back west
# through the north half, so that both ends lie at the west edge
set ring_units [lsort -integer -index 2 [lmap key [dict get $units ring_clk] {dict get $centres $key}]]
set half [expr {[llength $ring_units] / 2}]
set ring_order [concat [lsort -integer -index 1 [lrange $ring_units 0 [expr {$half - 1}]]] \
  [lsort -integer -decreasing -index 1 [lrange $ring_units $half end]]]
set ring_flops [unit_flops $members $ring_order]

# Start the ring chain at scan_in, after its port buffer if it has one
set ring_chain 8
set in_port [$block findBTerm "scan_in\[$ring_chain\]"]
if {[$in_port getNet] eq "NULL"} {
  $in_port connect [odb::dbNet_create $block "scan_in\[$ring_chain\]"]
}
lassign [port_run $in_port] buffers end
if {$end ne "NULL"} {
  utl::error FLW 939 "scan_stitch: scan_in\[$ring_chain\] already drives [[$end getInst] getName]"
}
set head [$in_port getNet]
if {[llength $buffers] > 0} {
  set output [[lindex $buffers 0] findITerm Y]
  set head [$output getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_chain_${ring_chain}_in"]
    $output connect $head
  }
  remove_run_buffers [lrange $buffers 1 end]
}

# Move scan_out from its tie to the last flop, through a port buffer. The
# tie had none, so one is added beside the pin.
set out_port [$block findBTerm "scan_out\[$ring_chain\]"]
lassign [port_run $out_port] buffers tie_pin
if {[llength $buffers] > 0} {
  set tail [[lindex $buffers 0] findITerm A]
  $tail disconnect
  remove_run_buffers [lrange $buffers 1 end]
} else {
  $out_port disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$ring_chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$ring_chain"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set tail [$buffer findITerm A]
}
if {$tie_pin ne "NULL"} {
  set tie_net [$tie_pin getNet]
  if {![regexp {^TIE} [[[$tie_pin getInst] getMaster] getName]]} {
    utl::error FLW 940 "scan_stitch: scan_out\[$ring_chain\] is driven by [[$tie_pin getInst] getName], not a tie"
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie_pin getInst]
    odb::dbNet_destroy $tie_net
  }
}
$tail connect [link_flops $block $head $ring_flops]

# Trace every chain and report its length
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [trace_chain $block $chain $tile_lengths clk]
  lappend lengths $length
  puts "scan_stitch: chain $chain has $length flops, [lindex $top_counts $chain] of them in the top"
}
set length [trace_chain $block $ring_chain {} ring_clk]
puts "scan_stitch: chain $ring_chain has $length flops, on ring_clk"
if {$length != [llength $ring_flops]} {
  utl::error FLW 941 "scan_stitch: the ring chain holds $length of [llength $ring_flops] ring flops"
}

# Hold the core chains within 10% of each other
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan_stitch: core chains from %d to %d flops, the longest %.1f%% above the shortest" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.1 * $shortest} {
  utl::error FLW 942 "scan_stitch: core chains differ by more than 10%"
}
