# Block global placement hook, before port buffering

# Keep input buffers off the memory-side data and parity pins. Each goes 4 um
# to the tile pin below it, and their 4,608 buffers filled the north row, so
# that the hold buffers that the tiles' inputs need there found no room: on
# trial t11 hold repair stopped at -32.6 ps on u_tile_4/mem_rsp_valid[2].
# The global placement hook lifts the mark again.
set_dont_touch [get_nets {mem_rsp_data[*] mem_rsp_parity[*]}]
