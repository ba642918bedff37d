# Tile power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps north to south, and M6 straps east to west.
# The M6 straps are the tile's supply pins, and the top's M7 straps land on
# them wherever they cross. The M5 straps are centred across the core, and the
# M6 pitch puts the last pair 0.2 um from the north edge of the core. At a
# 5.4 um pitch from the south edge, the rows in the north 5 um and the east
# 3.8 um had no strap above them and dropped 0.9% on VSS at the virus power.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.9
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.36 -offset 0.12
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
