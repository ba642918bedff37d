// Four-state reset check

`timescale 1ns/100fs

module reset_check_tb;

  localparam real CORE_HALF_PERIOD = 0.4705;
  localparam real RING_HALF_PERIOD = 2.0;
  localparam int WINDOW_CYCLES = 200;
  localparam int RETRY_LIMIT = 20;
  localparam int REPORT_LIMIT = 20;

  // Ring header fields
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_COLLECT = 3'd3;
  localparam logic [2:0] STATUS_ACCEPTED = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_PENDING = 3'd3;
  localparam logic [2:0] STATUS_DONE = 3'd4;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd6;
  localparam logic [2:0] STATUS_INVALID = 3'd7;

  // Register addresses
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] SCHEDULE = 16'h1000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Stage and memory ports
  logic [15:0] st_req_valid = '0;
  logic [1023:0] st_req_data = '0;
  logic [127:0] st_req_parity = '0;
  logic [15:0] st_rsp_valid;
  logic [2047:0] st_rsp_data;
  logic [255:0] st_rsp_parity;
  logic [3:0] st_slot;
  logic [31:0] mem_req_valid;
  logic [2047:0] mem_req_data;
  logic [255:0] mem_req_parity;
  logic [31:0] mem_rsp_valid = '0;
  logic [4095:0] mem_rsp_data = '0;
  logic [511:0] mem_rsp_parity = '0;

  // Ring and scan ports
  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_frame;
  logic scan_enable = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // Check state
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;
  logic ring_busy = 1'b0;
  int core_cycle = 0;
  int request_count = 0;
  int result_count = 0;
  int window_requests = 0;
  int window_results = 0;

  lmx_fabric dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .st_req_valid(st_req_valid),
    .st_req_data(st_req_data),
    .st_req_parity(st_req_parity),
    .st_rsp_valid(st_rsp_valid),
    .st_rsp_data(st_rsp_data),
    .st_rsp_parity(st_rsp_parity),
    .st_slot(st_slot),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_parity(mem_req_parity),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_parity(mem_rsp_parity),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  // Report one failure
  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Count cycles, and clock edges inside each reset
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  // Drive random valids on the stage and memory ports. The payloads stay fixed,
  // with some parity bits wrong, because toggling them only slows the run.
  initial begin
    st_req_data = {16{64'h0123_4567_89ab_cdef}};
    st_req_parity = {16{8'h5a}};
    mem_rsp_data = {32{128'hfedc_ba98_7654_3210_0f1e_2d3c_4b5a_6978}};
    mem_rsp_parity = {32{16'h3c3c}};
  end

  always @(negedge clk) begin
    st_req_valid <= 16'($urandom);
    mem_rsp_valid <= $urandom;
  end

  // Check the core control outputs every cycle
  always @(negedge clk) begin
    // Arm on the third edge of the power-up reset. rst_n starts low without a
    // falling edge, so the valid outputs clear one edge later than in mid-run.
    if (!core_armed && core_reset_edges >= 3) begin
      core_armed = 1'b1;
    end
    if (core_armed) begin
      core_checks++;
      if ($isunknown(st_rsp_valid)) begin
        fail($sformatf("st_rsp_valid unknown: %b", st_rsp_valid));
      end
      if ($isunknown(mem_req_valid)) begin
        fail($sformatf("mem_req_valid unknown: %b", mem_req_valid));
      end
      if ($isunknown(st_slot)) begin
        fail($sformatf("st_slot unknown: %b", st_slot));
      end
      if (!rst_n && core_reset_edges >= 2 && (st_rsp_valid !== '0 || mem_req_valid !== '0)) begin
        fail($sformatf("valid high in core reset: st_rsp_valid %h, mem_req_valid %h", st_rsp_valid, mem_req_valid));
      end
      if (|st_rsp_valid === 1'b1) begin
        result_count++;
      end
      if (|mem_req_valid === 1'b1) begin
        request_count++;
      end
    end
  end

  // Drive idle words on the ring between frames
  always @(negedge ring_clk) begin
    if (!ring_busy) begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 16'($urandom);
    end
  end

  // Check the ring outputs every ring cycle
  always @(negedge ring_clk) begin
    if (!ring_armed && ring_reset_edges >= 3) begin
      ring_armed = 1'b1;
    end
    if (ring_armed) begin
      ring_checks++;
      // Check each signal on its own, because Icarus 13 keeps $isunknown of a
      // concatenation true once any of its bits has been unknown
      if ($isunknown(ring_out_frame) || $isunknown(ring_out_data)) begin
        fail($sformatf("ring output unknown: frame %b, data %b", ring_out_frame, ring_out_data));
      end
      if (!ring_rst_n && ring_reset_edges >= 2 && {ring_out_frame, ring_out_data} !== '0) begin
        fail($sformatf("ring output not 0 in ring reset: frame %b, data %h", ring_out_frame, ring_out_data));
      end
    end
  end

  // Send one frame to this node and return its answer
  task automatic ring_frame(
    input  logic [2:0]  op,
    input  logic [15:0] address,
    input  logic [15:0] data,
    output logic [2:0]  status,
    output logic [15:0] answer_data
  );
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_in_frame <= 1'b1;
    ring_in_data <= {4'd0, 1'b0, op, 8'd0};

    @(negedge ring_clk);
    if (ring_out_frame !== 1'b1 || ring_out_data[11] !== 1'b1) begin
      fail($sformatf("frame not answered: frame %b, header %h", ring_out_frame, ring_out_data));
    end
    status = ring_out_data[6:4];
    ring_in_frame <= 1'b0;
    ring_in_data <= address;

    @(negedge ring_clk);
    ring_in_data <= data;

    @(negedge ring_clk);
    answer_data = ring_out_data;
    ring_busy = 1'b0;
  endtask

  // Open an access, retrying while the node is busy or sees a core reset
  task automatic ring_open(input logic [2:0] op, input logic [15:0] address, input logic [15:0] data);
    logic [2:0] status;
    logic [15:0] answer_data;
    int tries;
    tries = 0;
    do begin
      ring_frame(op, address, data, status, answer_data);
      tries++;
    end while ((status === STATUS_BUSY || status === STATUS_CORE_RESET) && tries < RETRY_LIMIT);
    if (status !== STATUS_ACCEPTED) begin
      fail($sformatf("access to %h not accepted: status %0d after %0d tries", address, status, tries));
    end
  endtask

  // Collect the open access
  task automatic ring_collect(input logic [15:0] address, output logic [15:0] value);
    logic [2:0] status;
    int tries;
    tries = 0;
    do begin
      ring_frame(OP_COLLECT, 16'd0, 16'd0, status, value);
      tries++;
    end while (status === STATUS_PENDING && tries < RETRY_LIMIT);
    if (status !== STATUS_DONE) begin
      fail($sformatf("access to %h not done: status %0d after %0d collects", address, status, tries));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] value);
    ring_open(OP_READ, address, 16'd0);
    ring_collect(address, value);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] value);
    logic [15:0] unused;
    ring_open(OP_WRITE, address, value);
    ring_collect(address, unused);
  endtask

  // Program two entries and start the fabric. Stage 0 sends to memory 0 through
  // middle switch 0 in slot 0, and stage 9 to memory 21 through middle switch 2
  // in slot 8. Every other entry keeps VALID 0 with MEMORY and MIDDLE unknown.
  task automatic start_traffic();
    logic [15:0] value;
    int tries;
    ring_write(SCHEDULE + 16'h0000, 16'h8000);
    ring_write(SCHEDULE + 16'h0089, 16'h9502);
    ring_write(CONTROL, 16'h0001);
    tries = 0;
    do begin
      ring_read(STATUS, value);
      tries++;
    end while (value[0] !== 1'b1 && tries < RETRY_LIMIT);
    if (value[0] !== 1'b1) begin
      fail($sformatf("fabric not running: STATUS %h", value));
    end
    $display("[%0.3f ns] schedule written, fabric running (STATUS %h)", $realtime, value);
  endtask

  // Read STATUS and compare it with the value expected
  task automatic expect_status(input logic [15:0] expected);
    logic [15:0] value;
    ring_read(STATUS, value);
    if (value !== expected) begin
      fail($sformatf("STATUS %h, expected %h", value, expected));
    end
    $display("[%0.3f ns] STATUS reads %h", $realtime, value);
  endtask

  // Finish a check window that began at a reset release, and report it
  task automatic close_window(input string phase, input int start_cycle);
    while (core_cycle - start_cycle < WINDOW_CYCLES) begin
      @(posedge clk);
    end
    $display("[%0.3f ns] %s: %0d cycles checked since release, %0d with requests, %0d with results, %0d errors so far",
             $realtime, phase, core_cycle - start_cycle, request_count - window_requests,
             result_count - window_results, errors);
  endtask

  // Mark the start of a check window
  task automatic open_window(output int start_cycle);
    start_cycle = core_cycle;
    window_requests = request_count;
    window_results = result_count;
  endtask

  initial begin
    logic [2:0] status;
    logic [15:0] value;
    int start_cycle;

    // Power up with both resets asserted
    $display("[%0.3f ns] power-up, both resets asserted", $realtime);
    repeat (5) @(posedge ring_clk);
    #0.3 rst_n = 1'b1;
    #1.7 ring_rst_n = 1'b1;
    open_window(start_cycle);
    $display("[%0.3f ns] both resets released", $realtime);

    // Read STATUS as soon as the ring leaves reset, then start traffic
    repeat (2) @(posedge ring_clk);
    expect_status(16'h0004);
    start_traffic();
    close_window("after power-up", start_cycle);

    // Run traffic for two rounds of the schedule
    open_window(start_cycle);
    repeat (32) @(posedge clk);
    $display("[%0.3f ns] traffic: %0d cycles with requests, %0d with results",
             $realtime, request_count - window_requests, result_count - window_results);

    // Reset the core alone in mid-traffic
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    $display("[%0.3f ns] core reset asserted", $realtime);
    repeat (12) @(posedge clk);
    #0.3 rst_n = 1'b1;
    open_window(start_cycle);
    $display("[%0.3f ns] core reset released", $realtime);

    // Read STATUS at once, then start traffic again
    expect_status(16'h0004);
    start_traffic();
    close_window("after core reset", start_cycle);

    // Reset the ring alone while a read is open
    ring_frame(OP_READ, STATUS, 16'd0, status, value);
    if (status !== STATUS_ACCEPTED) begin
      fail($sformatf("read before ring reset not accepted: status %0d", status));
    end
    #0.7 ring_rst_n = 1'b0;
    $display("[%0.3f ns] ring reset asserted with a read open", $realtime);
    repeat (4) @(posedge ring_clk);
    #1.1 ring_rst_n = 1'b1;
    open_window(start_cycle);
    $display("[%0.3f ns] ring reset released", $realtime);

    // Expect the open read to be gone and traffic to be running
    repeat (2) @(posedge ring_clk);
    ring_frame(OP_COLLECT, 16'd0, 16'd0, status, value);
    if (status !== STATUS_INVALID) begin
      fail($sformatf("collect after ring reset answered %0d, expected INVALID", status));
    end
    $display("[%0.3f ns] collect after ring reset answered INVALID", $realtime);
    ring_read(STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("fabric stopped by the ring reset: STATUS %h", value));
    end
    $display("[%0.3f ns] STATUS reads %h, traffic still running", $realtime, value);
    close_window("after ring reset", start_cycle);

    // Verdict
    $display("%0d core cycles and %0d ring cycles checked, %0d cycles with requests, %0d with results",
             core_checks, ring_checks, request_count, result_count);
    if (errors == 0 && request_count > 0 && result_count > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
