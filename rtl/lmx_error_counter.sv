// Saturating error counter

module lmx_error_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       increment,
  output logic [7:0] count
);

  // Let a clear win over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (increment && count != 8'hff) begin
      count <= count + 8'd1;
    end
  end

endmodule
