# lmx_fabric constraints

# The sign-off sessions name the mode; the flow runs func with scan_enable left
# free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 941
  set ring_period 4000
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable by mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_enable at its mode's value so that each mode times only its own paths.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_enable]
} else {
  # The flow leaves scan_enable free so that hold repair sees the shift paths.
  # It also reaches the ring node's flops, where the crossing bound would time
  # it in one core cycle, so bound it by the ten cycles of a shift period.
  set_max_delay -from [get_ports scan_enable] [expr {10 * $core_period}]
}

# Drivers and loads
set data_inputs [get_ports -quiet {st_req_* mem_rsp_* ring_in_* rst_n ring_rst_n scan_enable scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers. A flow step
# that repairs for one corner defines reference_register, which chooses the
# register as a sign-off session of that corner does.
source /opt/signoff/sdc.tcl
if {[info commands ::reference_register] ne ""} {
  set core_outside [::reference_register clk]
  set ring_outside [::reference_register ring_clk]
} else {
  set core_outside [at_mean_arrival clk]
  set ring_outside [at_mean_arrival ring_clk]
}

# Stage side
set_input_delay {*}$core_outside -max 380 [get_ports {st_req_valid* st_req_data* st_req_parity*}]
set_input_delay {*}$core_outside -min 0 [get_ports {st_req_valid* st_req_data* st_req_parity*}]
set_output_delay {*}$core_outside -max 380 [get_ports {st_rsp_valid* st_rsp_data* st_rsp_parity* st_slot*}]
set_output_delay {*}$core_outside -min 0 [get_ports {st_rsp_valid* st_rsp_data* st_rsp_parity* st_slot*}]

# Memory side
set_input_delay {*}$core_outside -max 470 [get_ports {mem_rsp_valid* mem_rsp_data* mem_rsp_parity*}]
set_input_delay {*}$core_outside -min 0 [get_ports {mem_rsp_valid* mem_rsp_data* mem_rsp_parity*}]
set_output_delay {*}$core_outside -max 470 [get_ports {mem_req_valid* mem_req_data* mem_req_parity*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mem_req_valid* mem_req_data* mem_req_parity*}]

# Register ring
set_input_delay {*}$ring_outside -max 1800 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_outside -max 1800 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data* ring_out_frame}]

# Scan ports, a fifth of the period on the tester side
set test_budget [expr {0.2 * $core_period}]
set core_scan_in [get_ports {scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $test_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $test_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
if {$mode ne "shift"} {
  # The tester moves scan_enable and scan_in and reads scan_out only at the
  # 10 ns shift period, so these ports get ten core cycles. Chains 0 to 3 end
  # in u_tile_7, 600 um from their pins, and scan_enable reaches 4,000 flops.
  # At sign-off, func holds scan_enable at 0 and this covers scan_in and scan_out.
  set_multicycle_path -setup 10 -from $core_scan_in
  set_multicycle_path -hold 9 -from $core_scan_in
  set_multicycle_path -setup 10 -to $core_scan_out
  set_multicycle_path -hold 9 -to $core_scan_out
}

# Resets
# rst_n and ring_rst_n are asserted asynchronously and released through the
# two-flop reset synchronisers, so they have no clock. The bound keeps the
# wire to the synchronisers short, and hold has no meaning without a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossing
# The register handshake passes request and acknowledge levels through two-flop
# synchronisers, and the address, data and status beside them are held stable
# until the level is seen. One core period bounds their skew against the level.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# The clocks are asynchronous, so a hold check between them has no fixed edge pair.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
