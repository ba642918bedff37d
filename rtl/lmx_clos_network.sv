// Three-stage Clos network

module lmx_clos_network
  import lmx_pkg::*;
#(
  parameter int INPUT_GROUP_COUNT = STAGE_GROUP_COUNT,
  parameter int OUTPUT_GROUP_COUNT = MEMORY_GROUP_COUNT,
  parameter int WIDTH = 9,
  localparam int GROUP_SIZE = 4,
  localparam int INPUT_COUNT = INPUT_GROUP_COUNT * GROUP_SIZE,
  localparam int OUTPUT_COUNT = OUTPUT_GROUP_COUNT * GROUP_SIZE,
  localparam int GROUP_BITS = $clog2(INPUT_GROUP_COUNT)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [INPUT_COUNT-1:0] in_valid,
  input  logic [INPUT_COUNT-1:0][WIDTH-1:0] in_data,
  input  logic [INPUT_GROUP_COUNT*MIDDLE_COUNT*2-1:0] ingress_select,
  input  logic [MIDDLE_COUNT*OUTPUT_GROUP_COUNT*GROUP_BITS-1:0] middle_select,
  input  logic [OUTPUT_COUNT*MIDDLE_BITS-1:0] egress_select,
  input  logic [OUTPUT_COUNT-1:0] egress_enable,
  output logic [OUTPUT_COUNT-1:0] out_valid,
  output logic [OUTPUT_COUNT-1:0][WIDTH-1:0] out_data
);

  logic [INPUT_GROUP_COUNT-1:0][MIDDLE_COUNT-1:0] ingress_valid;
  logic [INPUT_GROUP_COUNT-1:0][MIDDLE_COUNT-1:0][WIDTH-1:0] ingress_data;
  logic [MIDDLE_COUNT-1:0][INPUT_GROUP_COUNT-1:0] middle_in_valid;
  logic [MIDDLE_COUNT-1:0][INPUT_GROUP_COUNT-1:0][WIDTH-1:0] middle_in_data;
  logic [MIDDLE_COUNT-1:0][OUTPUT_GROUP_COUNT-1:0] middle_valid;
  logic [MIDDLE_COUNT-1:0][OUTPUT_GROUP_COUNT-1:0][WIDTH-1:0] middle_data;
  logic [OUTPUT_GROUP_COUNT-1:0][MIDDLE_COUNT-1:0] egress_in_valid;
  logic [OUTPUT_GROUP_COUNT-1:0][MIDDLE_COUNT-1:0][WIDTH-1:0] egress_in_data;

  // Route through the ingress switches
  for (genvar group = 0; group < INPUT_GROUP_COUNT; group++) begin : g_ingress
    lmx_switch #(
      .INPUT_COUNT(GROUP_SIZE),
      .OUTPUT_COUNT(MIDDLE_COUNT),
      .SELECT_BITS(2),
      .WIDTH(WIDTH)
    ) u_switch (
      .clk(clk),
      .rst_n(rst_n),
      .scan_enable(scan_enable),
      .in_valid(in_valid[GROUP_SIZE*group +: GROUP_SIZE]),
      .in_data(in_data[GROUP_SIZE*group +: GROUP_SIZE]),
      .select(ingress_select[2*MIDDLE_COUNT*group +: 2*MIDDLE_COUNT]),
      .enable({MIDDLE_COUNT{1'b1}}),
      .out_valid(ingress_valid[group]),
      .out_data(ingress_data[group])
    );
  end

  // Link ingress outputs to middle inputs
  for (genvar group = 0; group < INPUT_GROUP_COUNT; group++) begin : g_ingress_link
    for (genvar middle = 0; middle < MIDDLE_COUNT; middle++) begin : g_middle
      assign middle_in_valid[middle][group] = ingress_valid[group][middle];
      assign middle_in_data[middle][group] = ingress_data[group][middle];
    end
  end

  // Route through the middle switches
  for (genvar middle = 0; middle < MIDDLE_COUNT; middle++) begin : g_middle
    lmx_switch #(
      .INPUT_COUNT(INPUT_GROUP_COUNT),
      .OUTPUT_COUNT(OUTPUT_GROUP_COUNT),
      .SELECT_BITS(GROUP_BITS),
      .WIDTH(WIDTH)
    ) u_switch (
      .clk(clk),
      .rst_n(rst_n),
      .scan_enable(scan_enable),
      .in_valid(middle_in_valid[middle]),
      .in_data(middle_in_data[middle]),
      .select(middle_select[GROUP_BITS*OUTPUT_GROUP_COUNT*middle +: GROUP_BITS*OUTPUT_GROUP_COUNT]),
      .enable({OUTPUT_GROUP_COUNT{1'b1}}),
      .out_valid(middle_valid[middle]),
      .out_data(middle_data[middle])
    );
  end

  // Link middle outputs to egress inputs
  for (genvar middle = 0; middle < MIDDLE_COUNT; middle++) begin : g_egress_link
    for (genvar group = 0; group < OUTPUT_GROUP_COUNT; group++) begin : g_group
      assign egress_in_valid[group][middle] = middle_valid[middle][group];
      assign egress_in_data[group][middle] = middle_data[middle][group];
    end
  end

  // Route through the egress switches
  for (genvar group = 0; group < OUTPUT_GROUP_COUNT; group++) begin : g_egress
    lmx_switch #(
      .INPUT_COUNT(MIDDLE_COUNT),
      .OUTPUT_COUNT(GROUP_SIZE),
      .SELECT_BITS(MIDDLE_BITS),
      .WIDTH(WIDTH)
    ) u_switch (
      .clk(clk),
      .rst_n(rst_n),
      .scan_enable(scan_enable),
      .in_valid(egress_in_valid[group]),
      .in_data(egress_in_data[group]),
      .select(egress_select[MIDDLE_BITS*GROUP_SIZE*group +: MIDDLE_BITS*GROUP_SIZE]),
      .enable(egress_enable[GROUP_SIZE*group +: GROUP_SIZE]),
      .out_valid(out_valid[GROUP_SIZE*group +: GROUP_SIZE]),
      .out_data(out_data[GROUP_SIZE*group +: GROUP_SIZE])
    );
  end

endmodule
