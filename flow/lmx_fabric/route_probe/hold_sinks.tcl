# Hold cells of a routed block by the pins that their chains reach (a probe,
# not a flow step). Each chain of hold cells is taken at its first cell and
# followed through buffers to the pins it finally drives, which are counted
# by the unit (or tile) and pin name.
#
# Usage: openroad -no_init -exit -db 6_final.odb flow/lmx_fabric/route_probe/hold_sinks.tcl

set block [ord::get_db_block]
proc sinks {net} {
  set out {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $m] && [regexp {^(hold|place|wire|load|rebuffer|split)} [$inst getName]]} {
      lappend out {*}[sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend out $it
    }
  }
  return $out
}
set count 0
array set kind {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![regexp {^hold[0-9]+$} $n]} continue
  incr count
  # only the first hold cell of a chain: its input is driven by a non-hold cell
  set drv ""
  foreach it [[[$inst findITerm A] getNet] getITerms] { if {[$it isOutputSignal]} { set drv [[$it getInst] getName] } }
  if {[regexp {^hold[0-9]+$} $drv]} continue
  foreach s [sinks [[$inst findITerm Y] getNet]] {
    set sn [[$s getInst] getName]; set pin [[$s getMTerm] getName]
    regsub {^u_tile_[0-9]+$} $sn tile sn
    regsub {\..*} $sn {} grp
    set key "$grp/$pin"
    if {[regexp {^(mem_|st_|req_|rsp_)} $pin]} { set key "$grp/[lindex [split $pin {[}] 0]" }
    if {![info exists kind($key)]} { set kind($key) 0 }
    incr kind($key)
  }
}
puts "hold_sinks: $count hold cells"
foreach k [lsort [array names kind]] { if {$kind($k) >= 10} { puts "hold_sinks: $k $kind($k)" } }
