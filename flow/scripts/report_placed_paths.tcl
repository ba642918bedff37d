# Worst paths of a placed database
#
# Usage: PLACED=DB.odb SDC=DB.sdc [MODE=func|flow] [EXTRA_LIBS="MACRO.lib ..."]
#            openroad -no_splash -exit flow/scripts/report_placed_paths.tcl

set placed $::env(PLACED)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# Load the database and the slow corner
read_db $placed
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_LVT_SS_*.lib* \
                    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SLVT_SS_*.lib*]
if {[info exists ::env(EXTRA_LIBS)]} {
  lappend libraries {*}$::env(EXTRA_LIBS)
}
foreach library $libraries {
  read_liberty $library
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Hold scan_enable low in functional mode. The flow leaves it free, so that
# its own repair also sees the shift paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
}

puts "report_placed_paths: $placed, mode $mode, SS, placement parasitics"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 1
report_tns
report_wns
