# Block ECO: hold at the tile inputs on the routed extraction

# Hold repair resizes the drivers of the tile inputs that sit beside their
# block pins for many iterations without a gain (trial bt, the rebuild's
# first global route). On the rebuild's routed extraction 1,503 data, 190
# parity and 44 valid inputs of the memory response missed hold at FF by up
# to 18.5 ps, each with 108 ps or more of setup at SS. Put delay cells in
# front of each input under the ECO's hold margin that keeps over 40 ps of
# setup, one HB1xp67 (about 10 ps at FF) a round, up to four rounds.
set ::env(FABRIC_SDC) $::env(ECO_SDC)
source flow/lmx_fabric/tile_input_hold.tcl
mend_tile_input_hold eco $::env(ECO_HOLD_MARGIN) 40 4 "" 5000
