# Block power grid

source $::env(FLOORPLAN_DIR)/floorplan_vars.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the spine and the north row
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Put the VDD strap in the first third of each band period and VSS in the last,
# so that no M7 metal of the block enters the reserved middle third.
set m7_width 0.544
set third [expr {$::lmx_band_period / 3.0}]
set vdd_offset [expr {$third / 2 - $m7_width / 2}]
set vss_offset [expr {$vdd_offset + 2 * $third}]
add_pdn_stripe -grid block -layer M7 -nets VDD -width $m7_width -pitch $::lmx_band_period -offset $vdd_offset
add_pdn_stripe -grid block -layer M7 -nets VSS -width $m7_width -pitch $::lmx_band_period -offset $vss_offset

# A second strap of each net in the other net's third, beside the other
# net's strap, so that each net has a strap and a via stack down to the
# rails every 5.6 um or less, where one came every band period (9.984 um).
# The top's cells reach the nearest stack along the 18 nm M1 and M2 rails.
# On the re-placed block's routed database, with each cell drawing its power
# of that block's sign-off run, the static drop of the top went from 1.71% to
# 1.36% on VDD and from 1.69% to 1.43% on VSS with these straps over the
# spine (the analysis on the flow side, runs/lmx_fabric/ir_straps.rst).
# The offsets place the straps' centre lines. The VDD strap stands 0.512 um
# before the VSS strap, so that it keeps 0.08 um from the reserved band
# (3.312 to 6.64 um of the period): at 0.712 um it reached 0.12 um into the
# band's obstruction, and the grid generator dropped all 71 VDD straps
# without a message (the grid step drew 213 M7 straps in the spine, where
# 284 were meant; variant trial of 2026-12-22).
set second_gap 0.712
set vdd_second_gap 0.512
set vdd_second [expr {$vss_offset - $m7_width - $vdd_second_gap}]
set vss_second [expr {$vdd_offset + $m7_width + $second_gap}]
add_pdn_stripe -grid block -layer M7 -nets VDD -width $m7_width -pitch $::lmx_band_period -offset $vdd_second
add_pdn_stripe -grid block -layer M7 -nets VSS -width $m7_width -pitch $::lmx_band_period -offset $vss_second

# Cross with M8 at the widest strap and closest spacing that the deck allows
add_pdn_stripe -grid block -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -starts_with POWER

# Run M9 under the bump columns. The deck allows M9 no wider than 2 um, so
# each column is a bundle of four 1.6 um strips that spans the 16 um bump
# pad, VDD and VSS interleaved, since the bumps of a column alternate rails.
# A pad lands by vias on the two strips of its own rail only. Strips 3.2 um
# apart are the closest that the grid generator keeps. The offset places a
# strip's centre line.
set m9_width 1.6
set m9_strips 4
set m9_step 4.8
set first_column [lindex $::lmx_bump_columns 0]
for {set strip 0} {$strip < $m9_strips} {incr strip} {
  set centre [expr {$first_column + ($strip - ($m9_strips - 1) / 2.0) * $m9_step}]
  add_pdn_stripe -grid block -layer M9 -nets [expr {$strip % 2 == 0 ? "VDD" : "VSS"}] -width $m9_width \
    -pitch $::lmx_bump_pitch -offset $centre
}

# Fill the 34 um between column bundles with six strips of alternating nets
# at the same step
set fill_count 6
set fill_span [expr {($fill_count - 1) * $m9_step}]
set start [expr {$first_column + $::lmx_bump_pitch / 2.0 - $fill_span / 2.0}]
for {set strip 0} {$strip < $fill_count} {incr strip} {
  add_pdn_stripe -grid block -layer M9 -nets [expr {$strip % 2 == 0 ? "VSS" : "VDD"}] -width $m9_width \
    -pitch $::lmx_bump_pitch -offset [expr {$start + $strip * $m9_step}]
}

# Via stacks. The cut pitches above M6 keep the kit's via spacing rules
# (V6 cuts 34 nm apart by default, where 45 are needed). The stacks from
# the M2 rails to the M7 straps hold two cuts 80 nm apart on each level (one
# on V5, as before), centred under the strap: at a cut pitch of 0.34 um
# their M3, M4 and M6 pads were 0.36 to 0.39 um wide at every rail of the
# strap's net, which closed about four M3 tracks under each strap, and 420
# of the 450 detailed-route violations left after the tenth pass of the
# block with both second straps lay within 0.3 um of a strap (the schedule
# table, x = 280 to 320 um; runs/lmx_fabric/stacks.rst). The pads are now
# 0.10 to 0.13 um wide and keep the kit's minimum areas; the cuts per level,
# and so the stack's resistance, are unchanged.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop M7 onto the tiles' M6 straps with seven cuts across each strap, where
# the stack above uses two, since each tile pin's whole current passes there.
# At 80 nm pitch the 32 nm cuts stand 48 nm apart, where the deck wants 45.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells lmx_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}
