// Fabric scoreboard

`timescale 1ns/1ps

module lmx_scoreboard
  import lmx_pkg::*;
  import lmx_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,
  input  logic [STAGE_COUNT-1:0] st_req_valid,
  input  logic [64*STAGE_COUNT-1:0] st_req_data,
  input  logic [8*STAGE_COUNT-1:0] st_req_parity,
  input  logic [STAGE_COUNT-1:0] st_rsp_valid,
  input  logic [128*STAGE_COUNT-1:0] st_rsp_data,
  input  logic [16*STAGE_COUNT-1:0] st_rsp_parity,
  input  logic [3:0] st_slot,
  input  logic [MEMORY_COUNT-1:0] mem_req_valid,
  input  logic [64*MEMORY_COUNT-1:0] mem_req_data,
  input  logic [8*MEMORY_COUNT-1:0] mem_req_parity,
  input  logic [MEMORY_COUNT-1:0] mem_rsp_valid,
  input  logic [128*MEMORY_COUNT-1:0] mem_rsp_data,
  input  logic [16*MEMORY_COUNT-1:0] mem_rsp_parity,
  input  logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT],
  input  logic [1:0] port_delay [MEMORY_COUNT],
  input  logic [4:0] response_lag,
  output logic core_in_reset,
  output logic settling
);

  localparam int DEPTH = 128;
  localparam int RESULT_CHECK_DELAY = 24;
  localparam int LOG_DEPTH = 64;
  localparam int REQUEST_LATENCY = 5;

  // Cycle history, indexed by cycle modulo DEPTH
  logic [STAGE_COUNT-1:0] request_valid_history [DEPTH];
  logic [64*STAGE_COUNT-1:0] request_data_history [DEPTH];
  logic [8*STAGE_COUNT-1:0] request_parity_history [DEPTH];
  logic [3:0] slot_output_history [DEPTH];
  logic [15:0] route_history [DEPTH][STAGE_COUNT];
  logic [1:0] delay_history [DEPTH][MEMORY_COUNT];
  logic [4:0] lag_history [DEPTH];
  logic [MEMORY_COUNT-1:0] result_valid_history [DEPTH];
  logic [128*MEMORY_COUNT-1:0] result_data_history [DEPTH];
  logic [16*MEMORY_COUNT-1:0] result_parity_history [DEPTH];
  logic [STAGE_COUNT-1:0] output_valid_history [DEPTH];
  logic [128*STAGE_COUNT-1:0] output_data_history [DEPTH];
  logic [16*STAGE_COUNT-1:0] output_parity_history [DEPTH];
  logic reset_history [DEPTH];
  cycle_state_t state_history [DEPTH];

  // Core reset tracking, one entry for each rst_n pulse that can still reset the core. The
  // power-up reset starts low without a fall, so it enters as a pulse already in effect.
  int pulse_fall_edges [$] = '{RESET_FIRST_EDGE};
  int pulse_rise_edges [$] = '{-1};
  logic reset_previous = 1'b1;
  realtime edge_time = -1.0;
  realtime reset_change_time = -1.0;
  logic judging = 1'b0;
  longint judging_from = 0;
  longint reset_left_cycle = 0;

  // Fabric state as the bench expects it
  fabric_state_t fabric_state = FABRIC_STOPPED;
  longint start_from = 0;
  longint start_latest = -1;
  longint stop_from = 0;
  longint stop_latest = -1;
  logic stop_requested = 1'b0;
  longint first_running = -1;
  longint last_running = -1;
  longint first_stopped = -1;
  longint drained_earliest = 0;
  longint drained_latest = 0;

  // Counters as the bench expects them
  logic [7:0] counter_value [COUNTER_COUNT];
  int counter_slack [COUNTER_COUNT];
  longint log_cycle [COUNTER_COUNT][LOG_DEPTH];
  logic [7:0] log_before [COUNTER_COUNT][LOG_DEPTH];
  logic [7:0] log_after [COUNTER_COUNT][LOG_DEPTH];
  int log_next [COUNTER_COUNT];
  int log_used [COUNTER_COUNT];

  // Last transfer on each output port
  logic [MEMORY_COUNT-1:0] request_out_seen = '0;
  logic [63:0] request_out_data [MEMORY_COUNT];
  logic [7:0] request_out_parity [MEMORY_COUNT];
  logic [STAGE_COUNT-1:0] result_out_seen = '0;
  logic [127:0] result_out_data [STAGE_COUNT];
  logic [15:0] result_out_parity [STAGE_COUNT];

  // Figures
  longint requests_delivered = 0;
  longint results_delivered = 0;
  longint results_skipped = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint window_results = 0;
  logic measuring = 1'b0;
  int request_latency_min = 1000;
  int request_latency_max = -1;
  int result_latency_min = 1000;
  int result_latency_max = -1;
  int slot_after_reset = -1;

  initial begin
    for (int d = 0; d < DEPTH; d++) begin
      reset_history[d] = 1'b1;
      state_history[d] = CYCLE_STOPPED;
      request_valid_history[d] = '0;
      result_valid_history[d] = '0;
      output_valid_history[d] = '0;
      slot_output_history[d] = '0;
      lag_history[d] = '0;
      for (int i = 0; i < stage_total; i++) begin
        route_history[d][i] = '0;
      end
      for (int j = 0; j < memory_total; j++) begin
        delay_history[d][j] = '0;
      end
    end
    for (int k = 0; k < counter_total; k++) begin
      counter_value[k] = '0;
      counter_slack[k] = 0;
      log_next[k] = 0;
      log_used[k] = 0;
    end
    for (int j = 0; j < memory_total; j++) begin
      request_out_data[j] = '0;
      request_out_parity[j] = '0;
    end
    for (int i = 0; i < stage_total; i++) begin
      result_out_data[i] = '0;
      result_out_parity[i] = '0;
    end
    core_in_reset = 1'b1;
    settling = 1'b0;
  end

  function automatic int at(longint c);
    return int'(c % DEPTH);
  endfunction

  function automatic logic reset_at(longint c);
    return reset_history[at(c)];
  endfunction

  function automatic logic reset_within(longint first, longint last);
    for (longint c = first; c <= last; c++) begin
      if (reset_history[at(c)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Valid outputs loaded at a reset edge are low in the cycle after it
  function automatic logic outputs_forced_low(longint c);
    return reset_at(c - 1);
  endfunction

  function automatic int slot_of(longint t);
    return int'(slot_output_history[at(t - 2)]);
  endfunction

  // Counter model

  function automatic void counter_set(int index, longint event_cycle, logic [7:0] value);
    int slot;
    slot = log_next[index];
    log_cycle[index][slot] = event_cycle;
    log_before[index][slot] = counter_value[index];
    log_after[index][slot] = value;
    log_next[index] = (slot + 1) % LOG_DEPTH;
    if (log_used[index] < LOG_DEPTH) begin
      log_used[index]++;
    end
    counter_value[index] = value;
  endfunction

  function automatic void count_event(int index, longint event_cycle);
    if (counter_value[index] != 8'd255) begin
      counter_set(index, event_cycle, counter_value[index] + 8'd1);
    end
  endfunction

  function automatic logic [7:0] counter_at(int index, longint c);
    logic [7:0] value;
    value = counter_value[index];
    for (int k = 1; k <= log_used[index]; k++) begin
      int slot;
      slot = (log_next[index] - k + LOG_DEPTH) % LOG_DEPTH;
      if (log_cycle[index][slot] <= c) begin
        return log_after[index][slot];
      end
      value = log_before[index][slot];
    end
    return value;
  endfunction

  function automatic void clear_counter(int index, longint c);
    counter_set(index, c, 8'd0);
    counter_slack[index] = 0;
  endfunction

  function automatic void clear_all_counters(longint c);
    for (int k = 0; k < counter_total; k++) begin
      clear_counter(k, c);
    end
  endfunction

  // Check a counter read that was opened and closed in the given cycles
  function automatic void check_counter(int index, logic [15:0] value, longint opened, longint closed,
                                        string name);
    logic [7:0] low;
    logic [7:0] high;
    low = counter_at(index, opened - 16);
    high = counter_at(index, closed);
    if (low > high) begin
      logic [7:0] swap;
      swap = low;
      low = high;
      high = swap;
    end
    check(value[15:8] == 8'd0 && value[7:0] >= low && int'(value[7:0]) <= int'(high) + counter_slack[index],
          $sformatf("%s reads %0d, expected %0d to %0d", name, value, low, int'(high) + counter_slack[index]));
  endfunction

  // Start and stop, as seen from the test

  function automatic void expect_start(longint issue_cycle);
    fabric_state = FABRIC_STARTING;
    start_from = issue_cycle + 20;
    start_latest = -1;
    stop_latest = -1;
    stop_requested = 1'b0;
    first_running = -1;
    last_running = -1;
    first_stopped = -1;
  endfunction

  function automatic void start_bounds(longint opened, longint closed);
    start_latest = closed;
    if (first_running >= 0) begin
      check(first_running >= opened + 20,
            $sformatf("first request accepted in cycle %0d, %0d cycles after the start write opened",
                      first_running, first_running - opened));
      check(first_running <= closed + 48,
            $sformatf("first request accepted in cycle %0d, more than 48 cycles after the start write",
                      first_running));
    end
  endfunction

  function automatic void cancel_start();
    if (fabric_state == FABRIC_STARTING) begin
      check(first_running < 0, "requests accepted after a start that was refused");
      fabric_state = FABRIC_STOPPED;
      for (longint c = start_from; c <= cycle; c++) begin
        if (state_history[at(c)] == CYCLE_UNKNOWN) begin
          state_history[at(c)] = CYCLE_STOPPED;
        end
      end
    end
  endfunction

  function automatic void expect_stop(longint issue_cycle);
    if (fabric_state == FABRIC_STARTING) begin
      stop_requested = 1'b1;
      stop_from = issue_cycle + 2;
      stop_latest = -1;
    end else if (fabric_state == FABRIC_RUNNING) begin
      fabric_state = FABRIC_STOPPING;
      stop_from = issue_cycle + 2;
      stop_latest = -1;
      for (longint c = stop_from; c <= cycle; c++) begin
        if (state_history[at(c)] == CYCLE_RUNNING) begin
          state_history[at(c)] = CYCLE_UNKNOWN;
        end
      end
    end
  endfunction

  function automatic void stop_bounds(longint opened, longint closed);
    stop_latest = closed;
    if (last_running > closed + 1) begin
      fail($sformatf("request accepted in cycle %0d, after the stop write closed in cycle %0d",
                     last_running, closed));
    end
    if (fabric_state == FABRIC_STOPPED && first_stopped >= 0 && first_stopped <= opened + 1) begin
      fail($sformatf("request refused in cycle %0d, before the stop write opened in cycle %0d",
                     first_stopped, opened));
    end
  endfunction

  // Lock seen by a write executed between the given cycles, 0 unlocked, 1 locked, 2 either
  function automatic int lock_state(longint opened, longint closed);
    case (fabric_state)
      FABRIC_STOPPED: begin
        if (opened >= drained_latest) begin
          return 0;
        end
        if (closed < drained_earliest) begin
          return 1;
        end
        return 2;
      end
      FABRIC_STOPPING: begin
        if (closed < stop_from + int'(response_lag) + 8) begin
          return 1;
        end
        return 2;
      end
      default: return 1;
    endcase
  endfunction

  // STATUS.DRAINED seen by a read executed between the given cycles, 0 clear, 1 set, 2 either
  function automatic int drained_state(longint opened, longint closed);
    if (fabric_state == FABRIC_STOPPED) begin
      if (opened >= drained_latest) begin
        return 1;
      end
      if (closed < drained_earliest) begin
        return 0;
      end
    end
    return 2;
  endfunction

  function automatic void begin_window(longint first, longint length);
    window_first = first;
    window_last = first + length - 1;
    window_results = 0;
  endfunction

  // Resolution of start and stop from accepted and refused requests

  function automatic void resolve_running(longint t);
    if (fabric_state == FABRIC_STARTING) begin
      longint first;
      first = t;
      while (slot_of(first) != 0 && first > t - SLOT_COUNT) begin
        first--;
      end
      check(slot_of(first) == 0, $sformatf("no slot 0 found before the first accepted request in cycle %0d", t));
      check(first >= start_from,
            $sformatf("first accepted slot started in cycle %0d, before 20 cycles after the start write", first));
      for (longint c = first; c < t; c++) begin
        for (int i = 0; i < stage_total; i++) begin
          if (request_valid_history[at(c)][i] && entry_valid(route_history[at(c)][i])) begin
            fail($sformatf("stage %0d request in cycle %0d (slot %0d) was not accepted, but the fabric was running",
                           i, c, slot_of(c)));
          end else if (request_valid_history[at(c)][i]) begin
            count_event(UNSCHEDULED_COUNTER_FIRST + i, c);
          end
        end
      end
      for (longint c = start_from; c < first; c++) begin
        state_history[at(c)] = CYCLE_STOPPED;
      end
      for (longint c = first; c <= cycle; c++) begin
        if (stop_requested && c >= stop_from && c > t) begin
          state_history[at(c)] = CYCLE_UNKNOWN;
        end else begin
          state_history[at(c)] = CYCLE_RUNNING;
        end
      end
      first_running = first;
      if (start_latest >= 0) begin
        check(first <= start_latest + 48,
              $sformatf("first request accepted in cycle %0d, more than 48 cycles after the start write", first));
      end
      progress($sformatf("fabric running from cycle %0d (slot 0)", first));
      if (stop_requested) begin
        fabric_state = FABRIC_STOPPING;
      end else begin
        fabric_state = FABRIC_RUNNING;
      end
    end
    if (fabric_state == FABRIC_STOPPING) begin
      for (longint c = stop_from; c <= t; c++) begin
        if (state_history[at(c)] == CYCLE_UNKNOWN) begin
          state_history[at(c)] = CYCLE_RUNNING;
        end
      end
    end
    last_running = t;
    if (stop_latest >= 0 && t > stop_latest + 1) begin
      fail($sformatf("request accepted in cycle %0d, after the stop write closed in cycle %0d", t, stop_latest));
    end
  endfunction

  function automatic void resolve_stopped(longint t);
    longint last;
    if (fabric_state != FABRIC_STOPPING) begin
      return;
    end
    last = (last_running >= stop_from - 1) ? last_running : stop_from - 1;
    for (longint c = last + 1; c <= cycle; c++) begin
      if (state_history[at(c)] == CYCLE_UNKNOWN) begin
        state_history[at(c)] = (c < t) ? CYCLE_AMBIGUOUS : CYCLE_STOPPED;
      end
    end
    drained_earliest = last + longint'(response_lag) + 8;
    drained_latest = t - 1 + longint'(response_lag) + 8;
    first_stopped = t;
    fabric_state = FABRIC_STOPPED;
    if (t - 1 == last) begin
      progress($sformatf("fabric stopped, last requests accepted in cycle %0d", last));
    end else begin
      progress($sformatf("fabric stopped, last requests accepted in cycle %0d to %0d", last, t - 1));
    end
  endfunction

  // A stop during the start check leaves DRAINED set
  function automatic void abandon_start();
    for (longint c = start_from; c <= cycle; c++) begin
      if (state_history[at(c)] == CYCLE_UNKNOWN) begin
        state_history[at(c)] = CYCLE_STOPPED;
      end
    end
    drained_earliest = 0;
    drained_latest = 0;
    fabric_state = FABRIC_STOPPED;
    progress("start abandoned by the stop");
  endfunction

  // Time-outs for starts and stops that show no evidence
  function automatic void resolve_timeouts(longint t);
    if (fabric_state == FABRIC_STARTING && stop_requested && stop_latest >= 0 && t > stop_latest + 1) begin
      abandon_start();
    end
    if (fabric_state == FABRIC_STARTING && start_latest >= 0 && t > start_latest + 48 + SLOT_COUNT) begin
      fail("no request was accepted within 48 cycles after the start write");
      fabric_state = FABRIC_STOPPED;
    end
    if (fabric_state == FABRIC_STOPPING && stop_latest >= 0 && t > stop_latest + 1 + SLOT_COUNT) begin
      resolve_stopped(stop_latest + 2);
    end
  endfunction

  // Request path, for requests sampled in cycle t = n - 5

  function automatic void check_requests(longint n);
    longint t;
    logic [MEMORY_COUNT-1:0] expected;
    int source [MEMORY_COUNT];
    cycle_state_t state;
    logic running;

    t = n - REQUEST_LATENCY;
    if (outputs_forced_low(n)) begin
      check_count++;
      if (mem_req_valid != '0) begin
        fail($sformatf("mem_req_valid %h during core reset", mem_req_valid));
      end
      return;
    end
    if (t < judging_from) begin
      return;
    end
    if (reset_within(t, n - 1)) begin
      check_count++;
      if (mem_req_valid != '0) begin
        fail($sformatf("mem_req_valid %h for requests cut by a core reset", mem_req_valid));
      end
      return;
    end

    // Collect the requests that the schedule routes
    expected = '0;
    for (int i = 0; i < stage_total; i++) begin
      logic [15:0] entry;
      entry = route_history[at(t)][i];
      if (request_valid_history[at(t)][i] && entry_valid(entry)) begin
        int j;
        j = entry_memory(entry);
        if (expected[j] && state_history[at(t)] != CYCLE_STOPPED) begin
          fail($sformatf("bench: stages %0d and %0d both routed to memory %0d in cycle %0d", source[j], i, j, t));
        end
        expected[j] = 1'b1;
        source[j] = i;
      end
    end

    // Decide whether the fabric accepted them
    state = state_history[at(t)];
    running = 1'b0;
    case (state)
      CYCLE_RUNNING: running = 1'b1;
      CYCLE_STOPPED: running = 1'b0;
      CYCLE_UNKNOWN: begin
        if (expected == '0) begin
          check_count++;
          if (mem_req_valid != '0) begin
            fail($sformatf("mem_req_valid %h with no request routed, cycle %0d", mem_req_valid, t));
          end
          for (int i = 0; i < stage_total; i++) begin
            if (request_valid_history[at(t)][i]) begin
              counter_slack[UNSCHEDULED_COUNTER_FIRST + i]++;
            end
          end
          return;
        end else if (mem_req_valid == expected) begin
          running = 1'b1;
          resolve_running(t);
          state_history[at(t)] = CYCLE_RUNNING;
        end else if (mem_req_valid == '0) begin
          running = 1'b0;
          state_history[at(t)] = CYCLE_STOPPED;
          resolve_stopped(t);
        end else begin
          fail($sformatf("requests of cycle %0d partly accepted: mem_req_valid %h, routed %h",
                         t, mem_req_valid, expected));
          return;
        end
      end
      default: begin
        return;
      end
    endcase

    if (!running) begin
      check_count++;
      if (mem_req_valid != '0) begin
        fail($sformatf("mem_req_valid %h for requests of cycle %0d while stopped", mem_req_valid, t));
      end
      return;
    end

    if (fabric_state == FABRIC_STOPPING && t > last_running && expected != '0) begin
      last_running = t;
    end
    if (stop_latest >= 0 && expected != '0 && t > stop_latest + 1 && fabric_state != FABRIC_STARTING) begin
      fail($sformatf("requests of cycle %0d accepted after the stop write closed in cycle %0d", t, stop_latest));
    end

    // Compare every memory port
    for (int j = 0; j < memory_total; j++) begin
      if (expected[j]) begin
        int i;
        logic [63:0] data;
        logic [7:0] parity;
        i = source[j];
        data = request_data_history[at(t)][64*i +: 64];
        parity = request_parity_history[at(t)][8*i +: 8];
        check_count++;
        if (!(mem_req_valid[j] && mem_req_data[64*j +: 64] == data && mem_req_parity[8*j +: 8] == parity)) begin
          fail($sformatf("memory %0d: stage %0d request of cycle %0d slot %0d: valid %b data %h parity %h, expected %h %h",
                         j, i, t, slot_of(t), mem_req_valid[j], mem_req_data[64*j +: 64],
                         mem_req_parity[8*j +: 8], data, parity));
        end
        requests_delivered++;
      end else begin
        check_count++;
        if (mem_req_valid[j]) begin
          fail($sformatf("memory %0d: unexpected request in cycle %0d (requests of slot %0d)", j, n, slot_of(t)));
        end
      end
    end

    // Count parity errors and unscheduled requests
    for (int i = 0; i < stage_total; i++) begin
      if (request_valid_history[at(t)][i]) begin
        if (entry_valid(route_history[at(t)][i])) begin
          logic [63:0] data;
          data = request_data_history[at(t)][64*i +: 64];
          if (request_parity(data) != request_parity_history[at(t)][8*i +: 8]) begin
            count_event(i, t);
          end
        end else begin
          count_event(UNSCHEDULED_COUNTER_FIRST + i, t);
        end
      end
    end
  endfunction

  // Result parity errors, counted in the cycle they are sampled
  function automatic void count_result_errors(longint n);
    if (reset_at(n)) begin
      return;
    end
    for (int j = 0; j < memory_total; j++) begin
      if (mem_rsp_valid[j] && result_parity(mem_rsp_data[128*j +: 128]) != mem_rsp_parity[16*j +: 16]) begin
        count_event(MEMORY_COUNTER_FIRST + j, n);
      end
    end
  endfunction

  // Result path, for results that leave in cycle c
  function automatic void check_results(longint c);
    logic [STAGE_COUNT-1:0] expected;
    logic [STAGE_COUNT-1:0] unsure;
    logic [127:0] expected_data [STAGE_COUNT];
    logic [15:0] expected_parity [STAGE_COUNT];
    int expected_memory [STAGE_COUNT];
    logic [STAGE_COUNT-1:0] observed;

    if (c < judging_from + 40) begin
      return;
    end
    observed = output_valid_history[at(c)];
    if (outputs_forced_low(c)) begin
      check_count++;
      if (observed != '0) begin
        fail($sformatf("st_rsp_valid %h during core reset, cycle %0d", observed, c));
      end
      return;
    end

    // Find the request cycle whose results leave now
    expected = '0;
    unsure = '0;
    for (longint t = c - 34; t <= c - 3; t++) begin
      if (t + longint'(lag_history[at(t)]) + 3 == c) begin
        cycle_state_t state;
        state = state_history[at(t)];
        if (state != CYCLE_STOPPED && !reset_within(t, c - 1)) begin
          for (int i = 0; i < stage_total; i++) begin
            logic [15:0] entry;
            entry = route_history[at(t)][i];
            if (entry_valid(entry)) begin
              int j;
              longint u;
              j = entry_memory(entry);
              u = t + longint'(lag_history[at(t)]) - 2 - longint'(delay_history[at(t)][j]);
              if (result_valid_history[at(u)][j]) begin
                if (state == CYCLE_RUNNING) begin
                  if (expected[i]) begin
                    fail($sformatf("bench: two results expected on stage %0d in cycle %0d", i, c));
                  end
                  expected[i] = 1'b1;
                  expected_memory[i] = j;
                  expected_data[i] = result_data_history[at(u)][128*j +: 128];
                  expected_parity[i] = result_parity_history[at(u)][16*j +: 16];
                end else begin
                  unsure[i] = 1'b1;
                end
              end
            end
          end
        end
      end
    end

    // Compare every stage port
    for (int i = 0; i < stage_total; i++) begin
      if (unsure[i] && !expected[i]) begin
        results_skipped++;
      end else if (expected[i]) begin
        logic [127:0] data;
        logic [15:0] parity;
        data = output_data_history[at(c)][128*i +: 128];
        parity = output_parity_history[at(c)][16*i +: 16];
        check_count++;
        if (!(observed[i] && data == expected_data[i] && parity == expected_parity[i])) begin
          fail($sformatf("stage %0d, cycle %0d: result of memory %0d: valid %b data %h parity %h, expected %h %h",
                         i, c, expected_memory[i], observed[i], data, parity, expected_data[i], expected_parity[i]));
        end
      end else begin
        check_count++;
        if (observed[i]) begin
          fail($sformatf("stage %0d: unexpected result in cycle %0d", i, c));
        end
      end
    end

    // Count delivered results
    for (int i = 0; i < stage_total; i++) begin
      if (observed[i]) begin
        results_delivered++;
        if (c >= window_first && c <= window_last) begin
          window_results++;
        end
      end
    end
  endfunction

  // Data outputs hold their last transfer while valid is low
  function automatic void check_holds();
    for (int j = 0; j < memory_total; j++) begin
      if (mem_req_valid[j]) begin
        request_out_seen[j] = 1'b1;
        request_out_data[j] = mem_req_data[64*j +: 64];
        request_out_parity[j] = mem_req_parity[8*j +: 8];
      end else if (request_out_seen[j]) begin
        if (mem_req_data[64*j +: 64] != request_out_data[j] || mem_req_parity[8*j +: 8] != request_out_parity[j]) begin
          fail($sformatf("memory %0d: request data changed while valid is low", j));
        end
      end
    end
    for (int i = 0; i < stage_total; i++) begin
      if (st_rsp_valid[i]) begin
        result_out_seen[i] = 1'b1;
        result_out_data[i] = st_rsp_data[128*i +: 128];
        result_out_parity[i] = st_rsp_parity[16*i +: 16];
      end else if (result_out_seen[i]) begin
        if (st_rsp_data[128*i +: 128] != result_out_data[i] || st_rsp_parity[16*i +: 16] != result_out_parity[i]) begin
          fail($sformatf("stage %0d: result data changed while valid is low", i));
        end
      end
    end
  endfunction

  // Measure latencies by searching for the payload, where it is unique
  function automatic void measure_latencies(longint n);
    for (int j = 0; j < memory_total; j++) begin
      if (mem_req_valid[j]) begin
        int match_count;
        int found;
        match_count = 0;
        found = 0;
        for (int k = 1; k <= 12; k++) begin
          for (int i = 0; i < stage_total; i++) begin
            logic [15:0] entry;
            entry = route_history[at(n - k)][i];
            if (request_valid_history[at(n - k)][i] && entry_valid(entry) && entry_memory(entry) == j
                && request_data_history[at(n - k)][64*i +: 64] == mem_req_data[64*j +: 64]) begin
              match_count++;
              found = k;
            end
          end
        end
        if (match_count == 1) begin
          request_latency_min = (found < request_latency_min) ? found : request_latency_min;
          request_latency_max = (found > request_latency_max) ? found : request_latency_max;
        end
      end
    end
    for (int i = 0; i < stage_total; i++) begin
      if (st_rsp_valid[i]) begin
        int match_count;
        int found;
        match_count = 0;
        found = 0;
        for (int k = 1; k <= 14; k++) begin
          for (int j = 0; j < memory_total; j++) begin
            if (result_valid_history[at(n - k)][j]
                && result_data_history[at(n - k)][128*j +: 128] == st_rsp_data[128*i +: 128]) begin
              match_count++;
              found = k - int'(delay_history[at(n - k)][j]);
            end
          end
        end
        if (match_count == 1) begin
          result_latency_min = (found < result_latency_min) ? found : result_latency_min;
          result_latency_max = (found > result_latency_max) ? found : result_latency_max;
        end
      end
    end
  endfunction

  // Record each rst_n change for the edge count below
  always @(negedge rst_n) begin
    pulse_fall_edges.push_back(0);
    pulse_rise_edges.push_back(-1);
    note_reset_change();
  end

  always @(posedge rst_n) begin
    if (pulse_rise_edges.size() > 0) begin
      pulse_rise_edges[pulse_rise_edges.size() - 1] = 0;
    end
    note_reset_change();
  end

  // A change of rst_n at the time of a clk edge has no defined edge count
  function automatic void note_reset_change();
    reset_change_time = $realtime;
    if (reset_change_time == edge_time) begin
      fail("bench: rst_n changed at a clk edge");
    end
  endfunction

  // Count the edges after each fall and rise. The core's registers reset at every edge from
  // the second after a fall to the third after the following rise, and the core is in reset
  // between the first and the last of those edges.
  function automatic void count_reset_edges(output logic reset_edge, output logic reset_level);
    reset_edge = 1'b0;
    reset_level = 1'b0;
    for (int p = 0; p < pulse_fall_edges.size(); p++) begin
      logic started;
      pulse_fall_edges[p]++;
      if (pulse_rise_edges[p] >= 0) begin
        pulse_rise_edges[p]++;
      end
      started = pulse_fall_edges[p] >= RESET_FIRST_EDGE;
      if (started && (pulse_rise_edges[p] < 0 || pulse_rise_edges[p] <= RESET_LAST_EDGE)) begin
        reset_edge = 1'b1;
      end
      if (started && (pulse_rise_edges[p] < 0 || pulse_rise_edges[p] < RESET_LAST_EDGE)) begin
        reset_level = 1'b1;
      end
    end

    // Drop pulses whose last reset edge has passed
    while (pulse_rise_edges.size() > 0 && pulse_rise_edges[0] > RESET_LAST_EDGE) begin
      void'(pulse_fall_edges.pop_front());
      void'(pulse_rise_edges.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    longint n;
    logic in_reset;
    logic level;
    int index;

    n = cycle;
    index = at(n);

    // Track the core reset
    edge_time = $realtime;
    if (edge_time == reset_change_time) begin
      fail("bench: rst_n changed at a clk edge");
    end
    count_reset_edges(in_reset, level);
    if (in_reset && !reset_previous) begin
      clear_all_counters(n);
      fabric_state = FABRIC_STOPPED;
      drained_earliest = 0;
      drained_latest = 0;
      for (longint c = n - 40; c < n; c++) begin
        if (state_history[at(c)] == CYCLE_UNKNOWN) begin
          state_history[at(c)] = CYCLE_AMBIGUOUS;
        end
      end
    end
    if (!in_reset && reset_previous) begin
      reset_left_cycle = n;
      if (!judging) begin
        judging = 1'b1;
        judging_from = n + 8;
      end
    end
    reset_previous = in_reset;
    core_in_reset = level;

    // Record this cycle
    request_valid_history[index] = st_req_valid;
    request_data_history[index] = st_req_data;
    request_parity_history[index] = st_req_parity;
    slot_output_history[index] = st_slot;
    reset_history[index] = in_reset;
    result_valid_history[index] = mem_rsp_valid;
    result_data_history[index] = mem_rsp_data;
    result_parity_history[index] = mem_rsp_parity;
    output_valid_history[index] = st_rsp_valid;
    output_data_history[index] = st_rsp_data;
    output_parity_history[index] = st_rsp_parity;
    for (int i = 0; i < stage_total; i++) begin
      route_history[index][i] = schedule[slot_output_history[at(n - 2)]][i];
    end
    for (int j = 0; j < memory_total; j++) begin
      delay_history[index][j] = port_delay[j];
    end
    lag_history[index] = response_lag;
    if (in_reset) begin
      state_history[index] = CYCLE_STOPPED;
    end else begin
      case (fabric_state)
        FABRIC_RUNNING: state_history[index] = CYCLE_RUNNING;
        FABRIC_STARTING: state_history[index] = (n >= start_from) ? CYCLE_UNKNOWN : CYCLE_STOPPED;
        FABRIC_STOPPING: state_history[index] = (n >= stop_from) ? CYCLE_UNKNOWN : CYCLE_RUNNING;
        default: state_history[index] = CYCLE_STOPPED;
      endcase
    end

    if (judging) begin
      // Check the slot numbering, which restarts at 0 in the first cycle out of reset
      if (!reset_at(n - 1)) begin
        check_count++;
        if (st_slot != slot_output_history[at(n - 1)] + 4'd1) begin
          fail($sformatf("st_slot went from %0d to %0d in cycle %0d", slot_output_history[at(n - 1)], st_slot, n));
        end
      end
      if (n == reset_left_cycle) begin
        slot_after_reset = int'(st_slot);
        check(st_slot == 4'd0, $sformatf("st_slot shows %0d in the first cycle out of reset, cycle %0d", st_slot, n));
      end

      check_requests(n);
      resolve_timeouts(n - REQUEST_LATENCY);
      count_result_errors(n);
      check_results(n - RESULT_CHECK_DELAY);
      check_holds();
      if (measuring) begin
        measure_latencies(n);
      end
    end

    settling = (fabric_state == FABRIC_STARTING || fabric_state == FABRIC_STOPPING);
  end

endmodule
