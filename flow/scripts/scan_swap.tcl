# Scan flop swap

# Find the scan enable
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_enable port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable_net
}

# Collect the plain flops first, since the swap edits the instance list. The
# flops with an asynchronous reset (the reset synchronisers) have no scan twin
# and are kept.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} $name]} {
    lappend flops $inst
  } elseif {[regexp {^DFF} $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}

# Replace each DFFHQNxN by the SDFHxN of the same drive and Vt, keeping its
# name and nets. Both have D, CLK and QN, so the data keeps its polarity. SI
# stays open until the chains are stitched after placement.
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQNx} $master_name {SDFHx} scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: no $scan_name for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
}

puts "scan_swap: [llength $flops] flops swapped for scan flops"
foreach line $kept {
  puts "scan_swap: kept $line"
}
