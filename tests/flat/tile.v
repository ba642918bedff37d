// Joiner test tile
module lmx_tile (clk, sel, q);
  input clk;
  input sel;
  output q;

  wire sel_held;

  HB4xp67_ASAP7_75t_L u_hold (.A(sel), .Y(sel_held));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(sel_held), .QN(q));
endmodule
