// Configuration registers

module lmx_registers
  import lmx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Access from the ring target
  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [15:0]                  access_address,
  input  logic [15:0]                  access_write_data,
  output logic [15:0]                  access_read_data,
  output logic                         access_refused,

  // Run control
  input  logic                         status_checking,
  input  logic                         status_running,
  input  logic                         drained,
  input  logic                         conflict,
  input  logic [3:0]                   conflict_slot,
  input  logic [1:0]                   conflict_rule,
  input  logic                         table_lock,
  output logic                         control_write,
  output logic                         control_run,
  output logic                         conflict_clear,
  output logic [4:0]                   response_lag,
  output logic [4:0]                   response_lag_next,
  output logic [MEMORY_COUNT-1:0][1:0] port_delay,

  // Schedule table
  output logic                         table_write,
  output logic [7:0]                   table_index,
  output logic                         table_write_valid,
  output logic [4:0]                   table_write_memory,
  output logic [MIDDLE_BITS-1:0]       table_write_middle,
  input  logic                         table_read_valid,
  input  logic [4:0]                   table_read_memory,
  input  logic [MIDDLE_BITS-1:0]       table_read_middle,

  // Counters
  input  logic [STAGE_COUNT-1:0][7:0]  stage_parity_count,
  input  logic [MEMORY_COUNT-1:0][7:0] memory_parity_count,
  input  logic [STAGE_COUNT-1:0][7:0]  unscheduled_count,
  output logic [STAGE_COUNT-1:0]       stage_parity_clear,
  output logic [MEMORY_COUNT-1:0]      memory_parity_clear,
  output logic [STAGE_COUNT-1:0]       unscheduled_clear
);

  logic select_control;
  logic select_status;
  logic select_response_lag;
  logic select_info;
  logic select_port_delay;
  logic select_stage_parity;
  logic select_memory_parity;
  logic select_unscheduled;
  logic select_schedule;
  logic mapped;
  logic start_refused;
  logic lag_refused;
  logic middle_refused;
  logic delay_refused;
  logic write_valid;
  logic status_write;
  logic lag_write;
  logic delay_write;
  logic write_refused;
  logic [15:0] status;
  logic [4:0] memory_index;
  logic [3:0] stage_index;
  logic [STAGE_COUNT-1:0] stage_hit;
  logic [MEMORY_COUNT-1:0] memory_hit;
  logic [7:0] stage_parity_value;
  logic [7:0] memory_parity_value;
  logic [7:0] unscheduled_value;
  logic [1:0] port_delay_value;
  logic [15:0] schedule_value;

  // Decode the address
  assign select_control = access_address == 16'h0000;
  assign select_status = access_address == 16'h0001;
  assign select_response_lag = access_address == 16'h0002;
  assign select_info = access_address == 16'h0003;
  assign select_port_delay = access_address[15:5] == 11'h008;
  assign select_stage_parity = access_address[15:4] == 12'h020;
  assign select_memory_parity = access_address[15:5] == 11'h011;
  assign select_unscheduled = access_address[15:4] == 12'h024;
  assign select_schedule = access_address[15:8] == 8'h10;

  assign mapped = select_control | select_status | select_response_lag | select_info | select_port_delay
                | select_stage_parity | select_memory_parity | select_unscheduled | select_schedule;

  assign memory_index = access_address[4:0];
  assign stage_index = access_address[3:0];

  always_comb begin
    for (int stage = 0; stage < STAGE_COUNT; stage++) begin
      stage_hit[stage] = stage_index == 4'(stage);
    end
    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      memory_hit[memory] = memory_index == 5'(memory);
    end
  end

  // Refuse writes
  assign start_refused = access_write_data[0] & !status_running & !status_checking & !drained;
  assign lag_refused = access_write_data[4:0] < 5'd8;
  assign middle_refused = access_write_data[15] & access_write_data[2:0] >= 3'(MIDDLE_COUNT);
  assign delay_refused = access_write_data[1:0] == 2'd3;
  assign access_refused = access_write & (!mapped
                                          | select_info
                                          | (select_control & start_refused)
                                          | ((select_response_lag | select_port_delay | select_schedule) & table_lock)
                                          | (select_response_lag & lag_refused)
                                          | (select_port_delay & delay_refused)
                                          | (select_schedule & middle_refused));

  // Enable each write from its own terms rather than from the refusal, which keeps
  // the long address decode off the write enables
  assign write_valid = access_valid & access_write;
  assign control_write = write_valid & select_control & !start_refused;
  assign control_run = access_write_data[0];
  assign status_write = write_valid & select_status;
  assign conflict_clear = status_write & access_write_data[3];
  assign lag_write = write_valid & select_response_lag & !table_lock & !lag_refused;
  assign delay_write = write_valid & select_port_delay & !table_lock & !delay_refused;
  assign table_write = write_valid & select_schedule & !table_lock & !middle_refused;

  // Flag refused writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_refused <= 1'b0;
    end else if (access_valid && access_refused) begin
      write_refused <= 1'b1;
    end else if (status_write && access_write_data[4]) begin
      write_refused <= 1'b0;
    end
  end

  assign status = {2'b00, conflict_rule, conflict_slot, 3'b000,
                   write_refused, conflict, drained, status_checking, status_running};

  // RESPONSE_LAG and PORT_DELAY. The next lag value also goes to the slot
  // decode, which runs one cycle ahead.
  always_comb begin
    if (!rst_n) begin
      response_lag_next = 5'd8;
    end else if (lag_write) begin
      response_lag_next = access_write_data[4:0];
    end else begin
      response_lag_next = response_lag;
    end
  end

  always_ff @(posedge clk) begin
    response_lag <= response_lag_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_delay <= '0;
    end else if (delay_write) begin
      port_delay[memory_index] <= access_write_data[1:0];
    end
  end

  // Schedule entry write
  assign table_index = access_address[7:0];
  assign table_write_valid = access_write_data[15];
  assign table_write_memory = access_write_data[12:8];
  assign table_write_middle = access_write_data[MIDDLE_BITS-1:0];

  always_comb begin
    schedule_value = '0;
    schedule_value[15] = table_read_valid;
    schedule_value[12:8] = table_read_memory;
    schedule_value[MIDDLE_BITS-1:0] = table_read_middle;
  end

  // Counter clears
  assign stage_parity_clear = stage_hit & {STAGE_COUNT{write_valid & select_stage_parity}};
  assign memory_parity_clear = memory_hit & {MEMORY_COUNT{write_valid & select_memory_parity}};
  assign unscheduled_clear = stage_hit & {STAGE_COUNT{write_valid & select_unscheduled}};

  // Select a counter or delay with AND-OR trees on the one-hot index
  always_comb begin
    stage_parity_value = '0;
    unscheduled_value = '0;
    for (int stage = 0; stage < STAGE_COUNT; stage++) begin
      stage_parity_value |= stage_parity_count[stage] & {8{stage_hit[stage]}};
      unscheduled_value |= unscheduled_count[stage] & {8{stage_hit[stage]}};
    end
    memory_parity_value = '0;
    port_delay_value = '0;
    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      memory_parity_value |= memory_parity_count[memory] & {8{memory_hit[memory]}};
      port_delay_value |= port_delay[memory] & {2{memory_hit[memory]}};
    end
  end

  // Read data, ORed from mutually exclusive selects to keep the read path shallow
  assign access_read_data = ({16{select_control}} & {15'd0, status_running | status_checking})
                          | ({16{select_status}} & status)
                          | ({16{select_response_lag}} & {11'd0, response_lag})
                          | ({16{select_info}} & 16'(MIDDLE_COUNT))
                          | ({16{select_port_delay}} & {14'd0, port_delay_value})
                          | ({16{select_stage_parity}} & {8'd0, stage_parity_value})
                          | ({16{select_memory_parity}} & {8'd0, memory_parity_value})
                          | ({16{select_unscheduled}} & {8'd0, unscheduled_value})
                          | ({16{select_schedule}} & schedule_value);

endmodule
