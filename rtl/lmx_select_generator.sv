// Select generator

module lmx_select_generator
  import lmx_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            running,
  input  logic                                            run_next,
  input  logic [4:0]                                      response_lag,

  // Request slot from the table
  input  logic [STAGE_COUNT-1:0]                          request_valid,
  input  logic [STAGE_COUNT-1:0][4:0]                     request_memory,
  input  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0]         request_middle,

  // Response slot from the table
  input  logic [STAGE_COUNT-1:0]                          response_valid,
  input  logic [STAGE_COUNT-1:0][4:0]                     response_memory,
  input  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0]         response_middle,

  // Registered request slot, also read by the start check
  output logic [STAGE_COUNT-1:0]                          entry_valid,
  output logic [STAGE_COUNT-1:0][4:0]                     entry_memory,
  output logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0]         entry_middle,

  // Tile selects
  output logic [STAGE_COUNT-1:0]                          stage_enable,
  output logic [STAGE_GROUP_COUNT*MIDDLE_COUNT-1:0][1:0]  req_ingress_select,
  output logic [MIDDLE_COUNT*MEMORY_GROUP_COUNT-1:0][1:0] req_middle_select,
  output logic [MEMORY_COUNT-1:0][MIDDLE_BITS-1:0]        req_egress_select,
  output logic [MEMORY_COUNT-1:0]                         req_egress_enable,
  output logic [MEMORY_GROUP_COUNT*MIDDLE_COUNT-1:0][1:0] rsp_ingress_select,
  output logic [MIDDLE_COUNT*STAGE_GROUP_COUNT-1:0][2:0]  rsp_middle_select,
  output logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0]         rsp_egress_select,
  output logic [STAGE_COUNT-1:0]                          rsp_egress_enable,

  // Stages whose requests are dropped in the current cycle
  output logic [STAGE_COUNT-1:0]                          unscheduled_enable
);

  logic [STAGE_COUNT-1:0] second_valid;
  logic [STAGE_COUNT-1:0][4:0] second_memory;
  logic [STAGE_COUNT-1:0][2:0] second_group;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] second_middle;
  logic [STAGE_COUNT-1:0] third_valid;
  logic [STAGE_COUNT-1:0][4:0] third_memory;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] third_middle;

  logic [STAGE_COUNT-1:0] response_first_valid;
  logic [STAGE_COUNT-1:0][4:0] response_first_memory;
  logic [STAGE_COUNT-1:0][2:0] response_first_group;
  logic [STAGE_COUNT-1:0][1:0] response_first_port;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] response_first_middle;
  logic [STAGE_COUNT-1:0] response_second_valid;
  logic [STAGE_COUNT-1:0][2:0] response_second_group;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] response_second_middle;
  logic [STAGE_COUNT-1:0] response_third_valid;
  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] response_third_middle;

  logic [STAGE_GROUP_COUNT*MIDDLE_COUNT-1:0][1:0] req_ingress_next;
  logic [MIDDLE_COUNT*MEMORY_GROUP_COUNT-1:0][1:0] req_middle_next;
  logic [MEMORY_COUNT-1:0][MIDDLE_BITS-1:0] req_egress_next;
  logic [MEMORY_COUNT-1:0] req_enable_next;
  logic [MEMORY_GROUP_COUNT*MIDDLE_COUNT-1:0][1:0] rsp_ingress_next;
  logic [MIDDLE_COUNT*STAGE_GROUP_COUNT-1:0][2:0] rsp_middle_next;

  logic [31:1] run_history;
  logic [31:0] run_window;

  // The first request register holds the slot that the stage ports sample in the
  // next cycle. Each later register feeds the select that the tiles use one
  // network stage later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      second_valid <= '0;
      third_valid <= '0;
    end else begin
      entry_valid <= request_valid;
      second_valid <= entry_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_memory <= request_memory;
    entry_middle <= request_middle;
    second_memory <= entry_memory;
    second_middle <= entry_middle;
    third_memory <= second_memory;
    third_middle <= second_middle;
  end

  // Response slot pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_first_valid <= '0;
      response_second_valid <= '0;
      response_third_valid <= '0;
    end else begin
      response_first_valid <= response_valid;
      response_second_valid <= response_first_valid;
      response_third_valid <= response_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_first_memory <= response_memory;
    response_first_middle <= response_middle;
    response_second_group <= response_first_group;
    response_second_middle <= response_first_middle;
    response_third_middle <= response_second_middle;
  end

  // Split MEMORY into its egress group and the port within the group
  for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : gen_field
    assign second_group[stage] = second_memory[stage][4:2];
    assign response_first_group[stage] = response_first_memory[stage][4:2];
    assign response_first_port[stage] = response_first_memory[stage][1:0];
  end

  // Qualify every match with VALID, because MEMORY and MIDDLE of an invalid entry
  // are unknown after power-up. An unused switch output keeps select 0.

  // Decode request ingress selects
  always_comb begin
    req_ingress_next = '0;
    for (int group = 0; group < STAGE_GROUP_COUNT; group++) begin
      for (int middle = 0; middle < MIDDLE_COUNT; middle++) begin
        for (int port = 0; port < 4; port++) begin
          if (entry_valid[4*group+port] && entry_middle[4*group+port] == MIDDLE_BITS'(middle)) begin
            req_ingress_next[MIDDLE_COUNT*group+middle] |= 2'(port);
          end
        end
      end
    end
  end

  // Decode request middle selects
  always_comb begin
    req_middle_next = '0;
    for (int middle = 0; middle < MIDDLE_COUNT; middle++) begin
      for (int group = 0; group < MEMORY_GROUP_COUNT; group++) begin
        for (int stage = 0; stage < STAGE_COUNT; stage++) begin
          if (second_valid[stage] && second_middle[stage] == MIDDLE_BITS'(middle)
              && second_group[stage] == 3'(group)) begin
            req_middle_next[MEMORY_GROUP_COUNT*middle+group] |= 2'(stage / 4);
          end
        end
      end
    end
  end

  // Decode request egress selects and enables
  always_comb begin
    req_egress_next = '0;
    req_enable_next = '0;
    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      for (int stage = 0; stage < STAGE_COUNT; stage++) begin
        if (third_valid[stage] && third_memory[stage] == 5'(memory)) begin
          req_egress_next[memory] |= third_middle[stage];
          req_enable_next[memory] = 1'b1;
        end
      end
    end
  end

  // Decode response ingress selects
  always_comb begin
    rsp_ingress_next = '0;
    for (int group = 0; group < MEMORY_GROUP_COUNT; group++) begin
      for (int middle = 0; middle < MIDDLE_COUNT; middle++) begin
        for (int stage = 0; stage < STAGE_COUNT; stage++) begin
          if (response_first_valid[stage] && response_first_group[stage] == 3'(group)
              && response_first_middle[stage] == MIDDLE_BITS'(middle)) begin
            rsp_ingress_next[MIDDLE_COUNT*group+middle] |= response_first_port[stage];
          end
        end
      end
    end
  end

  // Decode response middle selects
  always_comb begin
    rsp_middle_next = '0;
    for (int middle = 0; middle < MIDDLE_COUNT; middle++) begin
      for (int group = 0; group < STAGE_GROUP_COUNT; group++) begin
        for (int port = 0; port < 4; port++) begin
          if (response_second_valid[4*group+port]
              && response_second_middle[4*group+port] == MIDDLE_BITS'(middle)) begin
            rsp_middle_next[STAGE_GROUP_COUNT*middle+group] |= response_second_group[4*group+port];
          end
        end
      end
    end
  end

  // Keep the run state of the last 32 cycles. A slot's result enables repeat the
  // state that applied to its requests, RESPONSE_LAG cycles earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_history <= '0;
    end else begin
      run_history <= {run_history[30:1], running};
    end
  end

  assign run_window = {run_history, running};

  // Drive the tiles, one register for each line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_enable <= '0;
      rsp_egress_enable <= '0;
      unscheduled_enable <= '0;
    end else begin
      stage_enable <= request_valid & {STAGE_COUNT{run_next}};
      rsp_egress_enable <= response_third_valid & {STAGE_COUNT{run_window[response_lag]}};
      unscheduled_enable <= ~entry_valid & {STAGE_COUNT{running}};
    end
  end

  always_ff @(posedge clk) begin
    req_ingress_select <= req_ingress_next;
    req_middle_select <= req_middle_next;
    req_egress_select <= req_egress_next;
    req_egress_enable <= req_enable_next;
    rsp_ingress_select <= rsp_ingress_next;
    rsp_middle_select <= rsp_middle_next;
    for (int stage = 0; stage < STAGE_COUNT; stage++) begin
      rsp_egress_select[stage] <= response_third_valid[stage] ? response_third_middle[stage] : '0;
    end
  end

endmodule
