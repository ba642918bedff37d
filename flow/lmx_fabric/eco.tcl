# Block ECO edits

# Delay the valid on each branch to a tile that sees it too early. The
# tiles need 40 ps of minimum delay on their valids, and hold repair left
# the branches next to the valid pins up to 15 ps short, since it adds delay
# on the shared net, where the far tiles have no setup to spare. A delay
# cell in front of the tile pin delays that tile alone.
set margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inserted 0
foreach pin [get_pins {u_tile_*/st_req_valid[*] u_tile_*/mem_rsp_valid[*]}] {
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < 3 && [get_property $pin slack_min] < $margin} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name valid_hold_${inserted}_ -net_name valid_hold_${inserted}_
    incr inserted
  }
}
puts "eco: $inserted delay cells in front of tile valid pins"
