# Scan chain stitch by location

# Find the chain ports
set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 911 "scan_stitch: no scan_in ports"
}

# Group the placed scan flops by clock gate. A link between two flops of one
# gated branch sees no skew, whereas a link across branches sees their skew as
# a hold hazard, so a chain leaves a branch only between groups. A flop on the
# free clock forms a group of its own.
set groups {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set key [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set key [$clock_net getName]
      }
    }
  }
  set box [$inst getBBox]
  dict lappend groups $key [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flop_count
}

# Place each group at its centre, west to east
set centres {}
dict for {key members} $groups {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  set count [llength $members]
  lappend centres [list $key [expr {$x / $count}] [expr {$y / $count}] $count]
}
set centres [lsort -integer -index 1 $centres]

# Connect a net to a pin, creating the net where the driver has none
proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with its tie or port buffer, back to the first net with other loads
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Cut the groups into strips of about equal flop count, one for each chain
set strips {}
set strip {}
set taken 0
set chain 0
foreach centre $centres {
  lappend strip $centre
  incr taken [lindex $centre 3]
  if {$chain < $chain_count - 1 && $taken * $chain_count >= ($chain + 1) * $flop_count} {
    lappend strips $strip
    set strip {}
    incr chain
  }
}
lappend strips $strip

for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Run the chain north through the west half of its strip and back south
  # through the east half, so that both ends lie near the south edge, where
  # scan_in and scan_out are. Each link goes from QN to SI, so every chain
  # inverts.
  set strip [lindex $strips $chain]
  set half [expr {([llength $strip] + 1) / 2}]
  set order {}
  foreach centre [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] {
    lappend order {*}[lsort -integer -index 2 [dict get $groups [lindex $centre 0]]]
  }
  foreach centre [lsort -integer -decreasing -index 2 [lrange $strip $half end]] {
    lappend order {*}[lsort -integer -decreasing -index 2 [dict get $groups [lindex $centre 0]]]
  }

  # Drive the first SI from scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous $in_net

  # Link QN to SI along the chain
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # Move scan_out from its tie to the last QN, keeping its port buffer
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set buffer_input NULL
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set buffer_input [$inst findITerm A]
      }
    }
  }
  if {$buffer_input ne "NULL"} {
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    if {$tie_net ne "NULL"} {
      remove_unloaded $tie_net
    }
    $buffer_input connect $previous
  } else {
    # Give the port a buffer of its own, since the tie that drove it had none
    if {$out_net ne "NULL"} {
      $out_port disconnect
      remove_unloaded $out_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] < 1000 ? 2000 : [$pin_box yMin] - 3000}]
    $buffer setPlacementStatus PLACED
  }
  puts "scan_stitch: chain $chain has [llength $order] flops in [llength $strip] clock groups"
}
