// Joiner test block
module lmx_fabric (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;

  wire launch_q;
  wire select;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(d), .QN(launch_q));
  BUFx4f_ASAP7_75t_L u_driver (.A(launch_q), .Y(select));
  lmx_tile u_tile_0 (.clk(clk), .sel(select), .q(q0));
  lmx_tile u_tile_1 (.clk(clk), .sel(select), .q(q1));
endmodule
