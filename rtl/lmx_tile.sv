// Bit-slice tile

module lmx_tile
  import lmx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [TILE_CHAIN_COUNT-1:0] scan_in,
  output logic [TILE_CHAIN_COUNT-1:0] scan_out,

  // Stage ports
  input  logic [STAGE_COUNT-1:0] st_req_valid,
  input  logic [8*REQUEST_BYTES*STAGE_COUNT-1:0] st_req_data,
  input  logic [REQUEST_BYTES*STAGE_COUNT-1:0] st_req_parity,
  output logic [STAGE_COUNT-1:0] st_rsp_valid,
  output logic [8*RESULT_BYTES*STAGE_COUNT-1:0] st_rsp_data,
  output logic [RESULT_BYTES*STAGE_COUNT-1:0] st_rsp_parity,

  // Memory ports
  output logic [MEMORY_COUNT-1:0] mem_req_valid,
  output logic [8*REQUEST_BYTES*MEMORY_COUNT-1:0] mem_req_data,
  output logic [REQUEST_BYTES*MEMORY_COUNT-1:0] mem_req_parity,
  input  logic [MEMORY_COUNT-1:0] mem_rsp_valid,
  input  logic [8*RESULT_BYTES*MEMORY_COUNT-1:0] mem_rsp_data,
  input  logic [RESULT_BYTES*MEMORY_COUNT-1:0] mem_rsp_parity,

  // Selects and enables
  input  logic [STAGE_COUNT-1:0] stage_enable,
  input  logic [REQ_INGRESS_SELECT_BITS-1:0] req_ingress_select,
  input  logic [REQ_MIDDLE_SELECT_BITS-1:0] req_middle_select,
  input  logic [REQ_EGRESS_SELECT_BITS-1:0] req_egress_select,
  input  logic [MEMORY_COUNT-1:0] req_egress_enable,
  input  logic [RSP_INGRESS_SELECT_BITS-1:0] rsp_ingress_select,
  input  logic [RSP_MIDDLE_SELECT_BITS-1:0] rsp_middle_select,
  input  logic [RSP_EGRESS_SELECT_BITS-1:0] rsp_egress_select,
  input  logic [STAGE_COUNT-1:0] rsp_egress_enable,
  input  logic [2*MEMORY_COUNT-1:0] port_delay,

  // Parity errors
  output logic [STAGE_COUNT-1:0] st_parity_error,
  output logic [MEMORY_COUNT-1:0] mem_parity_error
);

  localparam int REQUEST_BITS = 8 * REQUEST_BYTES;
  localparam int RESULT_BITS = 8 * RESULT_BYTES;
  localparam int REQUEST_LANE_BITS = REQUEST_BITS + REQUEST_BYTES;
  localparam int RESULT_LANE_BITS = RESULT_BITS + RESULT_BYTES;

  logic [STAGE_COUNT-1:0] stage_enable_q;
  logic [REQ_INGRESS_SELECT_BITS-1:0] req_ingress_select_q;
  logic [REQ_MIDDLE_SELECT_BITS-1:0] req_middle_select_q;
  logic [REQ_EGRESS_SELECT_BITS-1:0] req_egress_select_q;
  logic [MEMORY_COUNT-1:0] req_egress_enable_q;
  logic [RSP_INGRESS_SELECT_BITS-1:0] rsp_ingress_select_q;
  logic [RSP_MIDDLE_SELECT_BITS-1:0] rsp_middle_select_q;
  logic [RSP_EGRESS_SELECT_BITS-1:0] rsp_egress_select_q;
  logic [STAGE_COUNT-1:0] rsp_egress_enable_q;
  logic [2*MEMORY_COUNT-1:0] port_delay_q;

  logic [STAGE_COUNT-1:0] stage_valid;
  logic [STAGE_COUNT-1:0][REQUEST_LANE_BITS-1:0] stage_data;
  logic [MEMORY_COUNT-1:0] req_egress_valid;
  logic [MEMORY_COUNT-1:0][REQUEST_LANE_BITS-1:0] req_egress_data;

  logic [MEMORY_COUNT-1:0] memory_valid;
  logic [MEMORY_COUNT-1:0][RESULT_LANE_BITS-1:0] memory_data;
  logic [MEMORY_COUNT-1:0] delayed_valid;
  logic [MEMORY_COUNT-1:0][RESULT_LANE_BITS-1:0] delayed_data;
  logic [STAGE_COUNT-1:0] rsp_egress_valid;
  logic [STAGE_COUNT-1:0][RESULT_LANE_BITS-1:0] rsp_egress_data;

  logic lane_rst_n;

  // Register the reset locally. It then asserts on a clock edge, and its
  // fan-out to every lane and clock gate has a whole cycle.
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Register the controls at the south edge. They have no reset, because every
  // valid register resets on its own.
  always_ff @(posedge clk) begin
    stage_enable_q <= stage_enable;
    req_ingress_select_q <= req_ingress_select;
    req_middle_select_q <= req_middle_select;
    req_egress_select_q <= req_egress_select;
    req_egress_enable_q <= req_egress_enable;
    rsp_ingress_select_q <= rsp_ingress_select;
    rsp_middle_select_q <= rsp_middle_select;
    rsp_egress_select_q <= rsp_egress_select;
    rsp_egress_enable_q <= rsp_egress_enable;
    port_delay_q <= port_delay;
  end

  // Capture requests at the stage ports. The data loads in every enabled
  // cycle, so that st_req_valid reaches a flop D pin only and keeps a hold
  // window at every tile.
  for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : g_stage_request
    lmx_lane #(
      .WIDTH(REQUEST_LANE_BITS)
    ) u_port (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_enable(scan_enable),
      .load_enable(stage_enable_q[stage]),
      .valid_in(st_req_valid[stage] & stage_enable_q[stage]),
      .data_in({st_req_parity[REQUEST_BYTES*stage +: REQUEST_BYTES], st_req_data[REQUEST_BITS*stage +: REQUEST_BITS]}),
      .valid_out(stage_valid[stage]),
      .data_out(stage_data[stage])
    );

    lmx_parity_check #(
      .BYTE_COUNT(REQUEST_BYTES)
    ) u_parity (
      .clk(clk),
      .rst_n(lane_rst_n),
      .valid(stage_valid[stage]),
      .data(stage_data[stage][REQUEST_BITS-1:0]),
      .parity(stage_data[stage][REQUEST_LANE_BITS-1:REQUEST_BITS]),
      .error(st_parity_error[stage])
    );
  end

  // Route requests through ranks 2 to 4
  lmx_clos_network #(
    .INPUT_GROUP_COUNT(STAGE_GROUP_COUNT),
    .OUTPUT_GROUP_COUNT(MEMORY_GROUP_COUNT),
    .WIDTH(REQUEST_LANE_BITS)
  ) u_request_network (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_enable(scan_enable),
    .in_valid(stage_valid),
    .in_data(stage_data),
    .ingress_select(req_ingress_select_q),
    .middle_select(req_middle_select_q),
    .egress_select(req_egress_select_q),
    .egress_enable(req_egress_enable_q),
    .out_valid(req_egress_valid),
    .out_data(req_egress_data)
  );

  // Register requests at the memory ports
  for (genvar memory = 0; memory < MEMORY_COUNT; memory++) begin : g_memory_request
    lmx_lane #(
      .WIDTH(REQUEST_LANE_BITS)
    ) u_port (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_enable(scan_enable),
      .load_enable(req_egress_valid[memory]),
      .valid_in(req_egress_valid[memory]),
      .data_in(req_egress_data[memory]),
      .valid_out(mem_req_valid[memory]),
      .data_out({mem_req_parity[REQUEST_BYTES*memory +: REQUEST_BYTES], mem_req_data[REQUEST_BITS*memory +: REQUEST_BITS]})
    );
  end

  // Capture and delay results at the memory ports. The data loads in every
  // cycle out of reset, because no registered enable predicts a result, and
  // mem_rsp_valid then reaches a flop D pin only.
  for (genvar memory = 0; memory < MEMORY_COUNT; memory++) begin : g_memory_response
    lmx_lane #(
      .WIDTH(RESULT_LANE_BITS)
    ) u_port (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_enable(scan_enable),
      .load_enable(1'b1),
      .valid_in(mem_rsp_valid[memory]),
      .data_in({mem_rsp_parity[RESULT_BYTES*memory +: RESULT_BYTES], mem_rsp_data[RESULT_BITS*memory +: RESULT_BITS]}),
      .valid_out(memory_valid[memory]),
      .data_out(memory_data[memory])
    );

    lmx_parity_check #(
      .BYTE_COUNT(RESULT_BYTES)
    ) u_parity (
      .clk(clk),
      .rst_n(lane_rst_n),
      .valid(memory_valid[memory]),
      .data(memory_data[memory][RESULT_BITS-1:0]),
      .parity(memory_data[memory][RESULT_LANE_BITS-1:RESULT_BITS]),
      .error(mem_parity_error[memory])
    );

    lmx_delay_line #(
      .WIDTH(RESULT_LANE_BITS)
    ) u_delay (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_enable(scan_enable),
      .delay(port_delay_q[2*memory +: 2]),
      .valid_in(memory_valid[memory]),
      .data_in(memory_data[memory]),
      .valid_out(delayed_valid[memory]),
      .data_out(delayed_data[memory])
    );
  end

  // Route results through ranks 2 to 4
  lmx_clos_network #(
    .INPUT_GROUP_COUNT(MEMORY_GROUP_COUNT),
    .OUTPUT_GROUP_COUNT(STAGE_GROUP_COUNT),
    .WIDTH(RESULT_LANE_BITS)
  ) u_response_network (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_enable(scan_enable),
    .in_valid(delayed_valid),
    .in_data(delayed_data),
    .ingress_select(rsp_ingress_select_q),
    .middle_select(rsp_middle_select_q),
    .egress_select(rsp_egress_select_q),
    .egress_enable(rsp_egress_enable_q),
    .out_valid(rsp_egress_valid),
    .out_data(rsp_egress_data)
  );

  // Register results at the stage ports
  for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : g_stage_response
    lmx_lane #(
      .WIDTH(RESULT_LANE_BITS)
    ) u_port (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_enable(scan_enable),
      .load_enable(rsp_egress_valid[stage]),
      .valid_in(rsp_egress_valid[stage]),
      .data_in(rsp_egress_data[stage]),
      .valid_out(st_rsp_valid[stage]),
      .data_out({st_rsp_parity[RESULT_BYTES*stage +: RESULT_BYTES], st_rsp_data[RESULT_BITS*stage +: RESULT_BITS]})
    );
  end

  // Tie off the scan outputs until the chains are stitched after synthesis
  assign scan_out = '0;

endmodule
