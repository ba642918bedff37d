// Memory pool model

`timescale 1ns/1ps

module lmx_memory_pool
  import lmx_pkg::*;
  import lmx_bench_pkg::*;
(
  input  logic clk,
  input  longint cycle,
  input  logic [MEMORY_COUNT-1:0] mem_req_valid,
  input  logic [64*MEMORY_COUNT-1:0] mem_req_data,
  input  logic [8*MEMORY_COUNT-1:0] mem_req_parity,
  output logic [MEMORY_COUNT-1:0] mem_rsp_valid,
  output logic [128*MEMORY_COUNT-1:0] mem_rsp_data,
  output logic [16*MEMORY_COUNT-1:0] mem_rsp_parity
);

  localparam int QUEUE_DEPTH = 64;

  // Settings
  int latency [MEMORY_COUNT];
  int spurious_percent = 0;
  int error_percent = 0;
  logic [MEMORY_COUNT-1:0] error_ports = '1;
  logic virus = 1'b0;

  // One result forced onto one port in one cycle
  int forced_memory = -1;
  longint forced_cycle = -1;
  logic [127:0] forced_data = '0;
  logic [15:0] forced_parity = '0;

  // Answers waiting for their cycle, indexed by cycle modulo QUEUE_DEPTH
  logic due_valid [MEMORY_COUNT][QUEUE_DEPTH];
  logic [127:0] due_data [MEMORY_COUNT][QUEUE_DEPTH];
  longint answers_sent = 0;
  longint errors_sent = 0;

  initial begin
    mem_rsp_valid = '0;
    mem_rsp_data = '0;
    mem_rsp_parity = '0;
    for (int j = 0; j < memory_total; j++) begin
      latency[j] = 1;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        due_valid[j][q] = 1'b0;
        due_data[j][q] = '0;
      end
    end
  end

  task automatic set_latency(int memory, int cycles);
    latency[memory] = cycles;
  endtask

  task automatic set_noise(int spurious, int errors);
    spurious_percent = spurious;
    error_percent = errors;
  endtask

  task automatic set_virus(logic enable);
    virus = enable;
  endtask

  // Present one result on the given port for exactly the given cycle
  task automatic force_result(int memory, longint at_cycle, logic [127:0] data, logic [15:0] parity);
    forced_memory = memory;
    forced_cycle = at_cycle;
    forced_data = data;
    forced_parity = parity;
  endtask

  function automatic logic chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Encode the memory number and the request in the low half, and fill the high half at random
  function automatic logic [127:0] answer(int memory, logic [63:0] request);
    return {$urandom(), $urandom(), request ^ {8{3'b000, 5'(memory)}}};
  endfunction

  always @(posedge clk) begin
    logic [MEMORY_COUNT-1:0] valid;
    logic [128*MEMORY_COUNT-1:0] data;
    logic [16*MEMORY_COUNT-1:0] parity;
    int next;

    // Take the requests that leave the fabric in this cycle
    for (int j = 0; j < memory_total; j++) begin
      if (mem_req_valid[j]) begin
        int due;
        due = int'((cycle + longint'(latency[j])) % QUEUE_DEPTH);
        due_valid[j][due] = 1'b1;
        due_data[j][due] = answer(j, mem_req_data[64*j +: 64]);
      end
    end

    // Present the answers due in the next cycle
    next = int'((cycle + 1) % QUEUE_DEPTH);
    valid = '0;
    data = mem_rsp_data;
    parity = mem_rsp_parity;
    for (int j = 0; j < memory_total; j++) begin
      logic [127:0] result;
      logic send;
      send = 1'b0;
      result = '0;
      // Answer with the complement of memory 0's last result on every port in the virus, so
      // that a response lane whose route changes between slots still toggles all of its data bits
      if (virus) begin
        send = 1'b1;
        result = ~mem_rsp_data[127:0];
      end else if (due_valid[j][next]) begin
        send = 1'b1;
        result = due_data[j][next];
      end else if (chance(spurious_percent)) begin
        send = 1'b1;
        result = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      due_valid[j][next] = 1'b0;
      if (send) begin
        valid[j] = 1'b1;
        data[128*j +: 128] = result;
        parity[16*j +: 16] = result_parity(result);
        answers_sent++;
        if (!virus && error_ports[j] && chance(error_percent)) begin
          logic [15:0] bad_bytes;
          // Flip one or more bytes, so that a result also has errors in several tiles
          bad_bytes = 16'($urandom_range(65535, 1));
          parity[16*j +: 16] = parity[16*j +: 16] ^ bad_bytes;
          errors_sent++;
        end
      end else if (!virus) begin
        data[128*j +: 128] = {$urandom(), $urandom(), $urandom(), $urandom()};
        parity[16*j +: 16] = 16'($urandom());
      end
    end

    // Replace the port's output with the forced result
    if (forced_memory >= 0 && cycle + 1 == forced_cycle) begin
      valid[forced_memory] = 1'b1;
      data[128*forced_memory +: 128] = forced_data;
      parity[16*forced_memory +: 16] = forced_parity;
      answers_sent++;
      if (result_parity(forced_data) != forced_parity) begin
        errors_sent++;
      end
      forced_memory = -1;
    end

    mem_rsp_valid <= valid;
    mem_rsp_data <= data;
    mem_rsp_parity <= parity;
  end

endmodule
