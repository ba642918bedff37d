# Tile ECO edits

# Swap the hold buffers between each valid pin and its first register or
# clock gate for fast plain buffers. The valids now arrive at least 40 ps
# after the mean (the constraints), and a hold buffer here slowed the clock
# gate's enable by 77 ps at SS. Repair puts back what hold still needs. The
# incremental global route stops on a net that remove_buffers joins
# (GRT-0703), so the cells are swapped in place.
set swapped 0
foreach port [get_ports {st_req_valid[*] mem_rsp_valid[*]}] {
  set nets [list [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
          continue
        }
        if {[string match HB* $master]} {
          replace_cell [$inst getName] BUFx2_ASAP7_75t_SL
          incr swapped
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}
puts "eco: $swapped hold buffers on the valid paths swapped"
