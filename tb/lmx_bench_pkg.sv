// Testbench definitions

package lmx_bench_pkg;

  import lmx_pkg::*;

  // Register map
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam logic [15:0] RESPONSE_LAG_ADDRESS = 16'h0002;
  localparam logic [15:0] INFO_ADDRESS = 16'h0003;
  localparam logic [15:0] PORT_DELAY_BASE = 16'h0100;
  localparam logic [15:0] STAGE_PARITY_BASE = 16'h0200;
  localparam logic [15:0] MEMORY_PARITY_BASE = 16'h0220;
  localparam logic [15:0] UNSCHEDULED_BASE = 16'h0240;
  localparam logic [15:0] SCHEDULE_BASE = 16'h1000;

  // STATUS bits
  localparam int RUNNING_BIT = 0;
  localparam int CHECKING_BIT = 1;
  localparam int DRAINED_BIT = 2;
  localparam int CONFLICT_BIT = 3;
  localparam int WRITE_REFUSED_BIT = 4;

  // Ring operations
  localparam logic [2:0] OP_NOOP = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_COLLECT = 3'd3;

  // Ring answers
  localparam logic [2:0] ANSWER_NONE = 3'd0;
  localparam logic [2:0] ANSWER_ACCEPTED = 3'd1;
  localparam logic [2:0] ANSWER_BUSY = 3'd2;
  localparam logic [2:0] ANSWER_PENDING = 3'd3;
  localparam logic [2:0] ANSWER_DONE = 3'd4;
  localparam logic [2:0] ANSWER_REFUSED = 3'd5;
  localparam logic [2:0] ANSWER_CORE_RESET = 3'd6;
  localparam logic [2:0] ANSWER_INVALID = 3'd7;

  // Core reset edges, counted from the fall and from the rise of rst_n
  localparam int RESET_FIRST_EDGE = 2;
  localparam int RESET_LAST_EDGE = 3;

  // Counters in bench order: stage parity, memory parity, unscheduled
  localparam int COUNTER_COUNT = 2 * STAGE_COUNT + MEMORY_COUNT;
  localparam int MEMORY_COUNTER_FIRST = STAGE_COUNT;
  localparam int UNSCHEDULED_COUNTER_FIRST = STAGE_COUNT + MEMORY_COUNT;

  // Fabric state as the bench expects it, and the state of each request cycle
  typedef enum logic [1:0] {
    FABRIC_STOPPED,
    FABRIC_STARTING,
    FABRIC_RUNNING,
    FABRIC_STOPPING
  } fabric_state_t;

  typedef enum logic [1:0] {
    CYCLE_STOPPED,
    CYCLE_RUNNING,
    CYCLE_UNKNOWN,
    CYCLE_AMBIGUOUS
  } cycle_state_t;

  // Result of one register access over the ring
  typedef struct {
    logic [2:0] status;
    logic [15:0] data;
    longint opened_cycle;
    longint closed_cycle;
    int pending_count;
  } access_result_t;

  // One frame as it came back from the ring
  typedef struct {
    logic header_done;
    logic complete;
    logic lost;
    logic [2:0] status;
    logic [15:0] data;
    longint header_cycle;
    longint word2_cycle;
  } frame_answer_t;

  // Keep loop bounds in variables, because Verilator unrolls loops with constant bounds
  // and the unrolled bench does not fit in memory when it is compiled.
  int stage_total = STAGE_COUNT;
  int memory_total = MEMORY_COUNT;
  int slot_total = SLOT_COUNT;
  int counter_total = COUNTER_COUNT;

  // Check totals
  int error_count = 0;
  int check_count = 0;
  int error_limit = 20;
  logic finished = 1'b0;

  function automatic string answer_name(logic [2:0] code);
    case (code)
      ANSWER_NONE: return "NONE";
      ANSWER_ACCEPTED: return "ACCEPTED";
      ANSWER_BUSY: return "BUSY";
      ANSWER_PENDING: return "PENDING";
      ANSWER_DONE: return "DONE";
      ANSWER_REFUSED: return "REFUSED";
      ANSWER_CORE_RESET: return "CORE_RESET";
      default: return "INVALID";
    endcase
  endfunction

  // Print the verdict once and end the run
  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("checks %0d, errors %0d", check_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end
  endfunction

  function automatic void check(logic condition, string message);
    check_count++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Even parity, one bit for each byte
  function automatic logic [7:0] request_parity(logic [63:0] data);
    logic [7:0] parity;
    for (int b = 0; b < 8; b++) begin
      parity[b] = ^data[8*b +: 8];
    end
    return parity;
  endfunction

  function automatic logic [15:0] result_parity(logic [127:0] data);
    logic [15:0] parity;
    for (int b = 0; b < 16; b++) begin
      parity[b] = ^data[8*b +: 8];
    end
    return parity;
  endfunction

  // Schedule entry fields
  function automatic logic entry_valid(logic [15:0] entry);
    return entry[15];
  endfunction

  function automatic int entry_memory(logic [15:0] entry);
    return int'(entry[12:8]);
  endfunction

  function automatic int entry_middle(logic [15:0] entry);
    return int'(entry[2:0]);
  endfunction

  function automatic logic [15:0] make_entry(logic valid, int memory, int middle);
    logic [15:0] entry;
    entry = '0;
    entry[15] = valid;
    entry[12:8] = 5'(memory);
    entry[2:0] = 3'(middle);
    return entry;
  endfunction

  // Keep the bits that the table stores, as a read returns them
  function automatic logic [15:0] stored_entry(logic [15:0] value);
    logic [15:0] entry;
    entry = '0;
    entry[15] = value[15];
    entry[12:8] = value[12:8];
    entry[MIDDLE_BITS-1:0] = value[MIDDLE_BITS-1:0];
    return entry;
  endfunction

  // Lowest slot that breaks a routing rule, and the lowest rule it breaks
  function automatic void find_conflict(input logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT],
                                        output int slot, output int rule);
    slot = -1;
    rule = 0;
    for (int s = 0; s < slot_total; s++) begin
      int lowest;
      lowest = 4;
      for (int a = 0; a < stage_total; a++) begin
        for (int b = a + 1; b < stage_total; b++) begin
          logic [15:0] first;
          logic [15:0] second;
          first = schedule[s][a];
          second = schedule[s][b];
          if (entry_valid(first) && entry_valid(second)) begin
            if (entry_memory(first) == entry_memory(second)) begin
              lowest = (lowest > 1) ? 1 : lowest;
            end
            if (a / 4 == b / 4 && entry_middle(first) == entry_middle(second)) begin
              lowest = (lowest > 2) ? 2 : lowest;
            end
            if (entry_middle(first) == entry_middle(second)
                && entry_memory(first) / 4 == entry_memory(second) / 4) begin
              lowest = (lowest > 3) ? 3 : lowest;
            end
          end
        end
      end
      if (lowest < 4) begin
        slot = s;
        rule = lowest;
        return;
      end
    end
  endfunction

  // Rotation entry, routable and using every link over the slots
  function automatic logic [15:0] rotation_entry(int slot, int stage);
    int group;
    int middle;
    int egress;
    group = stage / 4;
    middle = stage % 4;
    egress = (group + middle + slot) % MEMORY_GROUP_COUNT;
    return make_entry(1'b1, 4 * egress + middle, middle);
  endfunction

endpackage
