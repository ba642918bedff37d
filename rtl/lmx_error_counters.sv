// Parity and unscheduled request counters

module lmx_error_counters
  import lmx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Flags of every tile
  input  logic [TILE_COUNT-1:0][STAGE_COUNT-1:0]  tile_stage_error,
  input  logic [TILE_COUNT-1:0][MEMORY_COUNT-1:0] tile_memory_error,

  // Dropped requests
  input  logic [STAGE_COUNT-1:0]                  st_req_valid,
  input  logic [STAGE_COUNT-1:0]                  unscheduled_enable,

  // Register access
  input  logic [STAGE_COUNT-1:0]                  stage_parity_clear,
  input  logic [MEMORY_COUNT-1:0]                 memory_parity_clear,
  input  logic [STAGE_COUNT-1:0]                  unscheduled_clear,
  output logic [STAGE_COUNT-1:0][7:0]             stage_parity_count,
  output logic [MEMORY_COUNT-1:0][7:0]            memory_parity_count,
  output logic [STAGE_COUNT-1:0][7:0]             unscheduled_count
);

  localparam int CENTRE = TILE_COUNT / 2;

  logic [STAGE_COUNT-1:0] stage_chain [TILE_COUNT];
  logic [MEMORY_COUNT-1:0] memory_chain [TILE_COUNT];
  logic [STAGE_COUNT-1:0] stage_error;
  logic [MEMORY_COUNT-1:0] memory_error;
  logic [STAGE_COUNT-1:0] unscheduled_sampled;
  logic [STAGE_COUNT-1:0] unscheduled_delayed;
  logic [STAGE_COUNT-1:0] unscheduled;

  // OR the flags from both ends of the spine toward the centre. The chains are
  // plain gates, so only one copy of each flag crosses any cut between tiles.
  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_chain
    if (tile == 0 || tile == TILE_COUNT - 1) begin : gen_end
      assign stage_chain[tile] = tile_stage_error[tile];
      assign memory_chain[tile] = tile_memory_error[tile];
    end else if (tile < CENTRE) begin : gen_west
      assign stage_chain[tile] = stage_chain[tile-1] | tile_stage_error[tile];
      assign memory_chain[tile] = memory_chain[tile-1] | tile_memory_error[tile];
    end else begin : gen_east
      assign stage_chain[tile] = stage_chain[tile+1] | tile_stage_error[tile];
      assign memory_chain[tile] = memory_chain[tile+1] | tile_memory_error[tile];
    end
  end

  // Register at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_error <= '0;
      memory_error <= '0;
    end else begin
      stage_error <= stage_chain[CENTRE-1] | stage_chain[CENTRE];
      memory_error <= memory_chain[CENTRE-1] | memory_chain[CENTRE];
    end
  end

  // Delay dropped requests as long as the parity flags, so that every counter
  // shows a transfer four cycles after it was sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unscheduled_sampled <= '0;
      unscheduled_delayed <= '0;
      unscheduled <= '0;
    end else begin
      unscheduled_sampled <= st_req_valid & unscheduled_enable;
      unscheduled_delayed <= unscheduled_sampled;
      unscheduled <= unscheduled_delayed;
    end
  end

  // Counters
  for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : gen_stage
    lmx_error_counter u_stage_parity (
      .clk(clk),
      .rst_n(rst_n),
      .clear(stage_parity_clear[stage]),
      .increment(stage_error[stage]),
      .count(stage_parity_count[stage])
    );

    lmx_error_counter u_unscheduled (
      .clk(clk),
      .rst_n(rst_n),
      .clear(unscheduled_clear[stage]),
      .increment(unscheduled[stage]),
      .count(unscheduled_count[stage])
    );
  end

  for (genvar memory = 0; memory < MEMORY_COUNT; memory++) begin : gen_memory
    lmx_error_counter u_memory_parity (
      .clk(clk),
      .rst_n(rst_n),
      .clear(memory_parity_clear[memory]),
      .increment(memory_error[memory]),
      .count(memory_parity_count[memory])
    );
  end

endmodule
