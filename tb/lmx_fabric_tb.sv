// Fabric testbench

`timescale 1ns/1ps

module lmx_fabric_tb;

  import lmx_pkg::*;
  import lmx_bench_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  real period_ns = 0.941;

  // Stage side
  logic [STAGE_COUNT-1:0] st_req_valid;
  logic [64*STAGE_COUNT-1:0] st_req_data;
  logic [8*STAGE_COUNT-1:0] st_req_parity;
  logic [STAGE_COUNT-1:0] st_rsp_valid;
  logic [128*STAGE_COUNT-1:0] st_rsp_data;
  logic [16*STAGE_COUNT-1:0] st_rsp_parity;
  logic [3:0] st_slot;

  // Memory side
  logic [MEMORY_COUNT-1:0] mem_req_valid;
  logic [64*MEMORY_COUNT-1:0] mem_req_data;
  logic [8*MEMORY_COUNT-1:0] mem_req_parity;
  logic [MEMORY_COUNT-1:0] mem_rsp_valid;
  logic [128*MEMORY_COUNT-1:0] mem_rsp_data;
  logic [16*MEMORY_COUNT-1:0] mem_rsp_parity;

  // Ring and test
  logic [15:0] ring_in_data;
  logic ring_in_frame;
  logic [15:0] ring_out_data;
  logic ring_out_frame;
  logic scan_enable = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  // Bench status
  logic core_in_reset;
  logic settling;

  // Register model
  logic [15:0] schedule_shadow [SLOT_COUNT][STAGE_COUNT];
  logic schedule_known [SLOT_COUNT][STAGE_COUNT];
  logic [1:0] delay_shadow [MEMORY_COUNT];
  logic [4:0] lag_shadow = 5'd8;
  logic refused_flag = 1'b0;
  logic refused_unsure = 1'b0;
  logic conflict_flag = 1'b0;
  int conflict_slot = 0;
  int conflict_rule = 0;

  string test_name = "random";
  int seed = 1;

  // Addresses outside the map, and hop counts of other nodes
  logic [15:0] unmapped_addresses [6] = '{16'h0004, 16'h0120, 16'h0210, 16'h0250, 16'h1100, 16'h8003};
  logic [3:0] other_hops [3] = '{4'd1, 4'd2, 4'd15};

  initial begin
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        schedule_shadow[s][i] = '0;
        schedule_known[s][i] = 1'b0;
      end
    end
    for (int j = 0; j < memory_total; j++) begin
      delay_shadow[j] = '0;
    end
  end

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

  lmx_stage_model u_stages (
    .clk(clk),
    .st_slot(st_slot),
    .schedule(schedule_shadow),
    .settling(settling),
    .st_req_valid(st_req_valid),
    .st_req_data(st_req_data),
    .st_req_parity(st_req_parity)
  );

  lmx_memory_pool u_memories (
    .clk(clk),
    .cycle(cycle),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_parity(mem_req_parity),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_parity(mem_rsp_parity)
  );

  lmx_ring_host u_host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cycle(cycle),
    .core_in_reset(core_in_reset),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  lmx_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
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
    .schedule(schedule_shadow),
    .port_delay(delay_shadow),
    .response_lag(lag_shadow),
    .core_in_reset(core_in_reset),
    .settling(settling)
  );

  // Core clock. A run can set +core_period_ns to test another ratio to the ring clock.
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Ring clock, 4.0 ns, started at an unrelated phase
  initial begin
    #1.37;
    forever begin
      #2.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Register map

  function automatic int counter_index(logic [15:0] address);
    if (address >= STAGE_PARITY_BASE && address < STAGE_PARITY_BASE + STAGE_COUNT) begin
      return int'(address - STAGE_PARITY_BASE);
    end
    if (address >= MEMORY_PARITY_BASE && address < MEMORY_PARITY_BASE + MEMORY_COUNT) begin
      return MEMORY_COUNTER_FIRST + int'(address - MEMORY_PARITY_BASE);
    end
    if (address >= UNSCHEDULED_BASE && address < UNSCHEDULED_BASE + STAGE_COUNT) begin
      return UNSCHEDULED_COUNTER_FIRST + int'(address - UNSCHEDULED_BASE);
    end
    return -1;
  endfunction

  function automatic logic [15:0] counter_address(int index);
    if (index < MEMORY_COUNTER_FIRST) begin
      return STAGE_PARITY_BASE + 16'(index);
    end
    if (index < UNSCHEDULED_COUNTER_FIRST) begin
      return MEMORY_PARITY_BASE + 16'(index - MEMORY_COUNTER_FIRST);
    end
    return UNSCHEDULED_BASE + 16'(index - UNSCHEDULED_COUNTER_FIRST);
  endfunction

  function automatic logic is_delay(logic [15:0] address);
    return address >= PORT_DELAY_BASE && address < PORT_DELAY_BASE + MEMORY_COUNT;
  endfunction

  function automatic logic is_schedule(logic [15:0] address);
    return address >= SCHEDULE_BASE && address < SCHEDULE_BASE + SLOT_COUNT * STAGE_COUNT;
  endfunction

  function automatic string register_name(logic [15:0] address);
    int index;
    index = counter_index(address);
    if (address == CONTROL_ADDRESS) return "CONTROL";
    if (address == STATUS_ADDRESS) return "STATUS";
    if (address == RESPONSE_LAG_ADDRESS) return "RESPONSE_LAG";
    if (address == INFO_ADDRESS) return "INFO";
    if (is_delay(address)) return $sformatf("PORT_DELAY[%0d]", address - PORT_DELAY_BASE);
    if (is_schedule(address)) begin
      return $sformatf("SCHEDULE[%0d][%0d]", (address - SCHEDULE_BASE) / 16, (address - SCHEDULE_BASE) % 16);
    end
    if (index >= UNSCHEDULED_COUNTER_FIRST) return $sformatf("UNSCHEDULED_REQUESTS[%0d]", index - UNSCHEDULED_COUNTER_FIRST);
    if (index >= MEMORY_COUNTER_FIRST) return $sformatf("MEMORY_PARITY_ERRORS[%0d]", index - MEMORY_COUNTER_FIRST);
    if (index >= 0) return $sformatf("STAGE_PARITY_ERRORS[%0d]", index);
    return $sformatf("unmapped %h", address);
  endfunction

  // Register model

  function automatic void model_core_reset();
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        schedule_shadow[s][i][15] = 1'b0;
      end
    end
    for (int j = 0; j < memory_total; j++) begin
      delay_shadow[j] = '0;
    end
    lag_shadow = 5'd8;
    refused_flag = 1'b0;
    refused_unsure = 1'b0;
    conflict_flag = 1'b0;
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [15:0] data, longint closed);
    int index;
    index = counter_index(address);
    if (address == STATUS_ADDRESS) begin
      if (data[CONFLICT_BIT]) begin
        conflict_flag = 1'b0;
      end
      if (data[WRITE_REFUSED_BIT]) begin
        refused_flag = 1'b0;
        refused_unsure = 1'b0;
      end
    end else if (address == RESPONSE_LAG_ADDRESS) begin
      lag_shadow = data[4:0];
    end else if (is_delay(address)) begin
      delay_shadow[address - PORT_DELAY_BASE] = data[1:0];
    end else if (is_schedule(address)) begin
      schedule_shadow[(address - SCHEDULE_BASE) / 16][(address - SCHEDULE_BASE) % 16] = stored_entry(data);
      schedule_known[(address - SCHEDULE_BASE) / 16][(address - SCHEDULE_BASE) % 16] = 1'b1;
    end else if (index >= 0) begin
      u_scoreboard.clear_counter(index, closed);
    end
  endfunction

  // Expected read value and the bits that can be judged
  function automatic void model_read(logic [15:0] address, access_result_t result,
                                     output logic [15:0] expected, output logic [15:0] mask);
    expected = '0;
    mask = '1;
    if (address == CONTROL_ADDRESS) begin
      expected[0] = (u_scoreboard.fabric_state == FABRIC_STARTING || u_scoreboard.fabric_state == FABRIC_RUNNING);
    end else if (address == STATUS_ADDRESS) begin
      int drained;
      if (u_scoreboard.fabric_state == FABRIC_RUNNING && result.opened_cycle > u_scoreboard.first_running) begin
        expected[RUNNING_BIT] = 1'b1;
        mask[DRAINED_BIT] = 1'b0;
      end else if (u_scoreboard.fabric_state == FABRIC_RUNNING && result.closed_cycle < u_scoreboard.first_running) begin
        expected[CHECKING_BIT] = 1'b1;
        expected[DRAINED_BIT] = 1'b1;
      end else if (u_scoreboard.fabric_state == FABRIC_STOPPED
                   && result.opened_cycle > u_scoreboard.last_running + 2) begin
        drained = u_scoreboard.drained_state(result.opened_cycle, result.closed_cycle);
        expected[DRAINED_BIT] = (drained == 1);
        mask[DRAINED_BIT] = (drained != 2);
      end else begin
        mask[RUNNING_BIT] = 1'b0;
        mask[CHECKING_BIT] = 1'b0;
        mask[DRAINED_BIT] = 1'b0;
      end
      expected[CONFLICT_BIT] = conflict_flag;
      expected[WRITE_REFUSED_BIT] = refused_flag;
      mask[WRITE_REFUSED_BIT] = !refused_unsure;
      if (conflict_flag) begin
        expected[11:8] = 4'(conflict_slot);
        expected[13:12] = 2'(conflict_rule);
      end else begin
        mask[13:8] = '0;
      end
    end else if (address == RESPONSE_LAG_ADDRESS) begin
      expected[4:0] = lag_shadow;
    end else if (address == INFO_ADDRESS) begin
      expected[3:0] = 4'(MIDDLE_COUNT);
    end else if (is_delay(address)) begin
      expected[1:0] = delay_shadow[address - PORT_DELAY_BASE];
    end else if (is_schedule(address)) begin
      int slot;
      int stage;
      slot = (address - SCHEDULE_BASE) / 16;
      stage = (address - SCHEDULE_BASE) % 16;
      expected = schedule_shadow[slot][stage];
      if (!schedule_known[slot][stage]) begin
        mask = 16'h8000;
      end
    end
  endfunction

  // Bench commands

  // Run register and ring steps one at a time in the command process below, because Verilator
  // expands a task at every call and the tests call these steps hundreds of times.
  typedef enum {
    COMMAND_CHECK,
    COMMAND_READ,
    COMMAND_WRITE,
    COMMAND_COUNTERS,
    COMMAND_SCHEDULE,
    COMMAND_TIMING,
    COMMAND_START,
    COMMAND_START_REFUSED,
    COMMAND_EARLY_START,
    COMMAND_STOP,
    COMMAND_DRAIN,
    COMMAND_ACCESS,
    COMMAND_FRAME,
    COMMAND_CUT
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    logic [15:0] address;
    logic [15:0] data;
    logic [2:0] ring_op;
    logic [3:0] hop;
    logic answered;
    logic [2:0] expected;
    int first;
    int count;
  } command_t;

  command_t command_queue [$];
  longint commands_issued = 0;
  longint commands_done = 0;
  event command_posted;
  event command_finished;
  logic [15:0] target_schedule [SLOT_COUNT][STAGE_COUNT];

  // Results of the last command
  logic [2:0] last_status = ANSWER_NONE;
  logic [15:0] last_data = '0;
  access_result_t last_result;
  frame_answer_t last_answer;
  logic [2:0] last_cut_status = ANSWER_NONE;

  function automatic command_t command(command_kind_t kind, logic [15:0] address, logic [15:0] data);
    command_t result;
    result.kind = kind;
    result.address = address;
    result.data = data;
    result.ring_op = OP_NOOP;
    result.hop = 4'd0;
    result.answered = 1'b0;
    result.expected = ANSWER_NONE;
    result.first = 0;
    result.count = 0;
    return result;
  endfunction

  task automatic issue(command_t step);
    longint ticket;
    command_queue.push_back(step);
    commands_issued++;
    ticket = commands_issued;
    -> command_posted;
    while (commands_done < ticket) begin
      @(command_finished);
    end
  endtask

  task automatic check_register(logic [15:0] address);
    issue(command(COMMAND_CHECK, address, '0));
  endtask

  task automatic read_register(logic [15:0] address);
    issue(command(COMMAND_READ, address, '0));
  endtask

  task automatic write_register(logic [15:0] address, logic [15:0] data);
    issue(command(COMMAND_WRITE, address, data));
  endtask

  task automatic write_expect(logic [15:0] address, logic [15:0] data, logic [2:0] expected);
    command_t step;
    step = command(COMMAND_WRITE, address, data);
    step.expected = expected;
    issue(step);
  endtask

  task automatic check_counters(int first, int count);
    command_t step;
    step = command(COMMAND_COUNTERS, '0, '0);
    step.first = first;
    step.count = count;
    issue(step);
  endtask

  task automatic program_schedule(input logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        target_schedule[s][i] = schedule[s][i];
      end
    end
    issue(command(COMMAND_SCHEDULE, '0, '0));
  endtask

  task automatic program_timing(int total, int fixed_delay);
    command_t step;
    step = command(COMMAND_TIMING, '0, '0);
    step.first = total;
    step.count = fixed_delay;
    issue(step);
  endtask

  task automatic start_fabric();
    issue(command(COMMAND_START, '0, '0));
  endtask

  task automatic start_refused(int slot, int rule);
    command_t step;
    step = command(COMMAND_START_REFUSED, '0, '0);
    step.first = slot;
    step.count = rule;
    issue(step);
  endtask

  task automatic start_before_drained();
    issue(command(COMMAND_EARLY_START, '0, '0));
  endtask

  task automatic stop_fabric();
    issue(command(COMMAND_STOP, '0, '0));
  endtask

  task automatic wait_drained();
    issue(command(COMMAND_DRAIN, '0, '0));
  endtask

  task automatic stop_and_drain();
    stop_fabric();
    wait_drained();
  endtask

  task automatic access(logic [2:0] op, logic [15:0] address, logic [15:0] data);
    command_t step;
    step = command(COMMAND_ACCESS, address, data);
    step.ring_op = op;
    issue(step);
  endtask

  task automatic send_frame(logic [3:0] hop, logic answered, logic [2:0] op, logic [15:0] address,
                            logic [15:0] data);
    command_t step;
    step = command(COMMAND_FRAME, address, data);
    step.hop = hop;
    step.answered = answered;
    step.ring_op = op;
    issue(step);
  endtask

  task automatic open_access(logic [2:0] op, logic [15:0] address, logic [15:0] data);
    send_frame(4'd0, 1'b0, op, address, data);
  endtask

  task automatic collect();
    send_frame(4'd0, 1'b0, OP_COLLECT, 16'($urandom()), 16'($urandom()));
  endtask

  task automatic send_cut(logic [2:0] op, logic [15:0] address, logic [15:0] data, int words);
    command_t step;
    step = command(COMMAND_CUT, address, data);
    step.ring_op = op;
    step.count = words;
    issue(step);
  endtask

  initial begin
    command_t step;
    forever begin
      while (command_queue.size() == 0) begin
        @(command_posted);
      end
      step = command_queue.pop_front();
      case (step.kind)
        COMMAND_CHECK: do_check_register(step.address);
        COMMAND_READ: do_read_register(step.address);
        COMMAND_WRITE: do_write_register(step.address, step.data, step.expected);
        COMMAND_COUNTERS: do_check_counters(step.first, step.count);
        COMMAND_SCHEDULE: do_program_schedule();
        COMMAND_TIMING: do_program_timing(step.first, step.count);
        COMMAND_START: do_start();
        COMMAND_START_REFUSED: do_start_refused(step.first, step.count);
        COMMAND_EARLY_START: do_start_before_drained();
        COMMAND_STOP: do_stop();
        COMMAND_DRAIN: do_drain();
        COMMAND_ACCESS: u_host.access(step.ring_op, step.address, step.data, last_result);
        COMMAND_FRAME: u_host.transact(step.hop, step.answered, step.ring_op, step.address, step.data, last_answer);
        COMMAND_CUT: u_host.send_cut(step.ring_op, step.address, step.data, step.count, last_cut_status, last_status);
        default: fail("bench: unknown command");
      endcase
      commands_done++;
      -> command_finished;
    end
  end

  // Command steps

  task automatic wait_settled();
    int waited;
    waited = 0;
    while (settling) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("bench: start or stop not resolved after 2000 cycles");
        break;
      end
    end
  endtask

  task automatic do_read_register(logic [15:0] address);
    u_host.access(OP_READ, address, 16'($urandom()), last_result);
    check(last_result.status == ANSWER_DONE,
          $sformatf("read of %s answered %s", register_name(address), answer_name(last_result.status)));
    last_data = last_result.data;
  endtask

  task automatic do_check_register(logic [15:0] address);
    logic [15:0] expected;
    logic [15:0] mask;
    int index;
    do_read_register(address);
    if (last_result.status != ANSWER_DONE) begin
      return;
    end
    wait_settled();
    index = counter_index(address);
    if (index >= 0) begin
      u_scoreboard.check_counter(index, last_data, last_result.opened_cycle, last_result.closed_cycle,
                                 register_name(address));
      return;
    end
    model_read(address, last_result, expected, mask);
    check((last_data & mask) == (expected & mask),
          $sformatf("%s reads %h, expected %h (bits %h)", register_name(address), last_data, expected, mask));
  endtask

  task automatic do_check_counters(int first, int count);
    for (int k = first; k < first + count; k++) begin
      do_check_register(counter_address(k));
    end
  endtask

  // Write a register and judge the answer against the model, the lock and the value
  task automatic do_write_register(logic [15:0] address, logic [15:0] data, logic [2:0] expected);
    access_result_t result;
    logic done_allowed;
    logic refused_allowed;
    int lock;

    u_host.access(OP_WRITE, address, data, result);
    last_status = result.status;
    wait_settled();
    lock = u_scoreboard.lock_state(result.opened_cycle, result.closed_cycle);

    done_allowed = 1'b1;
    refused_allowed = 1'b0;
    if (address == CONTROL_ADDRESS) begin
      if (data[0] && u_scoreboard.fabric_state == FABRIC_STOPPED) begin
        if (u_scoreboard.drained_state(result.opened_cycle, result.closed_cycle) != 0) begin
          fail("bench: a start written as a plain register write");
        end
        done_allowed = 1'b0;
        refused_allowed = 1'b1;
      end
    end else if (address == STATUS_ADDRESS || counter_index(address) >= 0) begin
      done_allowed = 1'b1;
    end else if (address == RESPONSE_LAG_ADDRESS
                 || (is_delay(address) && data[1:0] != 2'd3)
                 || (is_schedule(address) && !(data[15] && int'(data[2:0]) >= MIDDLE_COUNT))) begin
      done_allowed = (lock != 1);
      refused_allowed = (lock != 0);
    end else begin
      done_allowed = 1'b0;
      refused_allowed = 1'b1;
    end

    check((last_status == ANSWER_DONE && done_allowed) || (last_status == ANSWER_REFUSED && refused_allowed),
          $sformatf("write of %h to %s answered %s, expected %s%s%s", data, register_name(address),
                    answer_name(last_status), done_allowed ? "DONE" : "",
                    done_allowed && refused_allowed ? " or " : "", refused_allowed ? "REFUSED" : ""));
    if (expected != ANSWER_NONE) begin
      check(last_status == expected, $sformatf("write of %h to %s answered %s, expected %s", data,
                                               register_name(address), answer_name(last_status),
                                               answer_name(expected)));
    end
    if (last_status == ANSWER_DONE) begin
      apply_write(address, data, result.closed_cycle);
    end else if (last_status == ANSWER_REFUSED) begin
      refused_flag = 1'b1;
    end
  endtask

  // Write the entries that differ from the model
  task automatic do_program_schedule();
    int writes;
    writes = 0;
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        logic [15:0] target;
        target = target_schedule[s][i];
        if (entry_valid(target) || entry_valid(schedule_shadow[s][i])) begin
          if (!schedule_known[s][i] || stored_entry(target) != schedule_shadow[s][i]) begin
            do_write_register(SCHEDULE_BASE + 16'(16 * s + i), target, ANSWER_DONE);
            writes++;
          end
        end
      end
    end
    progress($sformatf("schedule programmed with %0d writes", writes));
  endtask

  // Set L(j) + PORT_DELAY[j] to total on every memory, and RESPONSE_LAG to match
  task automatic do_program_timing(int total, int fixed_delay);
    for (int j = 0; j < memory_total; j++) begin
      int delay;
      int largest;
      largest = (total - 1 < 2) ? total - 1 : 2;
      delay = (fixed_delay >= 0) ? fixed_delay : int'($urandom_range(largest, 0));
      u_memories.set_latency(j, total - delay);
      if (delay_shadow[j] != 2'(delay)) begin
        do_write_register(PORT_DELAY_BASE + 16'(j), 16'(delay), ANSWER_DONE);
      end
    end
    if (lag_shadow != 5'(7 + total)) begin
      do_write_register(RESPONSE_LAG_ADDRESS, 16'(7 + total), ANSWER_DONE);
    end
    progress($sformatf("memory latency plus delay %0d, RESPONSE_LAG %0d", total, lag_shadow));
  endtask

  task automatic do_start();
    int slot;
    int rule;
    find_conflict(schedule_shadow, slot, rule);
    if (slot >= 0) begin
      fail($sformatf("bench: starting a schedule that breaks rule %0d in slot %0d", rule, slot));
    end
    progress("start");
    u_scoreboard.expect_start(cycle);
    u_host.access(OP_WRITE, CONTROL_ADDRESS, 16'($urandom()) | 16'h0001, last_result);
    check(last_result.status == ANSWER_DONE, $sformatf("start write answered %s", answer_name(last_result.status)));
    if (last_result.status != ANSWER_DONE) begin
      u_scoreboard.cancel_start();
      return;
    end
    u_scoreboard.start_bounds(last_result.opened_cycle, last_result.closed_cycle);
  endtask

  // A start that the check must refuse
  task automatic do_start_refused(int slot, int rule);
    progress($sformatf("start with a rule %0d conflict in slot %0d", rule, slot));
    u_host.access(OP_WRITE, CONTROL_ADDRESS, 16'h0001, last_result);
    check(last_result.status == ANSWER_DONE, $sformatf("start write answered %s", answer_name(last_result.status)));
    repeat (100) @(posedge clk);
    conflict_flag = 1'b1;
    conflict_slot = slot;
    conflict_rule = rule;
    refused_unsure = 1'b1;
    do_check_register(STATUS_ADDRESS);
    do_check_register(CONTROL_ADDRESS);
  endtask

  // A start written while DRAINED may still be clear
  task automatic do_start_before_drained();
    int drained;
    wait_settled();
    u_scoreboard.expect_start(cycle);
    u_host.access(OP_WRITE, CONTROL_ADDRESS, 16'h0001, last_result);
    drained = u_scoreboard.drained_state(last_result.opened_cycle, last_result.closed_cycle);
    progress($sformatf("start before DRAINED answered %s", answer_name(last_result.status)));
    check((last_result.status == ANSWER_REFUSED && drained != 1) || (last_result.status == ANSWER_DONE && drained != 0),
          $sformatf("start in the drain window answered %s", answer_name(last_result.status)));
    if (last_result.status == ANSWER_DONE) begin
      u_scoreboard.start_bounds(last_result.opened_cycle, last_result.closed_cycle);
    end else begin
      u_scoreboard.cancel_start();
      refused_flag = 1'b1;
    end
  endtask

  task automatic do_stop();
    progress("stop");
    u_scoreboard.expect_stop(cycle);
    u_host.access(OP_WRITE, CONTROL_ADDRESS, 16'($urandom()) & 16'hFFFE, last_result);
    check(last_result.status == ANSWER_DONE, $sformatf("stop write answered %s", answer_name(last_result.status)));
    u_scoreboard.stop_bounds(last_result.opened_cycle, last_result.closed_cycle);
  endtask

  task automatic do_drain();
    wait_settled();
    while (cycle < u_scoreboard.drained_latest + 2) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (u_scoreboard.fabric_state != FABRIC_RUNNING && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    check(u_scoreboard.fabric_state == FABRIC_RUNNING, "fabric not running 500 cycles after the start");
  endtask

  // Schedules

  function automatic void shuffle(int count, output int order [8]);
    for (int k = 0; k < 8; k++) begin
      order[k] = k;
    end
    for (int k = count - 1; k > 0; k--) begin
      int other;
      int swap;
      other = int'($urandom_range(k, 0));
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
  endfunction

  // Relabel the rotation slot by slot, which keeps every routing rule
  function automatic void make_random_schedule(output logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT],
                                               input int valid_percent);
    for (int s = 0; s < slot_total; s++) begin
      int group_order [8];
      int position_order [8];
      int egress_order [8];
      int offset_order [8];
      int middle_order [8];
      shuffle(STAGE_GROUP_COUNT, group_order);
      shuffle(MEMORY_GROUP_COUNT, egress_order);
      shuffle(4, offset_order);
      shuffle(MIDDLE_COUNT, middle_order);
      for (int g = 0; g < stage_total / 4; g++) begin
        shuffle(4, position_order);
        for (int p = 0; p < stage_total / 4; p++) begin
          int stage;
          int egress;
          stage = 4 * group_order[g] + position_order[p];
          egress = (g + p + s) % MEMORY_GROUP_COUNT;
          schedule[s][stage] = make_entry(int'($urandom_range(99, 0)) < valid_percent,
                                          4 * egress_order[egress] + offset_order[p], middle_order[p]);
        end
      end
    end
  endfunction

  function automatic void rotation_schedule(output logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        schedule[s][i] = rotation_entry(s, i);
      end
    end
  endfunction

  function automatic void empty_schedule(output logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        schedule[s][i] = '0;
      end
    end
  endfunction

  task automatic load_schedule(string name, output logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT],
                               output logic found);
    logic [15:0] words [SLOT_COUNT*STAGE_COUNT];
    int handle;
    handle = $fopen(name, "r");
    found = (handle != 0);
    if (!found) begin
      return;
    end
    $fclose(handle);
    for (int w = 0; w < slot_total * stage_total; w++) begin
      words[w] = '0;
    end
    $readmemh(name, words);
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        schedule[s][i] = words[16*s + i];
      end
    end
  endtask

  function automatic logic uses_every_link(input logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    logic [4*MIDDLE_COUNT-1:0] ingress_links;
    logic [MEMORY_GROUP_COUNT*MIDDLE_COUNT-1:0] egress_links;
    ingress_links = '0;
    egress_links = '0;
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        if (entry_valid(schedule[s][i]) && entry_middle(schedule[s][i]) < MIDDLE_COUNT) begin
          ingress_links[4 * entry_middle(schedule[s][i]) + i / 4] = 1'b1;
          egress_links[MEMORY_GROUP_COUNT * entry_middle(schedule[s][i]) + entry_memory(schedule[s][i]) / 4] = 1'b1;
        end
      end
    end
    return &ingress_links && &egress_links;
  endfunction

  function automatic logic every_entry_valid(input logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        if (!entry_valid(schedule[s][i])) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic require_routable(input logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    int slot;
    int rule;
    find_conflict(schedule, slot, rule);
    check(slot < 0, $sformatf("test schedule breaks rule %0d in slot %0d", rule, slot));
  endtask

  // Traffic

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Drive rst_n, moved 1 ps off a clk edge, where the edge count after it is undefined
  task automatic set_core_reset(logic level);
    longint now_ps;
    longint edge_ps;
    longint period_ps;
    now_ps = longint'($realtime * 1000.0);
    edge_ps = longint'(u_scoreboard.edge_time * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    if (now_ps == edge_ps || now_ps == edge_ps + period_ps) begin
      #1ps;
    end
    rst_n = level;
  endtask

  task automatic quiet();
    u_stages.set_traffic(0, 0, 0);
    u_memories.set_noise(0, 0);
  endtask

  // Bring-up

  task automatic bring_up();
    repeat (3) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    progress("out of reset");
    check_register(STATUS_ADDRESS);
    check_register(INFO_ADDRESS);
  endtask

  // Tests

  task automatic test_random();
    logic [15:0] first [SLOT_COUNT][STAGE_COUNT];
    logic [15:0] other [SLOT_COUNT][STAGE_COUNT];
    logic [15:0] second [SLOT_COUNT][STAGE_COUNT];

    u_host.foreign_percent = 10;
    load_random_case(seed, first);
    load_random_case(seed + 2, other);

    // Take the odd slots of the second phase from another schedule. The rules apply to each slot
    // alone, so the mix is routable, and it costs half the writes of a whole second table.
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        second[s][i] = (s % 2 == 1) ? other[s][i] : first[s][i];
      end
    end
    require_routable(second);

    // Run each table in turn, writing only the entries that change
    for (int phase = 0; phase < 2; phase++) begin
      program_timing(int'($urandom_range(24, 3)), -1);
      if (phase == 0) begin
        program_schedule(first);
      end else begin
        program_schedule(second);
      end
      start_fabric();
      wait_running();
      progress("random traffic");
      u_stages.set_traffic(70, 5, 2);
      u_memories.set_noise(10, 2);
      if (phase == 0) begin
        run_cycles(1500);
      end else begin
        fork
          run_cycles(600);
          read_back_pairs();
        join
      end
      quiet();
      run_cycles(20);
      stop_and_drain();
      check_register(STATUS_ADDRESS);
    end
    check_counters(0, COUNTER_COUNT);
  endtask

  // Read a generator schedule, or make one in the bench when the file is missing
  task automatic load_random_case(int index, output logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    logic found;
    string name;
    name = $sformatf("tests/cases/schedule_random_%0d.hex", index % 4);
    load_schedule(name, schedule, found);
    if (found) begin
      progress($sformatf("schedule read from %s", name));
    end else begin
      make_random_schedule(schedule, 80);
      progress("schedule generated in the bench");
    end
    require_routable(schedule);
  endtask

  // Read two neighbouring entries in every slot. The pair moves by one stage from slot to slot,
  // so every stage is read in two slots.
  task automatic read_back_pairs();
    progress("schedule read-back");
    for (int s = 0; s < slot_total; s++) begin
      check_register(SCHEDULE_BASE + 16'(16 * s + (s + 7) % 16));
      check_register(SCHEDULE_BASE + 16'(16 * s + (s + 8) % 16));
    end
  endtask

  // Show how far the counters of each bank have counted
  function automatic void report_counter_spread();
    string bank_name [3];
    int first [4];
    bank_name = '{"stage parity", "memory parity", "unscheduled"};
    first = '{0, MEMORY_COUNTER_FIRST, UNSCHEDULED_COUNTER_FIRST, COUNTER_COUNT};
    for (int bank = 0; bank < 3; bank++) begin
      int zero;
      int low;
      int high;
      int full;
      zero = 0;
      low = 0;
      high = 0;
      full = 0;
      for (int k = first[bank]; k < first[bank + 1]; k++) begin
        logic [7:0] value;
        value = u_scoreboard.counter_value[k];
        if (value == 8'd0) begin
          zero++;
        end else if (value < 8'd32) begin
          low++;
        end else if (value < 8'd255) begin
          high++;
        end else begin
          full++;
        end
      end
      progress($sformatf("%s counters: %0d at 0, %0d from 1 to 31, %0d from 32 to 254, %0d at 255",
                         bank_name[bank], zero, low, high, full));
    end
  endfunction

  task automatic test_parity();
    logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT];
    int first_target [STAGE_COUNT];
    int second_target [STAGE_COUNT];

    // Stage 0 in every slot, every stage in slots 0 and 8
    empty_schedule(schedule);
    for (int s = 0; s < slot_total; s++) begin
      schedule[s][0] = rotation_entry(s, 0);
    end
    for (int i = 0; i < stage_total; i++) begin
      schedule[0][i] = rotation_entry(0, i);
      schedule[8][i] = rotation_entry(8, i);
    end
    program_schedule(schedule);

    // Saturate memories 0 to 15 with result errors while stopped
    progress("bad result parity while stopped");
    u_memories.error_ports = 32'h0000_FFFF;
    u_memories.set_noise(100, 100);
    run_cycles(300);

    // Take memories 16 to 31 to about 150, past every count bit but short of saturation
    u_memories.error_ports = 32'hFFFF_0000;
    u_memories.set_noise(100, 45);
    run_cycles(330);
    quiet();
    run_cycles(30);
    check_counters(MEMORY_COUNTER_FIRST, 2);
    check_counters(MEMORY_COUNTER_FIRST + 15, 3);
    check_counters(MEMORY_COUNTER_FIRST + 31, 1);
    check(u_scoreboard.counter_value[MEMORY_COUNTER_FIRST] == 8'd255, "bench: memory 0 counter did not reach 255");

    // Saturate stage 0 with request errors while running
    start_fabric();
    wait_running();
    progress("bad request parity while running");
    u_stages.error_stages = 16'h0001;
    u_stages.set_traffic(100, 0, 100);
    run_cycles(300);

    // Take stages 1 to 15 to about 135 parity errors and 155 unscheduled requests
    u_stages.error_stages = 16'hFFFE;
    u_stages.set_traffic(100, 15, 90);
    u_memories.error_ports = '1;
    u_memories.set_noise(5, 10);
    run_cycles(1200);
    quiet();
    run_cycles(20);
    stop_and_drain();

    // Read every counter of every bank while nothing counts, so that each read is exact
    progress("every counter after the parity traffic");
    check_counters(0, COUNTER_COUNT);
    check(u_scoreboard.counter_value[0] == 8'd255, "bench: stage 0 counter did not reach 255");
    report_counter_spread();

    // Clear counters by writes
    write_expect(STAGE_PARITY_BASE, 16'($urandom()), ANSWER_DONE);
    write_expect(MEMORY_PARITY_BASE + 16'd20, 16'($urandom()), ANSWER_DONE);
    check_register(STAGE_PARITY_BASE);
    check_register(MEMORY_PARITY_BASE + 16'd20);
    check_register(MEMORY_PARITY_BASE + 16'd3);

    // Clear every stage counter
    for (int i = 0; i < stage_total; i++) begin
      write_expect(STAGE_PARITY_BASE + 16'(i), 16'($urandom()), ANSWER_DONE);
    end

    // Count stage i to 127 - i, read, then on to 128 + i and read again. The two values of a stage
    // have no bit in common and together set all eight, so a stuck count bit of any stage shows.
    for (int i = 0; i < stage_total; i++) begin
      first_target[i] = 127 - i;
      second_target[i] = 128 + i;
    end
    start_fabric();
    wait_running();
    progress("stage parity counts 127 - i");
    u_stages.error_stages = '0;
    u_stages.set_traffic(100, 0, 100);
    count_stage_errors(first_target);
    check_counters(0, STAGE_COUNT);
    progress("stage parity counts 128 + i");
    count_stage_errors(second_target);
    check_counters(0, STAGE_COUNT);
    quiet();
    stop_and_drain();
  endtask

  // Send bad parity from each stage in its scheduled slots until its counter reaches the target.
  // The error mask is set between clock edges for the next launch, so the count is exact.
  task automatic count_stage_errors(int target [STAGE_COUNT]);
    int remaining [STAGE_COUNT];
    int busy;
    for (int i = 0; i < stage_total; i++) begin
      remaining[i] = target[i] - int'(u_scoreboard.counter_value[i]);
    end
    busy = 1;
    while (busy > 0) begin
      @(negedge clk);
      busy = 0;
      for (int i = 0; i < stage_total; i++) begin
        logic send;
        send = remaining[i] > 0 && entry_valid(schedule_shadow[u_stages.slot_register][i]);
        u_stages.error_stages[i] = send;
        if (send) begin
          remaining[i]--;
        end
        busy += remaining[i];
      end
    end
    @(negedge clk);
    u_stages.error_stages = '0;
    run_cycles(30);
    for (int i = 0; i < stage_total; i++) begin
      check(int'(u_scoreboard.counter_value[i]) == target[i],
            $sformatf("bench: stage %0d parity count at %0d, target %0d", i, u_scoreboard.counter_value[i],
                      target[i]));
    end
  endtask

  task automatic test_unscheduled();
    logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT];

    // Every stage in slot 0, the odd stages in slot 7
    empty_schedule(schedule);
    for (int i = 0; i < stage_total; i++) begin
      schedule[0][i] = rotation_entry(0, i);
      if (i % 2 == 1) begin
        schedule[7][i] = rotation_entry(7, i);
      end
    end
    program_schedule(schedule);

    progress("requests while stopped");
    u_stages.set_traffic(100, 60, 10);
    run_cycles(200);
    quiet();
    run_cycles(20);

    start_fabric();
    wait_running();
    progress("unscheduled requests while running");
    u_stages.set_traffic(60, 60, 0);
    run_cycles(250);
    quiet();
    run_cycles(20);
    stop_and_drain();

    progress("requests after the stop");
    u_stages.set_traffic(100, 100, 10);
    run_cycles(100);
    quiet();
    run_cycles(30);
    check_counters(UNSCHEDULED_COUNTER_FIRST, STAGE_COUNT);
    check_counters(0, STAGE_COUNT);

    write_expect(UNSCHEDULED_BASE + 16'd3, 16'($urandom()), ANSWER_DONE);
    check_register(UNSCHEDULED_BASE + 16'd3);
    check_register(UNSCHEDULED_BASE + 16'd4);
  endtask

  task automatic test_ring();
    logic [15:0] first_data;

    progress("reset values");
    check_register(CONTROL_ADDRESS);
    check_register(RESPONSE_LAG_ADDRESS);
    check_register(PORT_DELAY_BASE + 16'd31);
    check_register(UNSCHEDULED_BASE + 16'd15);

    progress("read after write, every register kind");
    write_expect(RESPONSE_LAG_ADDRESS, 16'hFFF7, ANSWER_DONE);
    check_register(RESPONSE_LAG_ADDRESS);
    write_expect(PORT_DELAY_BASE + 16'd5, 16'h0002, ANSWER_DONE);
    check_register(PORT_DELAY_BASE + 16'd5);
    write_expect(PORT_DELAY_BASE + 16'd5, 16'h0003, ANSWER_REFUSED);
    check_register(PORT_DELAY_BASE + 16'd5);
    write_expect(PORT_DELAY_BASE + 16'd5, 16'hFFFD, ANSWER_DONE);
    check_register(PORT_DELAY_BASE + 16'd5);
    write_expect(STAGE_PARITY_BASE + 16'd4, 16'($urandom()), ANSWER_DONE);
    check_register(STAGE_PARITY_BASE + 16'd4);
    write_expect(MEMORY_PARITY_BASE + 16'd31, 16'($urandom()), ANSWER_DONE);
    check_register(MEMORY_PARITY_BASE + 16'd31);
    write_expect(UNSCHEDULED_BASE + 16'd15, 16'($urandom()), ANSWER_DONE);
    check_register(UNSCHEDULED_BASE + 16'd15);
    write_expect(SCHEDULE_BASE + 16'h0037, 16'h9A02, ANSWER_DONE);
    check_register(SCHEDULE_BASE + 16'h0037);
    write_expect(CONTROL_ADDRESS, 16'hFFFE, ANSWER_DONE);
    check_register(CONTROL_ADDRESS);

    progress("out-of-range middle switch");
    for (int middle = MIDDLE_COUNT; middle < 8; middle++) begin
      write_expect(SCHEDULE_BASE + 16'h0037, make_entry(1'b1, 4, middle), ANSWER_REFUSED);
    end
    check_register(SCHEDULE_BASE + 16'h0037);
    write_expect(SCHEDULE_BASE + 16'h00FF, make_entry(1'b0, 17, 7) | 16'h60F8, ANSWER_DONE);
    check_register(SCHEDULE_BASE + 16'h00FF);

    progress("read-only and unmapped addresses");
    write_expect(INFO_ADDRESS, 16'h0005, ANSWER_REFUSED);
    check_register(INFO_ADDRESS);
    for (int k = 0; k < 6; k++) begin
      write_expect(unmapped_addresses[k], 16'($urandom()), ANSWER_REFUSED);
      check_register(unmapped_addresses[k]);
    end
    check_register(STATUS_ADDRESS);
    write_expect(STATUS_ADDRESS, 16'hFFE7, ANSWER_DONE);
    check_register(STATUS_ADDRESS);
    write_expect(STATUS_ADDRESS, 16'h0010, ANSWER_DONE);
    check_register(STATUS_ADDRESS);

    progress("back-to-back reads of two registers");
    write_expect(RESPONSE_LAG_ADDRESS, 16'h0013, ANSWER_DONE);
    write_expect(PORT_DELAY_BASE + 16'd9, 16'h0002, ANSWER_DONE);
    read_register(RESPONSE_LAG_ADDRESS);
    first_data = last_data;
    read_register(PORT_DELAY_BASE + 16'd9);
    check(first_data == 16'h0013 && last_data == 16'h0002,
          $sformatf("back-to-back reads returned %h and %h, expected 0013 and 0002", first_data, last_data));
    read_register(PORT_DELAY_BASE + 16'd9);
    first_data = last_data;
    read_register(RESPONSE_LAG_ADDRESS);
    check(first_data == 16'h0002 && last_data == 16'h0013,
          $sformatf("back-to-back reads returned %h and %h, expected 0002 and 0013", first_data, last_data));

    progress("accesses while one is open");
    open_access(OP_READ, RESPONSE_LAG_ADDRESS, 16'($urandom()));
    check(last_answer.status == ANSWER_ACCEPTED, $sformatf("read opened with %s", answer_name(last_answer.status)));
    open_access(OP_WRITE, RESPONSE_LAG_ADDRESS, 16'h0005);
    check(last_answer.status == ANSWER_BUSY,
          $sformatf("write during an open read answered %s", answer_name(last_answer.status)));
    open_access(OP_READ, INFO_ADDRESS, 16'($urandom()));
    check(last_answer.status == ANSWER_BUSY,
          $sformatf("read during an open read answered %s", answer_name(last_answer.status)));
    collect_until_final();
    check(last_answer.status == ANSWER_DONE && last_answer.data == 16'h0013,
          $sformatf("open read closed with %s and %h, expected DONE and 0013", answer_name(last_answer.status),
                    last_answer.data));
    check_register(RESPONSE_LAG_ADDRESS);

    progress("collect with nothing open, reserved operations, no-op");
    collect();
    check(last_answer.status == ANSWER_INVALID, $sformatf("idle collect answered %s", answer_name(last_answer.status)));
    for (int op = 4; op < 8; op++) begin
      send_frame(4'd0, 1'b0, 3'(op), RESPONSE_LAG_ADDRESS, 16'h0001);
      check(last_answer.status == ANSWER_INVALID, $sformatf("OP %0d answered %s", op, answer_name(last_answer.status)));
    end
    send_frame(4'd0, 1'b0, OP_NOOP, 16'($urandom()), 16'($urandom()));
    check(last_answer.status == ANSWER_DONE, $sformatf("no-op answered %s", answer_name(last_answer.status)));
    collect();
    check(last_answer.status == ANSWER_INVALID,
          $sformatf("collect after reserved OPs answered %s", answer_name(last_answer.status)));

    progress("cut frames");
    send_cut(OP_WRITE, RESPONSE_LAG_ADDRESS, 16'h0003, 2);
    check(last_cut_status == ANSWER_ACCEPTED && last_status == ANSWER_DONE,
          $sformatf("cut write answered %s, the no-op after it %s", answer_name(last_cut_status),
                    answer_name(last_status)));
    send_cut(OP_READ, INFO_ADDRESS, 16'h0000, 1);
    check(last_cut_status == ANSWER_ACCEPTED && last_status == ANSWER_DONE,
          $sformatf("cut read answered %s, the no-op after it %s", answer_name(last_cut_status),
                    answer_name(last_status)));
    collect();
    check(last_answer.status == ANSWER_INVALID,
          $sformatf("collect after cut frames answered %s", answer_name(last_answer.status)));
    check_register(RESPONSE_LAG_ADDRESS);

    progress("frames for other nodes and answered frames");
    for (int k = 0; k < 3; k++) begin
      send_frame(other_hops[k], 1'b0, OP_WRITE, RESPONSE_LAG_ADDRESS, 16'h0009);
      check(last_answer.status == ANSWER_NONE,
            $sformatf("frame at hop %0d came back with %s", other_hops[k], answer_name(last_answer.status)));
    end
    send_frame(4'd0, 1'b1, OP_WRITE, RESPONSE_LAG_ADDRESS, 16'h0009);
    send_frame(4'd3, 1'b1, OP_READ, INFO_ADDRESS, 16'h0000);
    collect();
    check(last_answer.status == ANSWER_INVALID,
          $sformatf("collect after other nodes' frames answered %s", answer_name(last_answer.status)));
    check_register(RESPONSE_LAG_ADDRESS);

    progress("accesses between other nodes' frames");
    u_host.foreign_percent = 40;
    for (int j = 0; j < 6; j++) begin
      write_expect(PORT_DELAY_BASE + 16'(j), 16'($urandom_range(2, 0)), ANSWER_DONE);
      check_register(PORT_DELAY_BASE + 16'(j));
    end
    u_host.foreign_percent = 0;
    check_register(STATUS_ADDRESS);
  endtask

  task automatic collect_until_final();
    int tries;
    tries = 0;
    do begin
      collect();
      tries++;
    end while (last_answer.status == ANSWER_PENDING && tries < 50);
  endtask

  task automatic test_start_stop();
    logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT];
    logic [15:0] changed;
    int memory;

    // Stages 0, 5, 10 and 15 in every slot, at the largest RESPONSE_LAG
    empty_schedule(schedule);
    for (int s = 0; s < slot_total; s++) begin
      for (int i = 0; i < stage_total; i += 5) begin
        schedule[s][i] = rotation_entry(s, i);
      end
    end
    program_timing(24, 0);
    program_schedule(schedule);

    // Read STATUS and write RUN again while the start check may still run
    start_fabric();
    u_stages.set_traffic(100, 0, 0);
    check_register(STATUS_ADDRESS);
    write_expect(CONTROL_ADDRESS, 16'h0001, ANSWER_DONE);
    check_register(CONTROL_ADDRESS);
    wait_running();
    run_cycles(200);

    progress("locked writes while running");
    write_expect(SCHEDULE_BASE + 16'h0005, make_entry(1'b1, 2, 1), ANSWER_REFUSED);
    write_expect(PORT_DELAY_BASE + 16'd2, 16'h0001, ANSWER_REFUSED);
    write_expect(RESPONSE_LAG_ADDRESS, 16'h0009, ANSWER_REFUSED);
    check_register(STATUS_ADDRESS);
    write_expect(STATUS_ADDRESS, 16'h0010, ANSWER_DONE);
    write_expect(CONTROL_ADDRESS, 16'h0001, ANSWER_DONE);
    check_register(STATUS_ADDRESS);
    check_register(SCHEDULE_BASE + 16'h0005);
    check_register(RESPONSE_LAG_ADDRESS);

    progress("stop and DRAINED");
    stop_fabric();
    for (int k = 0; k < 3; k++) begin
      check_register(STATUS_ADDRESS);
    end
    wait_drained();
    check_register(STATUS_ADDRESS);
    check_register(CONTROL_ADDRESS);

    // Write the table and a delay in the frames right after a stop
    start_fabric();
    wait_running();
    run_cycles(100);
    progress("writes in the frames after a stop");
    stop_fabric();
    changed = schedule_shadow[3][5];
    changed[15] = 1'b0;
    write_register(SCHEDULE_BASE + 16'h0035, changed);
    progress($sformatf("table write after the stop answered %s", answer_name(last_status)));
    memory = entry_memory(schedule[4][10]);
    write_register(PORT_DELAY_BASE + 16'(memory), 16'((delay_shadow[memory] + 2'd1) % 3));
    progress($sformatf("delay write after the stop answered %s", answer_name(last_status)));
    wait_drained();
    check_register(STATUS_ADDRESS);
    check_register(SCHEDULE_BASE + 16'h0035);
    check_register(PORT_DELAY_BASE + 16'(memory));
    write_expect(STATUS_ADDRESS, 16'h0010, ANSWER_DONE);
    program_timing(24, 0);
    program_schedule(schedule);

    // A start before DRAINED is set must be refused
    start_fabric();
    wait_running();
    run_cycles(60);
    stop_fabric();
    start_before_drained();
    if (last_result.status == ANSWER_DONE) begin
      wait_running();
      run_cycles(50);
      stop_and_drain();
    end else begin
      wait_drained();
    end
    check_register(STATUS_ADDRESS);
    write_expect(STATUS_ADDRESS, 16'h0010, ANSWER_DONE);

    progress("stop during the start check");
    start_fabric();
    stop_fabric();
    wait_drained();
    run_cycles(60);
    check_register(STATUS_ADDRESS);
    check_register(CONTROL_ADDRESS);

    progress("restart");
    start_fabric();
    wait_running();
    run_cycles(200);
    stop_and_drain();
    check_register(STATUS_ADDRESS);
  endtask

  task automatic test_conflict();
    logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT];
    logic [15:0] routable [SLOT_COUNT][STAGE_COUNT];

    u_stages.set_traffic(100, 50, 0);

    // One memory twice breaks rule 1
    empty_schedule(schedule);
    schedule[5][0] = make_entry(1'b1, 7, 0);
    schedule[5][4] = make_entry(1'b1, 7, 1);
    conflict_case(schedule, 5, 1);

    // One ingress group on one middle switch breaks rule 2
    empty_schedule(schedule);
    schedule[9][1] = make_entry(1'b1, 3, 2);
    schedule[9][2] = make_entry(1'b1, 9, 2);
    conflict_case(schedule, 9, 2);

    // One middle-to-egress link twice breaks rule 3
    empty_schedule(schedule);
    schedule[12][3] = make_entry(1'b1, 8, 1);
    schedule[12][8] = make_entry(1'b1, 10, 1);
    conflict_case(schedule, 12, 3);

    // Rules 1 and 3 in one slot give rule 1
    empty_schedule(schedule);
    schedule[15][0] = make_entry(1'b1, 30, 3);
    schedule[15][4] = make_entry(1'b1, 30, 3);
    conflict_case(schedule, 15, 1);

    // The lowest slot wins, and rules 2 and 3 there give rule 2
    empty_schedule(schedule);
    schedule[2][5] = make_entry(1'b1, 20, 3);
    schedule[2][6] = make_entry(1'b1, 21, 3);
    schedule[2][9] = make_entry(1'b1, 4, 0);
    schedule[2][13] = make_entry(1'b1, 12, 1);
    schedule[14][0] = make_entry(1'b1, 11, 0);
    schedule[14][7] = make_entry(1'b1, 11, 1);
    conflict_case(schedule, 2, 2);

    // Take the first four slots of another generator schedule
    progress("routable schedule after the conflicts");
    load_random_case(seed + 3, routable);
    empty_schedule(schedule);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < stage_total; i++) begin
        schedule[s][i] = routable[s][i];
      end
    end
    program_schedule(schedule);
    start_fabric();
    wait_running();
    u_stages.set_traffic(80, 20, 0);
    run_cycles(200);
    write_expect(CONTROL_ADDRESS, 16'h0001, ANSWER_DONE);
    run_cycles(50);
    write_expect(SCHEDULE_BASE + 16'h0021, make_entry(1'b1, 1, MIDDLE_COUNT), ANSWER_REFUSED);
    quiet();
    stop_and_drain();
    check_register(STATUS_ADDRESS);
    check_register(SCHEDULE_BASE + 16'h0021);
    check_counters(UNSCHEDULED_COUNTER_FIRST, STAGE_COUNT);

    progress("out-of-range middle switch while stopped");
    for (int middle = MIDDLE_COUNT; middle < 8; middle++) begin
      write_expect(SCHEDULE_BASE + 16'h0021, make_entry(1'b1, 6, middle), ANSWER_REFUSED);
    end
    check_register(SCHEDULE_BASE + 16'h0021);
    check_register(STATUS_ADDRESS);
  endtask

  // Program a table with a conflict, expect the start to be refused, and clear the table again
  task automatic conflict_case(input logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT], int slot, int rule);
    logic [15:0] empty [SLOT_COUNT][STAGE_COUNT];
    int found_slot;
    int found_rule;

    find_conflict(schedule, found_slot, found_rule);
    check(found_slot == slot && found_rule == rule,
          $sformatf("bench: conflict case gives slot %0d rule %0d", found_slot, found_rule));
    program_schedule(schedule);
    start_refused(slot, rule);
    write_expect(STATUS_ADDRESS, 16'h0018, ANSWER_DONE);
    check_register(STATUS_ADDRESS);
    empty_schedule(empty);
    program_schedule(empty);
  endtask

  task automatic test_reset();
    logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT];

    // Every stage in slot 0, and one stage of each group in slot 9
    empty_schedule(schedule);
    for (int i = 0; i < stage_total; i++) begin
      schedule[0][i] = rotation_entry(0, i);
      if (i % 5 == 0) begin
        schedule[9][i] = rotation_entry(9, i);
      end
    end

    for (int round = 0; round < 2; round++) begin
      program_timing(int'($urandom_range(6, 2)), 0);
      program_schedule(schedule);
      start_fabric();
      wait_running();
      u_stages.set_traffic(80, 10, 0);

      // Load the memory 20 counter before the ring reset
      u_memories.error_ports = 32'h0010_0000;
      u_memories.set_noise(50, 100);
      run_cycles(60);
      u_memories.set_noise(10, 0);
      run_cycles(30);

      ring_reset_in_traffic(round == 0, round == 1);
      core_reset_in_traffic(round == 0, schedule);
    end
    short_core_resets();
  endtask

  // Core resets shorter than a ring cycle around an executed write. The ring
  // has raised its request before each pulse, so the core must not execute
  // the write again after the reset, and the register must read back 0.
  task automatic short_core_resets();
    int tries;

    quiet();
    for (int offset = 0; offset < 8; offset++) begin
      progress($sformatf("1.5 ns core reset %0d ns after a PORT_DELAY[5] write opens", 6 + 2 * offset));
      open_access(OP_WRITE, PORT_DELAY_BASE + 16'd5, 16'h0002);
      check(last_answer.status == ANSWER_ACCEPTED,
            $sformatf("delay write opened with %s", answer_name(last_answer.status)));
      #(6.0 + 2.0 * offset);
      set_core_reset(1'b0);
      #1.5;
      set_core_reset(1'b1);
      model_core_reset();

      collect_until_final();
      check(last_answer.status == ANSWER_CORE_RESET || last_answer.status == ANSWER_DONE,
            $sformatf("write cut by a short core reset closed with %s", answer_name(last_answer.status)));
      tries = 0;
      do begin
        access(OP_READ, PORT_DELAY_BASE + 16'd5, 16'($urandom()));
        tries++;
      end while (last_result.status == ANSWER_CORE_RESET && tries < 4);
      check(last_result.status == ANSWER_DONE && last_result.data == 16'h0000,
            $sformatf("PORT_DELAY[5] after a short core reset: %s %h, expected DONE 0000 (a replayed write)",
                      answer_name(last_result.status), last_result.data));
    end

    // Repeat with a table write, pulsing the reset while its frame is still
    // on the ring, so that the pulse falls before the access opens, before
    // its request reaches the core, or around the cycles in which the write
    // executes and lands. The reset clears VALID whether or not the write ran,
    // and MEMORY and MIDDLE keep their old value or take the written one.
    for (int offset = 0; offset < 20; offset++) begin
      logic [15:0] old_entry;
      logic [15:0] new_entry;
      longint reset_cycle;
      longint reset_lead;
      logic request_raised;
      logic ran_after;
      string outcome;

      old_entry = schedule_shadow[9][5] & 16'h7FFF;
      new_entry = make_entry(1'b1, entry_memory(old_entry) ^ 17, (entry_middle(old_entry) + 1) % MIDDLE_COUNT);
      progress($sformatf("1.5 ns core reset %0.2f ns after a SCHEDULE[9][5] write is sent", 15.0 + 0.75 * offset));
      fork
        open_access(OP_WRITE, SCHEDULE_BASE + 16'h0095, new_entry);
        begin
          #(15.0 + 0.75 * offset);
          reset_cycle = cycle;
          set_core_reset(1'b0);
          #1.5;
          set_core_reset(1'b1);
        end
      join
      model_core_reset();
      check(last_answer.status == ANSWER_ACCEPTED,
            $sformatf("table write opened with %s", answer_name(last_answer.status)));

      // Allow one ring cycle after word 2 for the node to raise its request.
      // A reset that ends before the request reaches the core leaves the
      // access to run after it, with VALID set.
      reset_lead = reset_cycle - last_answer.word2_cycle;
      request_raised = reset_lead >= 5;

      collect_until_final();
      check(last_answer.status == ANSWER_CORE_RESET || last_answer.status == ANSWER_DONE,
            $sformatf("table write cut by a short core reset closed with %s", answer_name(last_answer.status)));
      tries = 0;
      do begin
        access(OP_READ, SCHEDULE_BASE + 16'h0095, 16'($urandom()));
        tries++;
      end while (last_result.status == ANSWER_CORE_RESET && tries < 4);

      // Judge the entry
      new_entry = stored_entry(new_entry);
      ran_after = last_result.data == new_entry;
      if (ran_after) begin
        outcome = "written after the reset";
      end else if (last_result.data == (new_entry & 16'h7FFF)) begin
        outcome = "written before the reset";
      end else begin
        outcome = "not written";
      end
      progress($sformatf("reset %0d cycles after word 2, table write closed %s, SCHEDULE[9][5] reads %h, %s",
                         reset_lead, answer_name(last_answer.status), last_result.data, outcome));
      check(last_result.status == ANSWER_DONE
            && (last_result.data == old_entry || last_result.data == (new_entry & 16'h7FFF) || ran_after),
            $sformatf("SCHEDULE[9][5] after a short core reset: %s %h, expected DONE %h, %h or %h",
                      answer_name(last_result.status), last_result.data, old_entry, new_entry & 16'h7FFF,
                      new_entry));
      check(!ran_after || (!request_raised && last_answer.status == ANSWER_DONE),
            $sformatf("table write ran after a core reset %0d cycles after its word 2 and closed %s (a replayed write)",
                      reset_lead, answer_name(last_answer.status)));
      check(last_answer.status != ANSWER_DONE || last_result.data[14:0] == new_entry[14:0],
            $sformatf("table write closed DONE but SCHEDULE[9][5] reads %h", last_result.data));
      schedule_shadow[9][5] = last_result.data;
      schedule_known[9][5] = 1'b1;
    end
  endtask

  task automatic make_parity(logic odd);
    if ((u_host.accesses_opened % 2 == 1) != odd) begin
      check_register(INFO_ADDRESS);
    end
  endtask

  task automatic ring_reset_in_traffic(logic odd, logic collect_first);
    logic [7:0] held_value;
    int index;
    int tries;

    index = MEMORY_COUNTER_FIRST + 20;
    make_parity(!odd);
    held_value = u_scoreboard.counter_value[index];
    progress($sformatf("ring reset after %0d accesses, a counter clear open", u_host.accesses_opened + 1));
    open_access(OP_WRITE, counter_address(index), 16'($urandom()));
    check(last_answer.status == ANSWER_ACCEPTED,
          $sformatf("counter clear opened with %s", answer_name(last_answer.status)));

    // Reset the ring while traffic runs
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);

    // Access in the first ring cycle after the reset ends
    if (collect_first) begin
      collect();
      check(last_answer.status == ANSWER_INVALID,
            $sformatf("collect after a ring reset answered %s", answer_name(last_answer.status)));
    end
    tries = 0;
    do begin
      access(OP_READ, RESPONSE_LAG_ADDRESS, 16'($urandom()));
      tries++;
    end while (last_result.status == ANSWER_BUSY && tries < 10);
    check(last_result.status == ANSWER_DONE && last_result.data == 16'(lag_shadow),
          $sformatf("read after a ring reset: %s %h, expected DONE %h", answer_name(last_result.status),
                    last_result.data, lag_shadow));

    // Check that the open clear ran once or not at all
    read_register(counter_address(index));
    check(last_data == 16'd0 || last_data == 16'(held_value),
          $sformatf("MEMORY_PARITY_ERRORS[20] reads %0d after the ring reset, expected 0 or %0d", last_data,
                    held_value));
    u_scoreboard.counter_set(index, last_result.closed_cycle, last_data[7:0]);

    // Check that no clear is replayed
    u_memories.error_ports = 32'h0010_0000;
    u_memories.set_noise(40, 100);
    run_cycles(50);
    u_memories.set_noise(10, 0);
    run_cycles(30);
    check_register(counter_address(index));
    check_register(STATUS_ADDRESS);
    check_register(CONTROL_ADDRESS);
    check_register(MEMORY_PARITY_BASE + 16'd19);
  endtask

  task automatic core_reset_in_traffic(logic odd, input logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT]);
    longint reset_cycle;
    int tries;

    make_parity(!odd);
    progress($sformatf("core reset after %0d accesses, a start write open", u_host.accesses_opened + 1));
    open_access(OP_WRITE, CONTROL_ADDRESS, 16'h0001);
    check(last_answer.status == ANSWER_ACCEPTED,
          $sformatf("start write opened with %s", answer_name(last_answer.status)));

    // Reset the core in mid-traffic
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    reset_cycle = cycle;
    model_core_reset();
    u_stages.set_traffic(100, 100, 0);

    // Close the cut access and expect CORE_RESET
    collect_until_final();
    check(last_answer.status == ANSWER_CORE_RESET || last_answer.status == ANSWER_DONE,
          $sformatf("access cut by a core reset closed with %s", answer_name(last_answer.status)));
    open_access(OP_READ, CONTROL_ADDRESS, 16'($urandom()));
    check(last_answer.status == ANSWER_CORE_RESET,
          $sformatf("read during a core reset answered %s", answer_name(last_answer.status)));
    collect();
    check(last_answer.status == ANSWER_INVALID,
          $sformatf("collect during a core reset answered %s", answer_name(last_answer.status)));
    while (cycle < reset_cycle + 80) begin
      @(posedge clk);
    end
    #0.3;
    rst_n = 1'b1;
    repeat (RESET_LAST_EDGE) @(posedge clk);

    // Access in the first cycle after the reset ends
    tries = 0;
    do begin
      access(OP_READ, CONTROL_ADDRESS, 16'($urandom()));
      tries++;
    end while (last_result.status == ANSWER_CORE_RESET && tries < 3);
    check(last_result.status == ANSWER_DONE && last_result.data == 16'h0000,
          $sformatf("read after a core reset: %s %h, expected DONE 0000", answer_name(last_result.status),
                    last_result.data));
    progress($sformatf("st_slot showed %0d in the first cycle out of reset", u_scoreboard.slot_after_reset));

    // Check that no start is replayed
    run_cycles(150);
    check_register(STATUS_ADDRESS);
    check_register(CONTROL_ADDRESS);
    check_register(RESPONSE_LAG_ADDRESS);
    check_register(PORT_DELAY_BASE + 16'd7);
    check_register(SCHEDULE_BASE + 16'h0000);
    check_register(SCHEDULE_BASE + 16'h009A);
    check_counters(UNSCHEDULED_COUNTER_FIRST, 2);
    check_counters(UNSCHEDULED_COUNTER_FIRST + 14, 2);
    check_register(STAGE_PARITY_BASE + 16'd1);
    check_register(MEMORY_PARITY_BASE + 16'd20);
    quiet();

    // Bring the fabric back
    program_timing(int'($urandom_range(6, 2)), 0);
    program_schedule(schedule);
    start_fabric();
    wait_running();
    u_stages.set_traffic(80, 10, 0);
    run_cycles(150);
    quiet();
    run_cycles(20);
    stop_and_drain();
    check_counters(UNSCHEDULED_COUNTER_FIRST + 4, 2);
  endtask

  // One result with a parity error on memory j, sampled in the last cycle of a core reset, the
  // first cycle out of it or the second, for reset lengths from 5 ps to seven cycles and rises at
  // several points between clk edges. Resets shorter than a cycle are below the minimum that
  // the interface asks for, so their counts are printed but not judged.
  task automatic test_reset_release();
    int period_ps;
    int lengths_ps [6];
    int phases_ps [5];
    int length_total;
    int phase_total;
    int case_number;

    period_ps = int'(period_ns * 1000.0);
    lengths_ps = '{5, 400, period_ps, period_ps * 8 / 5, 3 * period_ps, 7 * period_ps};
    phases_ps = '{3, period_ps * 3 / 10, period_ps / 2, period_ps * 7 / 10, period_ps - 3};
    length_total = 6;
    phase_total = 5;
    quiet();
    u_host.foreign_percent = 0;
    check_counters(MEMORY_COUNTER_FIRST, 2);

    case_number = 0;
    for (int length = 0; length < length_total; length++) begin
      for (int phase = 0; phase < phase_total; phase++) begin
        for (int target = 0; target < 3; target++) begin
          release_sample(lengths_ps[length], phases_ps[phase], target, (7 * case_number + 3) % 32);
          case_number++;
        end
      end
    end
    progress($sformatf("%0d results sampled around the end of a core reset", case_number));
  endtask

  task automatic release_sample(int length_ps, int phase_ps, int target, int memory);
    int period_ps;
    int lead_ps;
    int bad_bit;
    int index;
    int tries;
    longint rise_cycle;
    longint sample_cycle;
    logic [127:0] data;
    logic [7:0] expected;
    logic judged;
    string when;

    index = MEMORY_COUNTER_FIRST + memory;
    period_ps = int'(period_ns * 1000.0);
    case (target)
      0: when = "in the last cycle in reset";
      1: when = "in the first cycle out of reset";
      default: when = "in the second cycle out of reset";
    endcase
    expected = (target == 0) ? 8'd0 : 8'd1;
    judged = length_ps >= period_ps;

    // Place the rise phase_ps after a clk edge and the fall length_ps before the rise
    @(posedge clk);
    lead_ps = (length_ps / period_ps + 2) * period_ps + phase_ps - length_ps;
    if (lead_ps % period_ps == 0) begin
      fail($sformatf("bench: a %0d ps reset rising %0d ps after an edge falls on an edge", length_ps, phase_ps));
    end
    #(lead_ps * 1ps);
    rst_n = 1'b0;
    #(length_ps * 1ps);
    rst_n = 1'b1;
    rise_cycle = cycle;
    model_core_reset();

    // Present one result with one wrong parity bit, for one cycle. The cycle that ends on the
    // last reset edge after the rise is the last in reset.
    sample_cycle = rise_cycle + RESET_LAST_EDGE - 1 + target;
    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    bad_bit = int'($urandom_range(15, 0));
    u_memories.force_result(memory, sample_cycle, data, result_parity(data) ^ (16'h0001 << bad_bit));
    while (cycle <= sample_cycle + 16) begin
      @(posedge clk);
    end

    // Confirm the bench's own timing of the case
    check(u_scoreboard.reset_left_cycle == rise_cycle + RESET_LAST_EDGE,
          $sformatf("bench: core left reset in cycle %0d, expected %0d", u_scoreboard.reset_left_cycle,
                    rise_cycle + RESET_LAST_EDGE));
    check(u_scoreboard.result_valid_history[u_scoreboard.at(sample_cycle)] == (32'h1 << memory)
          && u_scoreboard.result_valid_history[u_scoreboard.at(sample_cycle - 1)] == '0
          && u_scoreboard.result_valid_history[u_scoreboard.at(sample_cycle + 1)] == '0,
          $sformatf("bench: memory %0d result not presented in cycle %0d alone", memory, sample_cycle));

    // Read the counter once the ring node sees the core out of reset
    tries = 0;
    do begin
      access(OP_READ, counter_address(index), 16'($urandom()));
      tries++;
    end while (last_result.status == ANSWER_CORE_RESET && tries < 6);
    progress($sformatf("%0d ps reset, rise %0d ps after an edge, memory %0d error %s: count %0d, %s %0d, st_slot %0d",
                       length_ps, phase_ps, memory, when, last_result.data,
                       judged ? "expected" : "not judged, edge count gives", expected,
                       u_scoreboard.slot_after_reset));
    if (!judged) begin
      return;
    end
    check(last_result.status == ANSWER_DONE && last_result.data == 16'(expected),
          $sformatf("MEMORY_PARITY_ERRORS[%0d] after a parity error %s (%0d ps reset, rise %0d ps after an edge): %s %0d, expected DONE %0d",
                    memory, when, length_ps, phase_ps, answer_name(last_result.status), last_result.data, expected));
    check(u_scoreboard.counter_value[index] == expected,
          $sformatf("bench: scoreboard counts %0d for memory %0d, expected %0d", u_scoreboard.counter_value[index],
                    memory, expected));
  endtask

  task automatic test_power_virus();
    logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT];
    logic found;
    longint first;

    load_schedule("tests/cases/schedule_virus.hex", schedule, found);
    if (found) begin
      progress("schedule read from tests/cases/schedule_virus.hex");
    end else begin
      rotation_schedule(schedule);
      progress("rotation schedule generated in the bench");
    end
    require_routable(schedule);
    check(every_entry_valid(schedule), "virus schedule leaves a stage idle in some slot");
    check(uses_every_link(schedule), "virus schedule leaves a middle-stage link unused");

    program_timing(3, 2);
    program_schedule(schedule);
    start_fabric();
    wait_running();

    // Measure the latencies with unique payloads
    progress("latency measurement");
    u_stages.set_traffic(100, 0, 0);
    u_scoreboard.measuring = 1'b1;
    run_cycles(200);
    u_scoreboard.measuring = 1'b0;

    // Drive every port in every cycle with complemented payloads
    @(posedge clk);
    #0.1;
    u_stages.set_virus(1'b1);
    u_memories.set_virus(1'b1);
    first = cycle + 1;
    u_scoreboard.begin_window(first + 7, 2000);
    $display("FIGURE virus_start_ns %0.3f", $realtime + period_ns);
    progress("power virus, 2000 cycles");
    run_cycles(2000);
    #0.1;
    u_stages.set_virus(1'b0);
    u_memories.set_virus(1'b0);
    $display("FIGURE virus_end_ns %0.3f", $realtime + period_ns);
    u_stages.set_traffic(100, 0, 0);
    run_cycles(60);

    $display("FIGURE lookups_per_cycle %0.2f", real'(u_scoreboard.window_results) / 2000.0);
    if (u_scoreboard.request_latency_max >= 0) begin
      $display("FIGURE request_latency_cycles %0d", u_scoreboard.request_latency_max);
    end
    if (u_scoreboard.result_latency_max >= 0) begin
      $display("FIGURE result_latency_cycles %0d", u_scoreboard.result_latency_max);
    end
    check(u_scoreboard.request_latency_min == 5 && u_scoreboard.request_latency_max == 5,
          $sformatf("request latency measured %0d to %0d cycles", u_scoreboard.request_latency_min,
                    u_scoreboard.request_latency_max));
    check(u_scoreboard.result_latency_min == 5 && u_scoreboard.result_latency_max == 5,
          $sformatf("result latency measured %0d to %0d cycles", u_scoreboard.result_latency_min,
                    u_scoreboard.result_latency_max));
    check(u_scoreboard.window_results == 16 * 2000,
          $sformatf("%0d results in the 2000-cycle window, expected 32000", u_scoreboard.window_results));
    stop_and_drain();
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    finish_bench();
  end

  // Run the test named by +test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    progress($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    bring_up();
    case (test_name)
      "random": test_random();
      "parity": test_parity();
      "unscheduled": test_unscheduled();
      "ring": test_ring();
      "start_stop": test_start_stop();
      "conflict": test_conflict();
      "reset": test_reset();
      "reset_release": test_reset_release();
      "power_virus": test_power_virus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    quiet();
    run_cycles(80);
    progress($sformatf("%0d requests sent, %0d with bad parity, %0d memory answers, %0d with bad parity",
                       u_stages.requests_sent, u_stages.errors_sent, u_memories.answers_sent,
                       u_memories.errors_sent));
    progress($sformatf("%0d requests and %0d results checked, %0d results not judged",
                       u_scoreboard.requests_delivered, u_scoreboard.results_delivered,
                       u_scoreboard.results_skipped));
    progress($sformatf("%0d ring accesses, %0d collects answered PENDING, %0d frames of other nodes",
                       u_host.accesses_opened, u_host.pending_answers, u_host.foreign_frames));
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
