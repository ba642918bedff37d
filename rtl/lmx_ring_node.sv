// Register ring node

module lmx_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  output logic        ring_request,
  output logic        ring_write,
  output logic [15:0] ring_address,
  output logic [15:0] ring_write_data,
  input  logic        core_acknowledge,
  input  logic [15:0] core_read_data,
  input  logic        core_refused,
  input  logic        core_reset_flag
);

  // Header operations
  localparam logic [2:0] OP_NOOP = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_COLLECT = 3'd3;

  // Answer statuses
  localparam logic [2:0] STATUS_ACCEPTED = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_PENDING = 3'd3;
  localparam logic [2:0] STATUS_DONE = 3'd4;
  localparam logic [2:0] STATUS_REFUSED = 3'd5;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd6;
  localparam logic [2:0] STATUS_INVALID = 3'd7;

  typedef enum logic [1:0] {
    WORD_HEADER,
    WORD_ADDRESS,
    WORD_DATA,
    WORD_OUTSIDE
  } word_position_t;

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_OPEN_READ,
    ACTION_OPEN_WRITE,
    ACTION_CLOSE
  } frame_action_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_REQUEST,
    ACCESS_RELEASE,
    ACCESS_COMPLETE
  } access_state_t;

  word_position_t next_position;
  word_position_t position;
  frame_action_t frame_action;
  access_state_t access_state;

  logic        acknowledge_sync;
  logic        reset_flag_sync;
  logic [1:0]  request_history;
  logic        reset_flag_settled;
  logic [15:0] result_data;
  logic        result_refused;
  logic        result_cut;
  logic [2:0]  final_status;

  logic [3:0]  header_hop;
  logic        header_answered;
  logic [2:0]  header_op;
  logic        addressed;
  logic        opening;
  logic        closing;
  logic [2:0]  answer_status;
  logic [15:0] answer_header;
  logic [15:0] out_word;

  // Synchronise the core levels
  lmx_sync u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(core_acknowledge),
    .data_out(acknowledge_sync)
  );

  lmx_sync u_reset_flag_sync (
    .clk(ring_clk),
    .data_in(core_reset_flag),
    .data_out(reset_flag_sync)
  );

  // Locate the incoming word
  always_comb begin
    if (ring_in_frame) begin
      position = WORD_HEADER;
    end else begin
      position = next_position;
    end
  end

  // Advance the word position
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      next_position <= WORD_OUTSIDE;
    end else begin
      case (position)
        WORD_HEADER: next_position <= WORD_ADDRESS;
        WORD_ADDRESS: next_position <= WORD_DATA;
        default: next_position <= WORD_OUTSIDE;
      endcase
    end
  end

  // Decode the header
  assign header_hop = ring_in_data[15:12];
  assign header_answered = ring_in_data[11];
  assign header_op = ring_in_data[10:8];
  assign addressed = ring_in_frame && !header_answered && (header_hop == 4'd0);

  // Choose the answer
  always_comb begin
    case (header_op)
      OP_NOOP: begin
        answer_status = STATUS_DONE;
      end
      OP_READ, OP_WRITE: begin
        if (reset_flag_sync) begin
          answer_status = STATUS_CORE_RESET;
        end else if (access_state != ACCESS_IDLE || acknowledge_sync) begin
          // An acknowledge with no access open belongs to an access that a ring reset cut.
          // Answer BUSY until it falls, to keep its result from completing a new access.
          answer_status = STATUS_BUSY;
        end else begin
          answer_status = STATUS_ACCEPTED;
        end
      end
      OP_COLLECT: begin
        if (access_state == ACCESS_IDLE) begin
          answer_status = STATUS_INVALID;
        end else if (access_state == ACCESS_COMPLETE) begin
          answer_status = final_status;
        end else begin
          answer_status = STATUS_PENDING;
        end
      end
      default: begin
        answer_status = STATUS_INVALID;
      end
    endcase
  end

  assign answer_header = {header_hop, 1'b1, header_op, ring_in_data[7], answer_status, ring_in_data[3:0]};

  // Record the frame's action
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_action <= ACTION_NONE;
    end else if (ring_in_frame) begin
      if (addressed && answer_status == STATUS_ACCEPTED && header_op == OP_WRITE) begin
        frame_action <= ACTION_OPEN_WRITE;
      end else if (addressed && answer_status == STATUS_ACCEPTED) begin
        frame_action <= ACTION_OPEN_READ;
      end else if (addressed && header_op == OP_COLLECT && access_state == ACCESS_COMPLETE) begin
        frame_action <= ACTION_CLOSE;
      end else begin
        frame_action <= ACTION_NONE;
      end
    end
  end

  assign opening = (position == WORD_DATA) && (frame_action == ACTION_OPEN_READ || frame_action == ACTION_OPEN_WRITE);
  assign closing = (position == WORD_DATA) && (frame_action == ACTION_CLOSE);

  // Form the outgoing word
  always_comb begin
    out_word = ring_in_data;
    if (addressed) begin
      out_word = answer_header;
    end else if (ring_in_frame && !header_answered) begin
      out_word = {header_hop - 4'd1, ring_in_data[11:0]};
    end else if (closing && !ring_write && final_status == STATUS_DONE) begin
      out_word = result_data;
    end
  end

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 16'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_word;
      ring_out_frame <= ring_in_frame;
    end
  end

  // Load the access operands
  always_ff @(posedge ring_clk) begin
    if (position == WORD_ADDRESS && frame_action != ACTION_NONE && frame_action != ACTION_CLOSE) begin
      ring_address <= ring_in_data;
      ring_write <= (frame_action == ACTION_OPEN_WRITE);
    end

    if (opening) begin
      ring_write_data <= ring_in_data;
    end
  end

  // Track the open access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (opening) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (!acknowledge_sync) begin
            access_state <= ACCESS_REQUEST;
          end
        end
        ACCESS_REQUEST: begin
          if (acknowledge_sync) begin
            access_state <= ACCESS_RELEASE;
          end else if (reset_flag_settled && reset_flag_sync) begin
            access_state <= ACCESS_COMPLETE;
          end
        end
        ACCESS_RELEASE: begin
          if (!acknowledge_sync) begin
            access_state <= ACCESS_COMPLETE;
          end
        end
        ACCESS_COMPLETE: begin
          if (closing) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Drive the request level
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
    end else if (access_state == ACCESS_WAIT && !acknowledge_sync) begin
      ring_request <= 1'b1;
    end else if (acknowledge_sync || (reset_flag_settled && reset_flag_sync)) begin
      ring_request <= 1'b0;
    end
  end

  // Age the request
  // Heed the reset flag only from the third cycle of a request. An earlier sample can predate the
  // target seeing the request, and a flag that has cleared since would end, as CORE_RESET, an access
  // that the core then executes. The target stops clearing its flag within three core cycles of the
  // request rising, which is less than one ring cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_history <= 2'b00;
    end else begin
      request_history <= {request_history[0] && ring_request, ring_request};
    end
  end

  assign reset_flag_settled = request_history[1] && ring_request;

  // Take the result
  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_REQUEST && acknowledge_sync) begin
      result_data <= core_read_data;
      result_refused <= core_refused;
    end

    if (access_state == ACCESS_REQUEST) begin
      result_cut <= !acknowledge_sync;
    end
  end

  // Encode the final status
  always_comb begin
    if (result_cut) begin
      final_status = STATUS_CORE_RESET;
    end else if (result_refused) begin
      final_status = STATUS_REFUSED;
    end else begin
      final_status = STATUS_DONE;
    end
  end

endmodule
