# Joiner test sessions

set view $::env(JOIN_VIEW)
set work $::env(JOIN_WORK)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tiles {u_tile_0 u_tile_1}

# Print one figure for the runner
proc figure {name value} {
  global view
  puts "join_test: figure $view $name [format %.3f $value]"
}

# Print a late timing property of a pin for both edges
proc edges {name pin property} {
  foreach edge {rise fall} {
    figure ${name}_$edge [get_property [get_pins $pin] ${property}_max_$edge]
  }
}

# Read the slow cells
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

switch $view {
  view {
    # Write the tile's timing view as the block flow does, with ideal input drive
    read_verilog tests/flat/tile.v
    link_design lmx_tile
    read_spef tests/flat/tile.spef
    create_clock -name clk -period 400 [get_ports clk]
    set_drive 0 [all_inputs]
    write_timing_model -library_name lmx_tile_SS $work/lmx_tile_SS.lib
    puts "join_test: view wrote $work/lmx_tile_SS.lib"
  }
  tile {
    # Time the tile from its port at the slew that each instance sees
    read_verilog tests/flat/tile.v
    link_design lmx_tile
    read_spef tests/flat/tile.spef
    create_clock -name clk -period 400 [get_ports clk]
    set_input_delay 0 -clock clk [get_ports sel]
    foreach {tile rise fall} $::env(JOIN_SLEWS) {
      set_input_transition -rise $rise [get_ports sel]
      set_input_transition -fall $fall [get_ports sel]
      report_checks -to [get_pins u_capture/D] -path_delay max -fields {slew cap input_pins} -digits 2
      edges ${tile}_inside u_capture/D arrival
    }
  }
  block {
    # Time the block on the tile's view
    read_liberty $work/lmx_tile_SS.lib
    read_verilog tests/flat/top.v
    link_design lmx_fabric
    read_spef tests/flat/top.spef
  }
  flat {
    # Time the block through the tiles on the joined parasitics
    read_verilog tests/flat/tile.v
    read_verilog tests/flat/top.v
    link_design lmx_fabric
    foreach tile $tiles {
      read_spef -path $tile tests/flat/tile.spef
    }
    read_spef $::env(JOIN_SPEF)
  }
}

# Report the select path to each tile
if {$view in {block flat}} {
  create_clock -name clk -period 400 [get_ports clk]
  set_input_delay 0 -clock clk [get_ports d]
  report_checks -path_delay max -group_path_count 4 -fields {slew cap input_pins} -digits 2
  foreach tile $tiles {
    if {$view eq "block"} {
      set end [get_pins $tile/sel]
      edges ${tile}_pin $tile/sel arrival
      edges ${tile}_slew $tile/sel slew
    } else {
      set end [get_pins $tile/u_capture/D]
      edges ${tile}_capture $tile/u_capture/D arrival
    }
    set path [lindex [find_timing_paths -to $end -path_delay max] 0]
    figure ${tile}_slack [get_property $path slack]
  }
}
