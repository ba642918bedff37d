// Run control

module lmx_control (
  input  logic       clk,
  input  logic       rst_n,

  // CONTROL and STATUS writes
  input  logic       control_write,
  input  logic       control_run,
  input  logic       conflict_clear,
  input  logic [4:0] response_lag,
  input  logic [4:0] response_lag_next,

  // Start check
  output logic       check_start,
  input  logic       check_reading_next,
  input  logic [3:0] check_slot_next,
  input  logic       check_conflict,
  input  logic [3:0] check_conflict_slot,
  input  logic [1:0] check_conflict_rule,
  input  logic       check_passed,

  // Slots, the table's two read slots one-hot
  output logic [3:0]  st_slot,
  output logic [15:0] request_hit,
  output logic [15:0] response_hit,

  // State
  output logic       checking,
  output logic       checking_next,
  output logic       running,
  output logic       run_next,
  output logic       status_checking,
  output logic       status_running,
  output logic       drained,
  output logic       conflict,
  output logic [3:0] conflict_slot,
  output logic [1:0] conflict_rule,
  output logic       table_lock
);

  typedef enum logic [1:0] {
    STOPPED,
    CHECKING,
    RUNNING
  } run_state_t;

  run_state_t state;
  run_state_t state_next;
  logic stop;
  logic running_before;
  logic [5:0] drain_count;
  logic [3:0] st_slot_next;
  logic [3:0] request_slot_next;
  logic [3:0] response_slot_next;

  // Count slots
  assign st_slot_next = rst_n ? st_slot + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    st_slot <= st_slot_next;
  end

  // Read the slot whose requests are sampled two cycles later, which is st_slot
  // itself. The start check takes the port over while the fabric is checking.
  assign request_slot_next = check_reading_next ? check_slot_next : st_slot_next;

  // Read each slot for the response network RESPONSE_LAG - 2 cycles after the
  // request port read it
  assign response_slot_next = st_slot_next + 4'd2 - response_lag_next[3:0];

  // Decode both read slots one cycle ahead, so that the table's read
  // multiplexers start from registers
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      request_hit[slot] <= request_slot_next == 4'(slot);
      response_hit[slot] <= response_slot_next == 4'(slot);
    end
  end

  // Decode RUN writes
  assign check_start = control_write & control_run & (state == STOPPED);
  assign stop = control_write & !control_run;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      STOPPED: begin
        if (check_start) begin
          state_next = CHECKING;
        end
      end
      CHECKING: begin
        if (stop || check_conflict) begin
          state_next = STOPPED;
        end else if (check_passed && st_slot == 4'd0) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (stop) begin
          state_next = STOPPED;
        end
      end
      default: begin
        state_next = STOPPED;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STOPPED;
    end else begin
      state <= state_next;
    end
  end

  assign checking = state == CHECKING;
  assign checking_next = rst_n && state_next == CHECKING;
  assign running = state == RUNNING;
  assign run_next = state_next == RUNNING;

  // Show RUNNING from the cycle of the first accepted request. The state enters
  // running one cycle earlier, when the first stage enables are driven.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_before <= 1'b0;
    end else begin
      running_before <= running;
    end
  end

  assign status_running = running & running_before;
  assign status_checking = checking | (running & !running_before);

  // Record a refused start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict <= 1'b0;
      conflict_slot <= '0;
      conflict_rule <= '0;
    end else if (checking && check_conflict && !stop) begin
      conflict <= 1'b1;
      conflict_slot <= check_conflict_slot;
      conflict_rule <= check_conflict_rule;
    end else if (conflict_clear) begin
      conflict <= 1'b0;
    end
  end

  // Time the drain. The count is loaded with RESPONSE_LAG + 7 at the stop write,
  // so DRAINED is set RESPONSE_LAG + 8 cycles after the last accepted cycle,
  // which is the cycle after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else if (running && stop) begin
      drained <= 1'b0;
    end else if (drain_count == '0) begin
      drained <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (running && stop) begin
      drain_count <= 6'(response_lag) + 6'd7;
    end else if (!drained) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign table_lock = !drained || state != STOPPED;

endmodule
