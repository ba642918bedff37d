// Lane register

module lmx_lane #(
  parameter int WIDTH = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic load_enable,
  input  logic valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic load;
  logic gated_clk;

  // Register the valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // Hold the data in reset, because a core reset must leave the data outputs
  // unchanged.
  assign load = load_enable & rst_n;

  lmx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // Register the data
  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
