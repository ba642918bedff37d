# Block pre-clock-tree hook

# Upsize the schedule table's clock gates. Each drives its 7 flops with no
# buffer under it (flow/lmx_fabric/cts.tcl), and as ICGx1 their clock pins
# reached 437 ps of slew at SS.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "pre_cts: upsized $upsized clock gates to ICGx3"

# Estimate clock wires as M5. At the platform's 51 ohm/um the builder judged
# the tiles' long branches slow, and the routed tiles' pins were clocked
# 180 ps early against the registers of the top.
set_wire_rc -clock -layer M5
