# Grid change on a routed block

set source_db $::env(GRID_ECO_INPUT)
set result_dir $::env(GRID_ECO_OUTPUT)
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the grid below M8
proc lower_shapes {block} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {[[$via getTopLayer] getName] in {M8 M9}} {
            continue
          }
          lappend shapes "$name [$via getName] [$box xMin] [$box yMin]"
        } elseif {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend shapes "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return [lsort $shapes]
}
set before [lower_shapes $block]
puts "grid_eco: [llength $before] grid shapes below M8 in $source_db"

# Remove the grid and its pins, then build it again. The generator keeps
# no shape of an earlier grid, so the layers below M8 come out as before.
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(GRID_ECO_PDN)
pdngen
source flow/lmx_fabric/tile_straps.tcl

# Fail on any change below M8, where signal wires lie
set after [lower_shapes $block]
if {$after ne $before} {
  error "grid_eco: the rebuilt grid differs below M8 ([llength $before] shapes before, [llength $after] after)"
}
puts "grid_eco: grid below M8 unchanged, [llength $after] shapes"

# List the feed points and check the straps as the grid step does
set ::env(RESULTS_DIR) $result_dir
source flow/lmx_fabric/bumps.tcl

# Check the nets and write the database
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
write_db $result_dir/6_final.odb
puts "grid_eco: wrote $result_dir/6_final.odb and bumps.txt"
