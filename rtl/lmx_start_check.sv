// Schedule start check

module lmx_start_check
  import lmx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    start,
  input  logic                                    checking,
  input  logic                                    checking_next,

  // Slot read through the request port, and the read of the next cycle
  output logic                                    reading,
  output logic [3:0]                              read_slot,
  output logic                                    reading_next,
  output logic [3:0]                              read_slot_next,
  input  logic [STAGE_COUNT-1:0]                  entry_valid,
  input  logic [STAGE_COUNT-1:0][4:0]             entry_memory,
  input  logic [STAGE_COUNT-1:0][MIDDLE_BITS-1:0] entry_middle,

  // Result
  output logic                                    conflict,
  output logic [3:0]                              conflict_slot,
  output logic [1:0]                              conflict_rule,
  output logic                                    passed
);

  logic [STAGE_COUNT-1:0][2:0] entry_group;
  logic [4:0] read_count;
  logic [4:0] read_count_next;
  logic entry_pending;
  logic [3:0] entry_slot;
  logic [3:1] rule_next;
  logic [3:1] rule_broken;
  logic result_pending;
  logic [3:0] result_slot;

  // Step through the slots
  always_comb begin
    if (!rst_n) begin
      read_count_next = 5'd16;
    end else if (start) begin
      read_count_next = '0;
    end else if (reading) begin
      read_count_next = read_count + 5'd1;
    end else begin
      read_count_next = read_count;
    end
  end

  always_ff @(posedge clk) begin
    read_count <= read_count_next;
  end

  assign reading = checking & !read_count[4];
  assign read_slot = read_count[3:0];
  assign reading_next = checking_next & !read_count_next[4];
  assign read_slot_next = read_count_next[3:0];

  // Follow each read into the entry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
    end else begin
      entry_pending <= reading;
    end
  end

  always_ff @(posedge clk) begin
    entry_slot <= read_slot;
  end

  // Apply the routing rules to every pair of valid entries
  for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : gen_group
    assign entry_group[stage] = entry_memory[stage][4:2];
  end

  always_comb begin
    rule_next = '0;
    for (int first = 0; first < STAGE_COUNT; first++) begin
      for (int second = 0; second < STAGE_COUNT; second++) begin
        if (second > first && entry_valid[first] && entry_valid[second]) begin
          if (entry_memory[first] == entry_memory[second]) begin
            rule_next[1] = 1'b1;
          end
          if (first / 4 == second / 4 && entry_middle[first] == entry_middle[second]) begin
            rule_next[2] = 1'b1;
          end
          if (entry_middle[first] == entry_middle[second] && entry_group[first] == entry_group[second]) begin
            rule_next[3] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else begin
      result_pending <= entry_pending & checking;
    end
  end

  always_ff @(posedge clk) begin
    rule_broken <= rule_next;
    result_slot <= entry_slot;
  end

  // Report the first failing slot with its lowest rule
  assign conflict = result_pending & (|rule_broken);
  assign conflict_slot = result_slot;
  assign conflict_rule = rule_broken[1] ? 2'd1 : (rule_broken[2] ? 2'd2 : 2'd3);

  // Pass once the last slot is clean
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      passed <= 1'b0;
    end else if (result_pending && result_slot == 4'd15 && rule_broken == '0) begin
      passed <= 1'b1;
    end
  end

endmodule
