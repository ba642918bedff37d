// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef FABRIC
  localparam int CHAIN_COUNT = 9;
`else
  localparam int CHAIN_COUNT = 8;
`endif
  localparam real HALF_PERIOD = 5.0;
  localparam int MARGIN = 64;
  localparam int CYCLE_LIMIT = 16384;

  // Clocks and scan ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_enable = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  // Pattern and record
  int expected_length [CHAIN_COUNT];
  int walk_position [CHAIN_COUNT];
  int flush_length;
  int cycle_count;
  logic observed [CHAIN_COUNT][CYCLE_LIMIT];
  int errors = 0;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

`ifdef FABRIC
  lmx_fabric u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .st_req_valid('0),
    .st_req_data('0),
    .st_req_parity('0),
    .st_rsp_valid(),
    .st_rsp_data(),
    .st_rsp_parity(),
    .st_slot(),
    .mem_req_valid(),
    .mem_req_data(),
    .mem_req_parity(),
    .mem_rsp_valid('0),
    .mem_rsp_data('0),
    .mem_rsp_parity('0),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lmx_tile u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .st_req_valid('0),
    .st_req_data('0),
    .st_req_parity('0),
    .st_rsp_valid(),
    .st_rsp_data(),
    .st_rsp_parity(),
    .mem_req_valid(),
    .mem_req_data(),
    .mem_req_parity(),
    .mem_rsp_valid('0),
    .mem_rsp_data('0),
    .mem_rsp_parity('0),
    .stage_enable('0),
    .req_ingress_select('0),
    .req_middle_select('0),
    .req_egress_select('0),
    .req_egress_enable('0),
    .rsp_ingress_select('0),
    .rsp_middle_select('0),
    .rsp_egress_select('0),
    .rsp_egress_enable('0),
    .port_delay('0),
    .st_parity_error(),
    .mem_parity_error()
  );
`endif

  // Alternate the bits until every chain is full, then send one 1 among zeros
  function automatic logic pattern(int chain, int cycle);
    if (cycle < flush_length) begin
      return cycle[0];
    end
    return cycle == walk_position[chain];
  endfunction

  // Measure one chain and compare it with its expected length
  task automatic judge(int chain);
    logic tail;
    int last_change;
    int length;
    int mismatches;
    int first_mismatch;

    // Find where the single 1 came out, which gives the length
    tail = observed[chain][cycle_count-1];
    last_change = -1;
    for (int cycle = cycle_count - 1; cycle >= 0; cycle--) begin
      if (observed[chain][cycle] !== tail) begin
        last_change = cycle;
        break;
      end
    end
    if ((tail !== 1'b0 && tail !== 1'b1) || last_change < 0) begin
      $display("scan_shift: FAIL chain %0d, the pattern never came out (tail %b)", chain, tail);
      errors++;
      return;
    end
    length = last_change - walk_position[chain];

    // Compare the whole returned pattern at that length
    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = (length > 0 ? length : 0); cycle < cycle_count; cycle++) begin
      if (observed[chain][cycle] !== (pattern(chain, cycle - length) ^ tail)) begin
        if (first_mismatch < 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
    end

    // Every SDFH inverts, so a chain of odd length returns the pattern inverted
    if (length <= 0 || mismatches > 0) begin
      $display("scan_shift: FAIL chain %0d, pattern corrupt, %0d bad bits from cycle %0d (apparent length %0d)",
               chain, mismatches, first_mismatch, length);
      errors++;
    end else if (length != expected_length[chain]) begin
      $display("scan_shift: FAIL chain %0d, length %0d, expected %0d", chain, length, expected_length[chain]);
      errors++;
    end else if (tail !== 1'(length % 2)) begin
      $display("scan_shift: FAIL chain %0d, length %0d but the pattern returns %0s", chain, length,
               tail ? "inverted" : "true");
      errors++;
    end else begin
      $display("scan_shift: chain %0d length %0d, %0s, as expected", chain, length,
               tail ? "inverted" : "true");
    end
  endtask

  initial begin
    int longest;
    int length;

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("scan_shift: FAIL, no +length%0d", chain);
        $finish;
      end
      expected_length[chain] = length;
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end

    // Give each chain its own walk position, so that crossed chains show
    flush_length = longest + MARGIN;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      walk_position[chain] = flush_length + 8 + 5 * chain;
    end
    cycle_count = walk_position[CHAIN_COUNT-1] + longest + MARGIN;
    if (cycle_count > CYCLE_LIMIT) begin
      $display("scan_shift: FAIL, %0d cycles exceed the record of %0d", cycle_count, CYCLE_LIMIT);
      $finish;
    end
    $display("scan_shift: %0d chains, longest expected %0d, shifting %0d cycles", CHAIN_COUNT, longest,
             cycle_count);

    // Shift, driving on the falling edge and sampling just before the rising edge
    scan_enable = 1'b1;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, cycle_count);
      end
    end

    // Judge every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      judge(chain);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL, %0d of %0d chains", errors, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
