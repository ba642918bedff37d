# Memory response port sinks by stage (a probe, not a flow step)
#
# Usage: STAGE=NAME openroad -no_init -exit -db STAGE.odb flow/lmx_fabric/route_probe/port_sinks.tcl

set block [ord::get_db_block]
set delay_cells 0
set hb4_cells 0
set buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {mem_rsp_*} [$bterm getName]]} {
    continue
  }
  set masters {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }
  if {[regexp {HB} $masters]} {
    incr delay_cells
  }
  if {[regexp {HB4} $masters]} {
    incr hb4_cells
  }
  if {[regexp {BUF} $masters]} {
    incr buffers
  }
}
puts "port_sinks $::env(STAGE): memory response ports driving a hold or delay cell $delay_cells (HB4 $hb4_cells), driving a BUF $buffers"
