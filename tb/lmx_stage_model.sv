// Match-action stage model

`timescale 1ns/1ps

module lmx_stage_model
  import lmx_pkg::*;
  import lmx_bench_pkg::*;
(
  input  logic clk,
  input  logic [3:0] st_slot,
  input  logic [15:0] schedule [SLOT_COUNT][STAGE_COUNT],
  input  logic settling,
  output logic [STAGE_COUNT-1:0] st_req_valid,
  output logic [64*STAGE_COUNT-1:0] st_req_data,
  output logic [8*STAGE_COUNT-1:0] st_req_parity
);

  // Traffic settings
  int valid_percent = 0;
  int unscheduled_percent = 0;
  int error_percent = 0;
  logic [STAGE_COUNT-1:0] error_stages = '1;
  logic virus = 1'b0;

  logic [3:0] slot_register = '0;
  longint requests_sent = 0;
  longint errors_sent = 0;

  initial begin
    st_req_valid = '0;
    st_req_data = '0;
    st_req_parity = '0;
  end

  task automatic set_traffic(int valid, int unscheduled, int errors);
    valid_percent = valid;
    unscheduled_percent = unscheduled;
    error_percent = errors;
    virus = 1'b0;
  endtask

  task automatic set_virus(logic enable);
    virus = enable;
  endtask

  function automatic logic chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Register st_slot, then launch from registers in the next cycle
  always @(posedge clk) begin
    logic [STAGE_COUNT-1:0] valid;
    logic [64*STAGE_COUNT-1:0] data;
    logic [8*STAGE_COUNT-1:0] parity;

    valid = '0;
    data = st_req_data;
    parity = st_req_parity;
    for (int i = 0; i < stage_total; i++) begin
      logic send;
      logic scheduled;
      logic [63:0] payload;

      // Decide whether stage i sends in this slot. While a start or stop settles, every scheduled
      // slot is sent, so that the scoreboard can place the first and the last accepted cycle.
      scheduled = entry_valid(schedule[slot_register][i]);
      if (virus) begin
        send = 1'b1;
      end else if (settling) begin
        send = scheduled;
      end else if (scheduled) begin
        send = chance(valid_percent);
      end else begin
        send = chance(unscheduled_percent);
      end

      // Build the payload, complemented every cycle in the virus. Every bit is random otherwise,
      // so that each data bit reaches the parity checks as 0 and as 1. In the virus every stage
      // sends the complement of stage 0's last payload, because a lane whose route changes
      // between slots then still toggles all of its data bits.
      if (virus) begin
        payload = ~st_req_data[63:0];
      end else begin
        payload = {$urandom(), $urandom()};
      end
      if (send) begin
        valid[i] = 1'b1;
        data[64*i +: 64] = payload;
        parity[8*i +: 8] = request_parity(payload);
        requests_sent++;
        if (!virus && !settling && error_stages[i] && chance(error_percent)) begin
          logic [7:0] bad_bytes;
          // Flip one or more bytes, so that a transfer also has errors in several tiles
          bad_bytes = 8'($urandom_range(255, 1));
          parity[8*i +: 8] = parity[8*i +: 8] ^ bad_bytes;
          errors_sent++;
        end
      end else if (!virus) begin
        data[64*i +: 64] = {$urandom(), $urandom()};
        parity[8*i +: 8] = 8'($urandom());
      end
    end

    slot_register <= st_slot;
    st_req_valid <= valid;
    st_req_data <= data;
    st_req_parity <= parity;
  end

endmodule
