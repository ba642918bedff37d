// Register ring host

`timescale 1ns/1ps

module lmx_ring_host
  import lmx_pkg::*;
  import lmx_bench_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  longint cycle,
  input  logic core_in_reset,
  output logic [15:0] ring_in_data,
  output logic ring_in_frame,
  input  logic [15:0] ring_out_data,
  input  logic ring_out_frame
);

  localparam int PENDING_LIMIT = 200;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_OPENING,
    NODE_OPEN
  } node_state_t;

  // Words waiting to be driven, with the tag of their frame
  logic [16:0] word_queue [$];
  int tag_queue [$];
  int current_tag = 0;
  int next_tag = 1;
  int foreign_percent = 0;
  frame_answer_t answers [int];
  event answer_event;

  // Ring reset tracking
  logic ring_fall_seen = 1'b0;
  int ring_release_edges = 0;
  logic ring_reset_previous = 1'b1;
  logic reset_acted = 1'b0;
  longint edge_count = 0;

  // Word that the node sampled at the previous edge
  logic [16:0] previous_word = '0;
  int previous_tag = 0;
  longint previous_cycle = 0;
  logic [4:0] core_reset_edges = '1;
  logic core_reset_seen = 1'b0;

  // Frame parser on the node's input, position 0 to 2 within a frame and 3 outside
  int position = 3;
  int frame_tag = 0;
  logic frame_addressed = 1'b0;
  logic frame_returns_data = 1'b0;
  logic frame_opens = 1'b0;

  // Node model
  node_state_t node_state = NODE_IDLE;
  logic [2:0] open_op = '0;
  logic open_core_reset = 1'b0;
  longint busy_allowed_until = -1;
  logic had_open_access = 1'b0;
  int accesses_opened = 0;
  int foreign_frames = 0;
  int pending_answers = 0;

  initial begin
    ring_in_data = '0;
    ring_in_frame = 1'b0;
  end

  // Driver

  function automatic logic [15:0] foreign_header();
    logic [15:0] header;
    header = 16'($urandom());
    if (header[11]) begin
      header[6:4] = 3'($urandom_range(7, 1));
    end else begin
      header[15:12] = 4'($urandom_range(15, 1));
      header[6:4] = ANSWER_NONE;
    end
    return header;
  endfunction

  always @(posedge ring_clk) begin
    logic [16:0] word;
    int tag;
    if (word_queue.size() == 0 && foreign_percent > 0 && int'($urandom_range(99, 0)) < foreign_percent) begin
      word_queue.push_back({1'b1, foreign_header()});
      word_queue.push_back({1'b0, 16'($urandom())});
      word_queue.push_back({1'b0, 16'($urandom())});
      repeat (3) tag_queue.push_back(-1);
      foreign_frames++;
    end
    if (word_queue.size() > 0) begin
      word = word_queue.pop_front();
      tag = tag_queue.pop_front();
    end else begin
      word = {1'b0, 16'($urandom())};
      tag = 0;
    end
    ring_in_frame <= word[16];
    ring_in_data <= word[15:0];
    current_tag <= tag;
  end

  // Monitor

  always @(negedge ring_rst_n) begin
    ring_fall_seen = 1'b1;
  end

  // Keep a core reset shorter than a ring cycle for the next edge
  always @(posedge core_in_reset) begin
    core_reset_seen = 1'b1;
  end

  function automatic void finish_frame(int tag, logic lost);
    if (tag > 0 && answers.exists(tag) && !answers[tag].complete) begin
      answers[tag].header_done = 1'b1;
      answers[tag].complete = 1'b1;
      answers[tag].lost = lost;
    end
  endfunction

  // Answers the node may give to an addressed header
  function automatic logic [7:0] allowed_answers(logic [2:0] op);
    logic [7:0] allowed;
    logic reset_sure;
    logic reset_clear;
    reset_sure = &core_reset_edges;
    reset_clear = ~|core_reset_edges;
    allowed = '0;
    case (op)
      OP_NOOP: allowed[ANSWER_DONE] = 1'b1;
      OP_READ, OP_WRITE: begin
        if (reset_sure) begin
          allowed[ANSWER_CORE_RESET] = 1'b1;
          if (node_state == NODE_OPEN) begin
            allowed[ANSWER_BUSY] = 1'b1;
          end
        end else begin
          if (node_state == NODE_OPEN) begin
            allowed[ANSWER_BUSY] = 1'b1;
          end else begin
            allowed[ANSWER_ACCEPTED] = 1'b1;
            if (edge_count <= busy_allowed_until) begin
              allowed[ANSWER_BUSY] = 1'b1;
            end
          end
          if (!reset_clear) begin
            allowed[ANSWER_CORE_RESET] = 1'b1;
          end
        end
      end
      OP_COLLECT: begin
        if (node_state != NODE_OPEN) begin
          allowed[ANSWER_INVALID] = 1'b1;
        end else begin
          allowed[ANSWER_PENDING] = 1'b1;
          allowed[ANSWER_DONE] = 1'b1;
          if (open_op == OP_WRITE) begin
            allowed[ANSWER_REFUSED] = 1'b1;
          end
          if (open_core_reset || !reset_clear) begin
            allowed[ANSWER_CORE_RESET] = 1'b1;
          end
        end
      end
      default: allowed[ANSWER_INVALID] = 1'b1;
    endcase
    return allowed;
  endfunction

  // Compare the node's output with the word it sampled one edge earlier
  function automatic void check_word(logic [16:0] word, int tag, logic [16:0] out);
    int word_position;
    if (word[16]) begin
      if (position == 1 || position == 2) begin
        if (frame_opens && node_state == NODE_OPENING) begin
          node_state = NODE_IDLE;
        end
        finish_frame(frame_tag, 1'b0);
      end
      word_position = 0;
    end else if (position < 2) begin
      word_position = position + 1;
    end else begin
      word_position = 3;
    end
    position = word_position;
    check_count++;

    case (word_position)
      0: begin
        logic [3:0] hop;
        logic answered;
        logic [2:0] op;
        hop = word[15:12];
        answered = word[11];
        op = word[10:8];
        frame_tag = tag;
        frame_addressed = !answered && hop == 4'd0;
        frame_returns_data = 1'b0;
        frame_opens = 1'b0;
        if (frame_addressed) begin
          logic [7:0] allowed;
          logic [2:0] status;
          allowed = allowed_answers(op);
          status = out[6:4];
          if (!(out[16] && out[15:12] == 4'd0 && out[11] && out[10:7] == word[10:7] && out[3:0] == word[3:0])) begin
            fail($sformatf("ring: header %h answered as %h", word, out));
          end else if (!allowed[status]) begin
            fail($sformatf("ring: %s answered to OP %0d with the node %s", answer_name(status), op,
                           node_state == NODE_OPEN ? "holding an open access" : "idle"));
          end
          if ((op == OP_READ || op == OP_WRITE) && status == ANSWER_ACCEPTED) begin
            node_state = NODE_OPENING;
            open_op = op;
            open_core_reset = !(~|core_reset_edges);
            frame_opens = 1'b1;
          end
          if (op == OP_COLLECT && node_state == NODE_OPEN
              && (status == ANSWER_DONE || status == ANSWER_REFUSED || status == ANSWER_CORE_RESET)) begin
            frame_returns_data = (status == ANSWER_DONE && open_op == OP_READ);
            node_state = NODE_IDLE;
          end
          if (tag > 0 && answers.exists(tag)) begin
            answers[tag].status = status;
          end
        end else if (!answered) begin
          if (out != {1'b1, hop - 4'd1, word[11:0]}) begin
            fail($sformatf("ring: frame for a later node %h passed as %h", word, out));
          end
        end else begin
          if (out != word) begin
            fail($sformatf("ring: answered frame %h passed as %h", word, out));
          end
        end
        if (tag > 0 && answers.exists(tag)) begin
          answers[tag].header_done = 1'b1;
          answers[tag].header_cycle = previous_cycle;
          if (!frame_addressed) begin
            answers[tag].status = out[6:4];
          end
        end
      end
      1: begin
        if (out != word) begin
          fail($sformatf("ring: address word %h passed as %h", word, out));
        end
      end
      2: begin
        if (frame_returns_data) begin
          if (out[16]) begin
            fail("ring: frame marker on the data word of a collect");
          end
        end else if (out != word) begin
          fail($sformatf("ring: data word %h passed as %h", word, out));
        end
        if (frame_opens && node_state == NODE_OPENING) begin
          node_state = NODE_OPEN;
          accesses_opened++;
        end
        if (tag > 0 && answers.exists(tag)) begin
          answers[tag].data = out[15:0];
          answers[tag].word2_cycle = previous_cycle;
        end
        finish_frame(frame_tag, 1'b0);
        frame_returns_data = 1'b0;
      end
      default: begin
        if (out != word) begin
          fail($sformatf("ring: idle word %h passed as %h", word, out));
        end
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin
    logic in_reset;
    logic [16:0] out;

    edge_count++;
    out = {ring_out_frame, ring_out_data};

    // Track the ring reset
    if (!ring_rst_n || ring_fall_seen) begin
      ring_release_edges = 0;
      in_reset = 1'b1;
    end else if (ring_release_edges < 2) begin
      ring_release_edges++;
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end
    ring_fall_seen = 1'b0;
    core_reset_edges = {core_reset_edges[3:0], core_in_reset || core_reset_seen};
    if (node_state != NODE_IDLE && (core_in_reset || core_reset_seen)) begin
      open_core_reset = 1'b1;
    end
    core_reset_seen = 1'b0;

    // Check the output for the word sampled at the previous edge
    if (reset_acted) begin
      if (ring_reset_previous) begin
        check_count++;
        if (out != '0) begin
          fail($sformatf("ring: output %h during ring reset", out));
        end
      end else if (!in_reset) begin
        check_word(previous_word, previous_tag, out);
      end
    end

    // Drop the node's state in reset
    if (in_reset) begin
      if (!ring_reset_previous) begin
        had_open_access = (node_state != NODE_IDLE);
        finish_frame(frame_tag, 1'b1);
        if (previous_word[16]) begin
          finish_frame(previous_tag, 1'b1);
        end
      end
      node_state = NODE_IDLE;
      position = 3;
      frame_opens = 1'b0;
      frame_returns_data = 1'b0;
      if (ring_in_frame) begin
        finish_frame(current_tag, 1'b1);
      end
      reset_acted = 1'b1;
    end else if (ring_reset_previous && reset_acted) begin
      if (had_open_access) begin
        busy_allowed_until = edge_count + 12;
      end
      had_open_access = 1'b0;
    end

    previous_word = {ring_in_frame, ring_in_data};
    previous_tag = current_tag;
    previous_cycle = cycle;
    ring_reset_previous = in_reset;
    -> answer_event;
  end

  // Frames and accesses

  task automatic send_frame(logic [15:0] header, logic [15:0] address, logic [15:0] data, int words, output int tag);
    frame_answer_t blank;
    blank.header_done = 1'b0;
    blank.complete = 1'b0;
    blank.lost = 1'b0;
    blank.status = ANSWER_NONE;
    blank.data = '0;
    blank.header_cycle = 0;
    blank.word2_cycle = 0;
    tag = next_tag;
    next_tag++;
    answers[tag] = blank;
    word_queue.push_back({1'b1, header});
    tag_queue.push_back(tag);
    if (words > 1) begin
      word_queue.push_back({1'b0, address});
      tag_queue.push_back(tag);
    end
    if (words > 2) begin
      word_queue.push_back({1'b0, data});
      tag_queue.push_back(tag);
    end
  endtask

  function automatic logic [15:0] make_header(logic [3:0] hop, logic answered, logic [2:0] op, logic [2:0] status);
    logic [15:0] header;
    header = 16'($urandom());
    header[15:12] = hop;
    header[11] = answered;
    header[10:8] = op;
    header[6:4] = status;
    return header;
  endfunction

  task automatic wait_header(int tag);
    while (!answers[tag].header_done) begin
      @(answer_event);
    end
  endtask

  task automatic wait_complete(int tag);
    while (!answers[tag].complete) begin
      @(answer_event);
    end
  endtask

  // Send one frame and return its answer once it has come back whole
  task automatic transact(logic [3:0] hop, logic answered, logic [2:0] op, logic [15:0] address, logic [15:0] data,
                          output frame_answer_t answer);
    int tag;
    send_frame(make_header(hop, answered, op, answered ? 3'($urandom_range(7, 1)) : ANSWER_NONE),
               address, data, 3, tag);
    wait_complete(tag);
    answer = answers[tag];
    answers.delete(tag);
  endtask

  // Send a frame cut short after the given number of words, followed at once by a no-op
  task automatic send_cut(logic [2:0] op, logic [15:0] address, logic [15:0] data, int words,
                          output logic [2:0] cut_status, output logic [2:0] noop_status);
    int cut_tag;
    int noop_tag;
    send_frame(make_header(4'd0, 1'b0, op, ANSWER_NONE), address, data, words, cut_tag);
    send_frame(make_header(4'd0, 1'b0, OP_NOOP, ANSWER_NONE), 16'($urandom()), 16'($urandom()), 3, noop_tag);
    wait_complete(noop_tag);
    cut_status = answers[cut_tag].status;
    noop_status = answers[noop_tag].status;
    answers.delete(cut_tag);
    answers.delete(noop_tag);
  endtask

  // Open a read or write without collecting it
  task automatic open_access(logic [2:0] op, logic [15:0] address, logic [15:0] data, output frame_answer_t answer);
    transact(4'd0, 1'b0, op, address, data, answer);
  endtask

  task automatic collect(output frame_answer_t answer);
    transact(4'd0, 1'b0, OP_COLLECT, 16'($urandom()), 16'($urandom()), answer);
  endtask

  // Open an access and collect it until it closes, each collect right behind the last
  task automatic access(logic [2:0] op, logic [15:0] address, logic [15:0] data, output access_result_t result);
    int open_tag;
    int collect_tag;
    logic [2:0] status;

    result.status = ANSWER_NONE;
    result.data = '0;
    result.opened_cycle = 0;
    result.closed_cycle = 0;
    result.pending_count = 0;

    send_frame(make_header(4'd0, 1'b0, op, ANSWER_NONE), address, data, 3, open_tag);
    wait_header(open_tag);
    status = answers[open_tag].status;
    if (status != ANSWER_ACCEPTED) begin
      wait_complete(open_tag);
      result.status = status;
      result.opened_cycle = answers[open_tag].word2_cycle;
      result.closed_cycle = answers[open_tag].word2_cycle;
      answers.delete(open_tag);
      return;
    end

    forever begin
      send_frame(make_header(4'd0, 1'b0, OP_COLLECT, ANSWER_NONE), 16'($urandom()), 16'($urandom()), 3,
                 collect_tag);
      wait_header(collect_tag);
      status = answers[collect_tag].status;
      if (answers[collect_tag].lost) begin
        result.status = ANSWER_NONE;
        break;
      end
      if (status != ANSWER_PENDING) begin
        wait_complete(collect_tag);
        result.status = status;
        result.data = answers[collect_tag].data;
        result.closed_cycle = answers[collect_tag].header_cycle;
        break;
      end
      result.pending_count++;
      pending_answers++;
      answers.delete(collect_tag);
      if (result.pending_count >= PENDING_LIMIT) begin
        fail($sformatf("ring: access to %h still pending after %0d collects", address, PENDING_LIMIT));
        break;
      end
    end
    wait_complete(open_tag);
    result.opened_cycle = answers[open_tag].word2_cycle;
    answers.delete(open_tag);
    answers.delete(collect_tag);
  endtask

endmodule
