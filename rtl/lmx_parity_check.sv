// Parity check

module lmx_parity_check #(
  parameter int BYTE_COUNT = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [8*BYTE_COUNT-1:0] data,
  input  logic [BYTE_COUNT-1:0] parity,
  output logic error
);

  logic [BYTE_COUNT-1:0] byte_error;

  // Compare each byte with its parity bit
  for (genvar byte_index = 0; byte_index < BYTE_COUNT; byte_index++) begin : g_byte
    assign byte_error[byte_index] = ^data[8*byte_index +: 8] ^ parity[byte_index];
  end

  // Register the error flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= valid & (|byte_error);
    end
  end

endmodule
