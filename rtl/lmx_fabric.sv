// Fabric block top

module lmx_fabric
  import lmx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [15:0]   st_req_valid,
  input  logic [1023:0] st_req_data,
  input  logic [127:0]  st_req_parity,
  output logic [15:0]   st_rsp_valid,
  output logic [2047:0] st_rsp_data,
  output logic [255:0]  st_rsp_parity,
  output logic [3:0]    st_slot,
  output logic [31:0]   mem_req_valid,
  output logic [2047:0] mem_req_data,
  output logic [255:0]  mem_req_parity,
  input  logic [31:0]   mem_rsp_valid,
  input  logic [4095:0] mem_rsp_data,
  input  logic [511:0]  mem_rsp_parity,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_frame,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_frame,
  input  logic          scan_enable,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  localparam int EAST_CHAINS = TILE_CHAIN_COUNT / 2;
  localparam int WEST_CHAINS = TILE_CHAIN_COUNT - EAST_CHAINS;

  // Resets
  logic core_rst_n;
  logic top_rst_n;
  logic ring_sync_rst_n;

  // Tile slices
  logic [TILE_COUNT-1:0][STAGE_COUNT-1:0][7:0] tile_st_req_data;
  logic [TILE_COUNT-1:0][STAGE_COUNT-1:0] tile_st_req_parity;
  logic [TILE_COUNT-1:0][STAGE_COUNT-1:0][15:0] tile_st_rsp_data;
  logic [TILE_COUNT-1:0][STAGE_COUNT-1:0][1:0] tile_st_rsp_parity;
  logic [TILE_COUNT-1:0][MEMORY_COUNT-1:0][7:0] tile_mem_req_data;
  logic [TILE_COUNT-1:0][MEMORY_COUNT-1:0] tile_mem_req_parity;
  logic [TILE_COUNT-1:0][MEMORY_COUNT-1:0][15:0] tile_mem_rsp_data;
  logic [TILE_COUNT-1:0][MEMORY_COUNT-1:0][1:0] tile_mem_rsp_parity;
  logic [TILE_COUNT-1:0][STAGE_COUNT-1:0] tile_stage_error;
  logic [TILE_COUNT-1:0][MEMORY_COUNT-1:0] tile_memory_error;

  // Scan links between tiles
  logic [TILE_COUNT:0][EAST_CHAINS-1:0] east_chain;
  logic [TILE_COUNT:0][WEST_CHAINS-1:0] west_chain;

  // Tile selects
  logic [STAGE_COUNT-1:0] stage_enable;
  logic [REQ_INGRESS_SELECT_BITS-1:0] req_ingress_select;
  logic [REQ_MIDDLE_SELECT_BITS-1:0] req_middle_select;
  logic [REQ_EGRESS_SELECT_BITS-1:0] req_egress_select;
  logic [MEMORY_COUNT-1:0] req_egress_enable;
  logic [RSP_INGRESS_SELECT_BITS-1:0] rsp_ingress_select;
  logic [RSP_MIDDLE_SELECT_BITS-1:0] rsp_middle_select;
  logic [RSP_EGRESS_SELECT_BITS-1:0] rsp_egress_select;
  logic [STAGE_COUNT-1:0] rsp_egress_enable;
  logic [2*MEMORY_COUNT-1:0] port_delay;

  // Ring crossing
  logic ring_request;
  logic ring_write;
  logic [15:0] ring_address;
  logic [15:0] ring_write_data;
  logic core_acknowledge;
  logic [15:0] core_read_data;
  logic core_refused;
  logic core_reset_flag;
  logic access_valid;
  logic access_write;
  logic [15:0] access_address;
  logic [15:0] access_write_data;
  logic [15:0] access_read_data;
  logic access_refused;

  // Registers and run control
  logic control_write;
  logic control_run;
  logic conflict_clear;
  logic [4:0] response_lag;
  logic [4:0] response_lag_next;
  logic checking;
  logic checking_next;
  logic running;
  logic run_next;
  logic status_checking;
  logic status_running;
  logic drained;
  logic conflict;
  logic [3:0] conflict_slot;
  logic [1:0] conflict_rule;
  logic table_lock;

  // Schedule table
  logic table_write;
  logic [7:0] table_index;
  logic table_write_valid;
  logic [4:0] table_write_memory;
  logic [MIDDLE_BITS-1:0] table_write_middle;
  logic table_read_valid;
  logic [4:0] table_read_memory;
  logic [MIDDLE_BITS-1:0] table_read_middle;
  logic [SLOT_COUNT-1:0] request_hit;
  logic [STAGE_COUNT-1:0] request_valid;
  logic [STAGE_COUNT-1:0][4:0] request_memory;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] request_middle;
  logic [SLOT_COUNT-1:0] response_hit;
  logic [STAGE_COUNT-1:0] response_valid;
  logic [STAGE_COUNT-1:0][4:0] response_memory;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] response_middle;
  logic [STAGE_COUNT-1:0] entry_valid;
  logic [STAGE_COUNT-1:0][4:0] entry_memory;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] entry_middle;

  // Start check
  logic check_start;
  logic check_reading;
  logic [3:0] check_slot;
  logic check_reading_next;
  logic [3:0] check_slot_next;
  logic check_conflict;
  logic [3:0] check_conflict_slot;
  logic [1:0] check_conflict_rule;
  logic check_passed;

  // Counters
  logic [STAGE_COUNT-1:0] unscheduled_enable;
  logic [STAGE_COUNT-1:0] stage_parity_clear;
  logic [MEMORY_COUNT-1:0] memory_parity_clear;
  logic [STAGE_COUNT-1:0] unscheduled_clear;
  logic [STAGE_COUNT-1:0][7:0] stage_parity_count;
  logic [MEMORY_COUNT-1:0][7:0] memory_parity_count;
  logic [STAGE_COUNT-1:0][7:0] unscheduled_count;

  // Reset synchronisers
  lmx_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  // Register the synchronised core reset once for the top's own logic, as
  // each tile registers it once for its lanes. Every unit of the core thus
  // enters and leaves reset on the same clk edge.
  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
  end

  lmx_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_sync_rst_n)
  );

  // Slice the ports by byte lane
  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_slice
    for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : gen_stage
      assign tile_st_req_data[tile][stage] = st_req_data[64*stage+8*tile +: 8];
      assign tile_st_req_parity[tile][stage] = st_req_parity[8*stage+tile];
      assign st_rsp_data[128*stage+16*tile +: 16] = tile_st_rsp_data[tile][stage];
      assign st_rsp_parity[16*stage+2*tile +: 2] = tile_st_rsp_parity[tile][stage];
    end
    for (genvar memory = 0; memory < MEMORY_COUNT; memory++) begin : gen_memory
      assign mem_req_data[64*memory+8*tile +: 8] = tile_mem_req_data[tile][memory];
      assign mem_req_parity[8*memory+tile] = tile_mem_req_parity[tile][memory];
      assign tile_mem_rsp_data[tile][memory] = mem_rsp_data[128*memory+16*tile +: 16];
      assign tile_mem_rsp_parity[tile][memory] = mem_rsp_parity[16*memory+2*tile +: 2];
    end
  end

  // Stitch the tile chains, the first half eastward and the rest back westward,
  // so that every core chain starts and ends on the west edge
  assign east_chain[0] = scan_in[EAST_CHAINS-1:0];
  assign scan_out[EAST_CHAINS-1:0] = east_chain[TILE_COUNT];
  assign west_chain[TILE_COUNT] = scan_in[TILE_CHAIN_COUNT-1:EAST_CHAINS];
  assign scan_out[TILE_CHAIN_COUNT-1:EAST_CHAINS] = west_chain[0];

  // Leave the ring chain to be stitched after synthesis
  assign scan_out[CHAIN_COUNT-1] = 1'b0;

  // Tiles, west to east. Only tile 3 drives the block valid outputs, which sit at
  // the middle of their edges. The valid outputs of the other tiles are left open.
  lmx_tile u_tile_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[1], east_chain[0]}),
    .scan_out({west_chain[0], east_chain[1]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[0]),
    .st_req_parity(tile_st_req_parity[0]),
    .st_rsp_valid(),
    .st_rsp_data(tile_st_rsp_data[0]),
    .st_rsp_parity(tile_st_rsp_parity[0]),
    .mem_req_valid(),
    .mem_req_data(tile_mem_req_data[0]),
    .mem_req_parity(tile_mem_req_parity[0]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[0]),
    .mem_rsp_parity(tile_mem_rsp_parity[0]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[0]),
    .mem_parity_error(tile_memory_error[0])
  );

  lmx_tile u_tile_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[2], east_chain[1]}),
    .scan_out({west_chain[1], east_chain[2]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[1]),
    .st_req_parity(tile_st_req_parity[1]),
    .st_rsp_valid(),
    .st_rsp_data(tile_st_rsp_data[1]),
    .st_rsp_parity(tile_st_rsp_parity[1]),
    .mem_req_valid(),
    .mem_req_data(tile_mem_req_data[1]),
    .mem_req_parity(tile_mem_req_parity[1]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[1]),
    .mem_rsp_parity(tile_mem_rsp_parity[1]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[1]),
    .mem_parity_error(tile_memory_error[1])
  );

  lmx_tile u_tile_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[3], east_chain[2]}),
    .scan_out({west_chain[2], east_chain[3]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[2]),
    .st_req_parity(tile_st_req_parity[2]),
    .st_rsp_valid(),
    .st_rsp_data(tile_st_rsp_data[2]),
    .st_rsp_parity(tile_st_rsp_parity[2]),
    .mem_req_valid(),
    .mem_req_data(tile_mem_req_data[2]),
    .mem_req_parity(tile_mem_req_parity[2]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[2]),
    .mem_rsp_parity(tile_mem_rsp_parity[2]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[2]),
    .mem_parity_error(tile_memory_error[2])
  );

  lmx_tile u_tile_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[4], east_chain[3]}),
    .scan_out({west_chain[3], east_chain[4]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[3]),
    .st_req_parity(tile_st_req_parity[3]),
    .st_rsp_valid(st_rsp_valid),
    .st_rsp_data(tile_st_rsp_data[3]),
    .st_rsp_parity(tile_st_rsp_parity[3]),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(tile_mem_req_data[3]),
    .mem_req_parity(tile_mem_req_parity[3]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[3]),
    .mem_rsp_parity(tile_mem_rsp_parity[3]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[3]),
    .mem_parity_error(tile_memory_error[3])
  );

  lmx_tile u_tile_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[5], east_chain[4]}),
    .scan_out({west_chain[4], east_chain[5]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[4]),
    .st_req_parity(tile_st_req_parity[4]),
    .st_rsp_valid(),
    .st_rsp_data(tile_st_rsp_data[4]),
    .st_rsp_parity(tile_st_rsp_parity[4]),
    .mem_req_valid(),
    .mem_req_data(tile_mem_req_data[4]),
    .mem_req_parity(tile_mem_req_parity[4]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[4]),
    .mem_rsp_parity(tile_mem_rsp_parity[4]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[4]),
    .mem_parity_error(tile_memory_error[4])
  );

  lmx_tile u_tile_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[6], east_chain[5]}),
    .scan_out({west_chain[5], east_chain[6]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[5]),
    .st_req_parity(tile_st_req_parity[5]),
    .st_rsp_valid(),
    .st_rsp_data(tile_st_rsp_data[5]),
    .st_rsp_parity(tile_st_rsp_parity[5]),
    .mem_req_valid(),
    .mem_req_data(tile_mem_req_data[5]),
    .mem_req_parity(tile_mem_req_parity[5]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[5]),
    .mem_rsp_parity(tile_mem_rsp_parity[5]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[5]),
    .mem_parity_error(tile_memory_error[5])
  );

  lmx_tile u_tile_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[7], east_chain[6]}),
    .scan_out({west_chain[6], east_chain[7]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[6]),
    .st_req_parity(tile_st_req_parity[6]),
    .st_rsp_valid(),
    .st_rsp_data(tile_st_rsp_data[6]),
    .st_rsp_parity(tile_st_rsp_parity[6]),
    .mem_req_valid(),
    .mem_req_data(tile_mem_req_data[6]),
    .mem_req_parity(tile_mem_req_parity[6]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[6]),
    .mem_rsp_parity(tile_mem_rsp_parity[6]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[6]),
    .mem_parity_error(tile_memory_error[6])
  );

  lmx_tile u_tile_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in({west_chain[8], east_chain[7]}),
    .scan_out({west_chain[7], east_chain[8]}),
    .st_req_valid(st_req_valid),
    .st_req_data(tile_st_req_data[7]),
    .st_req_parity(tile_st_req_parity[7]),
    .st_rsp_valid(),
    .st_rsp_data(tile_st_rsp_data[7]),
    .st_rsp_parity(tile_st_rsp_parity[7]),
    .mem_req_valid(),
    .mem_req_data(tile_mem_req_data[7]),
    .mem_req_parity(tile_mem_req_parity[7]),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(tile_mem_rsp_data[7]),
    .mem_rsp_parity(tile_mem_rsp_parity[7]),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .port_delay(port_delay),
    .st_parity_error(tile_stage_error[7]),
    .mem_parity_error(tile_memory_error[7])
  );

  // Register ring
  lmx_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .core_acknowledge(core_acknowledge),
    .core_read_data(core_read_data),
    .core_refused(core_refused),
    .core_reset_flag(core_reset_flag)
  );

  lmx_ring_target u_ring_target (
    .clk(clk),
    .rst_n(top_rst_n),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .core_acknowledge(core_acknowledge),
    .core_read_data(core_read_data),
    .core_refused(core_refused),
    .core_reset_flag(core_reset_flag),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .access_refused(access_refused)
  );

  // Configuration registers
  lmx_registers u_registers (
    .clk(clk),
    .rst_n(top_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .access_refused(access_refused),
    .status_checking(status_checking),
    .status_running(status_running),
    .drained(drained),
    .conflict(conflict),
    .conflict_slot(conflict_slot),
    .conflict_rule(conflict_rule),
    .table_lock(table_lock),
    .control_write(control_write),
    .control_run(control_run),
    .conflict_clear(conflict_clear),
    .response_lag(response_lag),
    .response_lag_next(response_lag_next),
    .port_delay(port_delay),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_valid(table_write_valid),
    .table_write_memory(table_write_memory),
    .table_write_middle(table_write_middle),
    .table_read_valid(table_read_valid),
    .table_read_memory(table_read_memory),
    .table_read_middle(table_read_middle),
    .stage_parity_count(stage_parity_count),
    .memory_parity_count(memory_parity_count),
    .unscheduled_count(unscheduled_count),
    .stage_parity_clear(stage_parity_clear),
    .memory_parity_clear(memory_parity_clear),
    .unscheduled_clear(unscheduled_clear)
  );

  // Run control and slot counter
  lmx_control u_control (
    .clk(clk),
    .rst_n(top_rst_n),
    .control_write(control_write),
    .control_run(control_run),
    .conflict_clear(conflict_clear),
    .response_lag(response_lag),
    .response_lag_next(response_lag_next),
    .check_start(check_start),
    .check_reading_next(check_reading_next),
    .check_slot_next(check_slot_next),
    .check_conflict(check_conflict),
    .check_conflict_slot(check_conflict_slot),
    .check_conflict_rule(check_conflict_rule),
    .check_passed(check_passed),
    .st_slot(st_slot),
    .request_hit(request_hit),
    .response_hit(response_hit),
    .checking(checking),
    .checking_next(checking_next),
    .running(running),
    .run_next(run_next),
    .status_checking(status_checking),
    .status_running(status_running),
    .drained(drained),
    .conflict(conflict),
    .conflict_slot(conflict_slot),
    .conflict_rule(conflict_rule),
    .table_lock(table_lock)
  );

  lmx_start_check u_start_check (
    .clk(clk),
    .rst_n(top_rst_n),
    .start(check_start),
    .checking(checking),
    .checking_next(checking_next),
    .reading(check_reading),
    .read_slot(check_slot),
    .reading_next(check_reading_next),
    .read_slot_next(check_slot_next),
    .entry_valid(entry_valid),
    .entry_memory(entry_memory),
    .entry_middle(entry_middle),
    .conflict(check_conflict),
    .conflict_slot(check_conflict_slot),
    .conflict_rule(check_conflict_rule),
    .passed(check_passed)
  );

  // Schedule table and selects
  lmx_schedule_table u_schedule_table (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_enable(scan_enable),
    .register_index(table_index),
    .write_enable(table_write),
    .write_valid(table_write_valid),
    .write_memory(table_write_memory),
    .write_middle(table_write_middle),
    .register_valid(table_read_valid),
    .register_memory(table_read_memory),
    .register_middle(table_read_middle),
    .request_hit(request_hit),
    .request_valid(request_valid),
    .request_memory(request_memory),
    .request_middle(request_middle),
    .response_hit(response_hit),
    .response_valid(response_valid),
    .response_memory(response_memory),
    .response_middle(response_middle)
  );

  lmx_select_generator u_select_generator (
    .clk(clk),
    .rst_n(top_rst_n),
    .running(running),
    .run_next(run_next),
    .response_lag(response_lag),
    .request_valid(request_valid),
    .request_memory(request_memory),
    .request_middle(request_middle),
    .response_valid(response_valid),
    .response_memory(response_memory),
    .response_middle(response_middle),
    .entry_valid(entry_valid),
    .entry_memory(entry_memory),
    .entry_middle(entry_middle),
    .stage_enable(stage_enable),
    .req_ingress_select(req_ingress_select),
    .req_middle_select(req_middle_select),
    .req_egress_select(req_egress_select),
    .req_egress_enable(req_egress_enable),
    .rsp_ingress_select(rsp_ingress_select),
    .rsp_middle_select(rsp_middle_select),
    .rsp_egress_select(rsp_egress_select),
    .rsp_egress_enable(rsp_egress_enable),
    .unscheduled_enable(unscheduled_enable)
  );

  // Error counters
  lmx_error_counters u_error_counters (
    .clk(clk),
    .rst_n(top_rst_n),
    .tile_stage_error(tile_stage_error),
    .tile_memory_error(tile_memory_error),
    .st_req_valid(st_req_valid),
    .unscheduled_enable(unscheduled_enable),
    .stage_parity_clear(stage_parity_clear),
    .memory_parity_clear(memory_parity_clear),
    .unscheduled_clear(unscheduled_clear),
    .stage_parity_count(stage_parity_count),
    .memory_parity_count(memory_parity_count),
    .unscheduled_count(unscheduled_count)
  );

endmodule
