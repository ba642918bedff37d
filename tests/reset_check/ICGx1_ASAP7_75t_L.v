// Integrated clock gate model

// Model the latch as a UDP. With an always block instead, Icarus takes about
// 35 s longer to compile the block's 2,688 clock gates and runs a third slower.
primitive icg_enable_latch (output reg enable_latch, input clk, input ena, input se);
  table
    // clk ena se : state : next
       0    1   ?  :   ?   :  1;
       0    ?   1  :   ?   :  1;
       0    0   0  :   ?   :  0;
       1    ?   ?  :   ?   :  -;
  endtable
endprimitive

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  wire enable_latch;

  // Open the latch while the clock is low
  icg_enable_latch u_latch (enable_latch, CLK, ENA, SE);

  // Pass the high phase of an enabled cycle
  and u_gate (GCLK, CLK, enable_latch);

endmodule
