// Registered switch

module lmx_switch #(
  parameter int INPUT_COUNT = 4,
  parameter int OUTPUT_COUNT = 4,
  parameter int SELECT_BITS = 2,
  parameter int WIDTH = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [INPUT_COUNT-1:0] in_valid,
  input  logic [INPUT_COUNT-1:0][WIDTH-1:0] in_data,
  input  logic [OUTPUT_COUNT-1:0][SELECT_BITS-1:0] select,
  input  logic [OUTPUT_COUNT-1:0] enable,
  output logic [OUTPUT_COUNT-1:0] out_valid,
  output logic [OUTPUT_COUNT-1:0][WIDTH-1:0] out_data
);

  for (genvar out_index = 0; out_index < OUTPUT_COUNT; out_index++) begin : g_output
    logic [INPUT_COUNT-1:0] match;
    logic picked_valid;
    logic [WIDTH-1:0] picked_data;
    logic load;

    // Decode the select
    for (genvar in_index = 0; in_index < INPUT_COUNT; in_index++) begin : g_match
      assign match[in_index] = select[out_index] == SELECT_BITS'(in_index);
    end

    // Pick one input with an AND-OR multiplexer. A select beyond the last
    // input, possible at MIDDLE_COUNT 5 or 6, passes nothing.
    always_comb begin
      picked_valid = 1'b0;
      picked_data = '0;
      for (int in_index = 0; in_index < INPUT_COUNT; in_index++) begin
        picked_valid = picked_valid | (in_valid[in_index] & match[in_index]);
        picked_data = picked_data | (in_data[in_index] & {WIDTH{match[in_index]}});
      end
    end

    // Register the output
    assign load = picked_valid & enable[out_index];

    lmx_lane #(
      .WIDTH(WIDTH)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_enable(scan_enable),
      .load_enable(load),
      .valid_in(load),
      .data_in(picked_data),
      .valid_out(out_valid[out_index]),
      .data_out(out_data[out_index])
    );
  end

endmodule
