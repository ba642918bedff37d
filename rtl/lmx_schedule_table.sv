// Schedule table

module lmx_schedule_table
  import lmx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_enable,

  // Register access
  input  logic [7:0]                              register_index,
  input  logic                                    write_enable,
  input  logic                                    write_valid,
  input  logic [4:0]                              write_memory,
  input  logic [MIDDLE_BITS-1:0]                  write_middle,
  output logic                                    register_valid,
  output logic [4:0]                              register_memory,
  output logic [MIDDLE_BITS-1:0]                  register_middle,

  // Request slot read, one-hot
  input  logic [SLOT_COUNT-1:0]                   request_hit,
  output logic [STAGE_COUNT-1:0]                  request_valid,
  output logic [STAGE_COUNT-1:0][4:0]             request_memory,
  output logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] request_middle,

  // Response slot read, one-hot
  input  logic [SLOT_COUNT-1:0]                   response_hit,
  output logic [STAGE_COUNT-1:0]                  response_valid,
  output logic [STAGE_COUNT-1:0][4:0]             response_memory,
  output logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] response_middle
);

  logic [3:0] slot_index;
  logic [3:0] stage_index;
  logic [SLOT_COUNT-1:0] slot_hit;
  logic [SLOT_COUNT-1:0] slot_write;
  logic [STAGE_COUNT-1:0] stage_hit;
  logic [SLOT_COUNT-1:0] slot_write_q;
  logic [STAGE_COUNT-1:0] stage_hit_q;
  logic write_valid_q;
  logic [4:0] write_memory_q;
  logic [MIDDLE_BITS-1:0] write_middle_q;
  logic [SLOT_COUNT-1:0] slot_hit_q;
  logic [SLOT_COUNT-1:0][STAGE_COUNT-1:0] table_valid;
  logic [SLOT_COUNT-1:0][STAGE_COUNT-1:0][4:0] table_memory;
  logic [SLOT_COUNT-1:0][STAGE_COUNT-1:0][MIDDLE_BITS-1:0] table_middle;
  logic [SLOT_COUNT-1:0] row_valid;
  logic [SLOT_COUNT-1:0][4:0] row_memory;
  logic [SLOT_COUNT-1:0][MIDDLE_BITS-1:0] row_middle;
  logic [SLOT_COUNT-1:0] row_valid_q;
  logic [SLOT_COUNT-1:0][4:0] row_memory_q;
  logic [SLOT_COUNT-1:0][MIDDLE_BITS-1:0] row_middle_q;

  // Decode the slot and stage of the register index
  assign slot_index = register_index[7:4];
  assign stage_index = register_index[3:0];

  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_hit[slot] = slot_index == 4'(slot);
      slot_write[slot] = slot_hit[slot] & write_enable;
    end
    for (int stage = 0; stage < STAGE_COUNT; stage++) begin
      stage_hit[stage] = stage_index == 4'(stage);
    end
  end

  // Register the decoded write, so that every entry's clock gate is enabled
  // from flops. The write lands one cycle after the access. These registers
  // have no reset, so that a write that the core has executed still lands
  // when a reset follows at once, as it did before they were added.
  always_ff @(posedge clk) begin
    slot_write_q <= slot_write;
    stage_hit_q <= stage_hit;
    write_valid_q <= write_valid;
    write_memory_q <= write_memory;
    write_middle_q <= write_middle;
  end

  // Entry storage
  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : gen_slot
    for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : gen_stage
      logic entry_write;
      logic entry_clk;
      logic [4:0] memory;
      logic [MIDDLE_BITS-1:0] middle;

      assign entry_write = slot_write_q[slot] & stage_hit_q[stage];

      lmx_clock_gate u_clock_gate (
        .clk(clk),
        .enable(entry_write),
        .test_enable(scan_enable),
        .gated_clk(entry_clk)
      );

      // Load MEMORY and MIDDLE only on a write, so they keep their value through reset
      always_ff @(posedge entry_clk) begin
        memory <= write_memory_q;
        middle <= write_middle_q;
      end

      assign table_memory[slot][stage] = memory;
      assign table_middle[slot][stage] = middle;

      // Keep VALID on the free-running clock, because it must clear in reset
      // while the gated clock is stopped
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          table_valid[slot][stage] <= 1'b0;
        end else if (entry_write) begin
          table_valid[slot][stage] <= write_valid_q;
        end
      end
    end
  end

  // Read through AND-OR trees on one-hot slot selects, which map to far fewer
  // cells than multiplexer trees
  always_comb begin
    request_valid = '0;
    request_memory = '0;
    request_middle = '0;
    response_valid = '0;
    response_memory = '0;
    response_middle = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      request_valid |= table_valid[slot] & {STAGE_COUNT{request_hit[slot]}};
      request_memory |= table_memory[slot] & {5*STAGE_COUNT{request_hit[slot]}};
      request_middle |= table_middle[slot] & {MIDDLE_BITS*STAGE_COUNT{request_hit[slot]}};
      response_valid |= table_valid[slot] & {STAGE_COUNT{response_hit[slot]}};
      response_memory |= table_memory[slot] & {5*STAGE_COUNT{response_hit[slot]}};
      response_middle |= table_middle[slot] & {MIDDLE_BITS*STAGE_COUNT{response_hit[slot]}};
    end
  end

  // Register read port, stage first and then slot
  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : gen_row
    logic [4:0] stage_memory;
    logic [MIDDLE_BITS-1:0] stage_middle;

    always_comb begin
      stage_memory = '0;
      stage_middle = '0;
      for (int stage = 0; stage < STAGE_COUNT; stage++) begin
        stage_memory |= table_memory[slot][stage] & {5{stage_hit[stage]}};
        stage_middle |= table_middle[slot][stage] & {MIDDLE_BITS{stage_hit[stage]}};
      end
    end

    assign row_valid[slot] = |(table_valid[slot] & stage_hit);
    assign row_memory[slot] = stage_memory;
    assign row_middle[slot] = stage_middle;
  end

  // Register each slot's row and the slot decode. A register read then takes
  // two cycles, and the ring target samples it one cycle after the access.
  always_ff @(posedge clk) begin
    row_valid_q <= row_valid;
    row_memory_q <= row_memory;
    row_middle_q <= row_middle;
    slot_hit_q <= slot_hit;
  end

  always_comb begin
    register_valid = 1'b0;
    register_memory = '0;
    register_middle = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      register_valid |= row_valid_q[slot] & slot_hit_q[slot];
      register_memory |= row_memory_q[slot] & {5{slot_hit_q[slot]}};
      register_middle |= row_middle_q[slot] & {MIDDLE_BITS{slot_hit_q[slot]}};
    end
  end

endmodule
