# Tile constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lmx_tile.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 941 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_enable at 0 in functional sign-off. The implementation flow reads
# this file without SIGNOFF_MODE and leaves scan_enable free, so that repair
# also sees the shift paths, whose hold is fixed once the clock tree is built.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_enable]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers. A flow step
# that repairs for one corner defines reference_register, which chooses the
# register as a sign-off session of that corner does.
source /opt/signoff/sdc.tcl
if {[info commands ::reference_register] ne ""} {
  set outside [::reference_register clk]
} else {
  set outside [at_mean_arrival clk]
}

# Stage side
set_input_delay {*}$outside -max 480 [get_ports {st_req_data[*] st_req_parity[*]}]
set_input_delay {*}$outside -max 580 [get_ports {st_req_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {st_req_data[*] st_req_parity[*]}]
set_output_delay {*}$outside -max 480 [get_ports {st_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {st_rsp_*}]

# Memory side
set_input_delay {*}$outside -max 530 [get_ports {mem_rsp_data[*] mem_rsp_parity[*]}]
set_input_delay {*}$outside -max 670 [get_ports {mem_rsp_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mem_rsp_data[*] mem_rsp_parity[*]}]

# Valids arrive at least 40 ps after the mean at every corner. Each valid pin
# of the block fans out to all eight tiles, and the top puts hold delay on
# the branches to the tiles next to the pin. Inside the tile, the same delay
# would slow the valid of every tile.
set_input_delay {*}$outside -min 40 [get_ports {st_req_valid[*] mem_rsp_valid[*]}]
set_output_delay {*}$outside -max 530 [get_ports {mem_req_*}]
set_output_delay {*}$outside -min 0 [get_ports {mem_req_*}]

# Selects, enables and delays from the top's registers. The earliest change
# is the top register's clock-to-output at FF, which is at least 20 ps.
set controls [get_ports {stage_enable[*] req_*_select[*] req_egress_enable[*] rsp_*_select[*] rsp_egress_enable[*] port_delay[*]}]
set_input_delay {*}$outside -max 700 $controls
set_input_delay {*}$outside -min 20 $controls

# Core reset from the top's synchroniser
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# Parity error flags to the top's OR chain
set flags [get_ports {st_parity_error[*] mem_parity_error[*]}]
set_output_delay {*}$outside -max 650 $flags
set_output_delay {*}$outside -min 0 $flags

# Scan
set_input_delay {*}$outside -max 500 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]

# Bound scan_enable by the shift period in the flow, where it is left free in
# the functional mode. Sign-off times it in the shift mode alone, at 10 ns. At
# the core period, repair after the tree worked first on 925 scan enable pins
# of the clock gates and flops (run of commit 9653a5d).
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay -from [get_ports scan_enable] 10000
}
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
