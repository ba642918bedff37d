// Response delay line

module lmx_delay_line #(
  parameter int WIDTH = 18
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [1:0] delay,
  input  logic valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic valid_one;
  logic valid_two;
  logic [WIDTH-1:0] data_one;
  logic [WIDTH-1:0] data_two;

  // Delay by one cycle
  lmx_lane #(
    .WIDTH(WIDTH)
  ) u_first (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .load_enable(valid_in),
    .valid_in(valid_in),
    .data_in(data_in),
    .valid_out(valid_one),
    .data_out(data_one)
  );

  // Delay by two cycles
  lmx_lane #(
    .WIDTH(WIDTH)
  ) u_second (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .load_enable(valid_one),
    .valid_in(valid_one),
    .data_in(data_one),
    .valid_out(valid_two),
    .data_out(data_two)
  );

  // Pick the delayed copy, with 3 taken as 2
  always_comb begin
    case (delay)
      2'd0: begin
        valid_out = valid_in;
        data_out = data_in;
      end
      2'd1: begin
        valid_out = valid_one;
        data_out = data_one;
      end
      default: begin
        valid_out = valid_two;
        data_out = data_two;
      end
    endcase
  end

endmodule
