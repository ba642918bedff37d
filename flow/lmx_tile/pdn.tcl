# Tile power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps north to south, and M6 straps east to west.
# The M6 straps are the tile's supply pins, and the top's M7 straps land on
# them wherever they cross. The M6 pitch puts the last pair 0.7 um from the
# north edge of the core, and the M5 straps are centred across it. At a
# 5.4 um M5 pitch the virus run dropped 0.803% on VSS at a clock buffer
# (limit 0.8%), so M5 runs at 4.32 um.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.34
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.44 -offset 0.12
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
