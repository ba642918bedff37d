// Register crossing, core side

module lmx_ring_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [15:0] ring_write_data,
  output logic        core_acknowledge,
  output logic [15:0] core_read_data,
  output logic        core_refused,
  output logic        core_reset_flag,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_write_data,
  input  logic [15:0] access_read_data,
  input  logic        access_refused
);

  logic request_sync;
  logic access_start;
  logic read_valid;

  // Synchronise the request
  // This synchroniser has no reset, so it keeps sampling through a core reset. A reset value
  // would read as a low request and clear the reset flag while the ring still holds the request.
  lmx_sync u_request_sync (
    .clk(clk),
    .data_in(ring_request),
    .data_out(request_sync)
  );

  // Start once per request
  assign access_start = request_sync && !core_acknowledge && !core_reset_flag && !access_valid && !read_valid;

  // Capture the held operands
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= ring_write;
      access_address <= ring_address;
      access_write_data <= ring_write_data;
    end
  end

  // Pulse the access, and take the read data one cycle later, because the
  // schedule table's read port is pipelined
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= access_start;
      read_valid <= access_valid;
    end
  end

  // Hold the result
  // The result has no reset. After a core reset drops the acknowledge, the ring can still take
  // the result on its delayed copy of the acknowledge.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      core_refused <= access_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      core_read_data <= access_read_data;
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else if (read_valid) begin
      core_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      core_acknowledge <= 1'b0;
    end
  end

  // Flag a core reset until the request is seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (!request_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

endmodule
