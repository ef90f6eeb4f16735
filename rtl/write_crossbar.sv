// The write crossbar picks one record per cycle, round-robin among the record FIFOs whose head is
// neither held nor already in the pipeline, and sends its pulse ID to the shot controller, whose
// answer gives the record's outcome two cycles later in the test stage: a record for an open shot
// goes through the write lane register to its source's bank, a late or out-of-window record is
// popped and counted, and any other record stays at the head of its FIFO until the shot state changes.
// Configuration entries of input 0 and rejected entries are popped at once, one per cycle.
module write_crossbar
  import monohull_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3:0]               fifo_empty,
  input  logic [4*ENTRY_WIDTH-1:0] fifo_data,
  output logic [3:0]               fifo_pop,

  output logic                     cfg_valid,
  output logic                     cfg_is_write,
  output logic [15:0]              cfg_addr,
  output logic [63:0]              cfg_data,

  output logic [3:0]               rejected,
  output logic                     record_late,
  output logic                     record_out_of_window,

  // Classification by the shot controller, which registers the query and answers in the test stage.
  // A writable record is accepted when the SRAM pins are free of bank commands in the next cycle.
  output logic [PULSE_WIDTH-1:0]   query_pulse_id,
  input  logic                     answer_writable,
  input  logic                     answer_accept,
  input  logic                     answer_late,
  input  logic                     answer_beyond,
  input  logic                     state_changed,

  // Write lane to the bank controllers, at the SRAM pins one cycle later
  output logic [15:0]              bank_write,
  output logic [7:0]               bank_write_address,
  output logic [63:0]              bank_write_data
);

  localparam int HEADER_LOW = 64;
  localparam int SOURCE_LOW = HEADER_LOW + 52;

  logic [ENTRY_WIDTH-1:0]    head [4];
  logic [3:0]                head_record;
  logic [3:0]                head_config;
  logic [3:0]                head_rejected;
  logic [3:0]                in_flight;
  logic [3:0]                eligible;
  logic [3:0]                rotated;
  logic [3:0]                first;
  logic                      earlier;
  logic [3:0]                grant;
  logic                      grant_valid;
  logic [1:0]                grant_input;
  logic [PULSE_WIDTH-1:0]    grant_pulse_id;
  logic [3:0]                grant_source;
  logic [FEATURES_WIDTH-1:0] grant_features;

  logic [1:0]                priority_q;
  logic [3:0]                held_q;

  logic [3:0]                query_input_q;
  logic [10:0]               query_pulse_id_q;
  logic [3:0]                query_source_q;
  logic [FEATURES_WIDTH-1:0] query_features_q;

  logic [3:0]                test_input_q;
  logic [10:0]               test_pulse_id_q;
  logic [15:0]               test_bank_q;
  logic [FEATURES_WIDTH-1:0] test_features_q;

  logic                      query_present;
  logic                      test_present;
  logic                      accept;
  logic                      late;
  logic                      beyond_window;
  logic                      retire;
  logic                      wait_for_change;

  logic [15:0]               lane_write_q;
  logic [7:0]                lane_address_q;
  logic [63:0]               lane_data_q;

  logic                      cfg_valid_q;
  logic                      cfg_is_write_q;
  logic [15:0]               cfg_addr_q;
  logic [63:0]               cfg_data_q;
  logic [3:0]                rejected_q;
  logic                      record_late_q;
  logic                      record_out_of_window_q;

  // FIFO heads
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head[n] = fifo_data[ENTRY_WIDTH*n +: ENTRY_WIDTH];
      head_record[n] = !fifo_empty[n] && (head[n][129:128] == KIND_RECORD);
      head_config[n] = !fifo_empty[n] && (n == 0) && ((head[n][129:128] == KIND_WRITE) || (head[n][129:128] == KIND_READ));
      head_rejected[n] = !fifo_empty[n] && !head_record[n] && !head_config[n];
    end
  end

  // Round-robin choice
  // The stage registers hold one-hot input selects, which are zero while the stage is empty. The
  // choice is made from registers alone and the kind of the head is checked beside the data, so a
  // head that is no record wastes its turn and enters no stage.
  assign in_flight = query_input_q | test_input_q;
  assign eligible = ~fifo_empty & ~held_q & ~in_flight;

  // Input priority_q comes first, then the others in ascending order from it.
  assign rotated = 4'({eligible, eligible} >> priority_q);

  always_comb begin
    earlier = 1'b0;
    for (int k = 0; k < 4; k++) begin
      first[k] = rotated[k] && !earlier;
      earlier = earlier || rotated[k];
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      grant[n] = first[2'(n) - priority_q];
    end
  end

  assign grant_valid = |eligible;

  always_comb begin
    grant_input = '0;
    grant_pulse_id = '0;
    grant_source = '0;
    grant_features = '0;
    for (int n = 0; n < 4; n++) begin
      grant_input = grant_input | ({2{grant[n]}} & 2'(n));
      grant_pulse_id = grant_pulse_id | ({PULSE_WIDTH{grant[n]}} & head[n][HEADER_LOW +: PULSE_WIDTH]);
      grant_source = grant_source | ({4{grant[n]}} & head[n][SOURCE_LOW +: 4]);
      grant_features = grant_features | ({FEATURES_WIDTH{grant[n]}} & head[n][FEATURES_WIDTH-1:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (grant_valid) begin
      priority_q <= grant_input + 2'd1;
    end
  end

  // Query stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_input_q <= '0;
      query_pulse_id_q <= '0;
      query_source_q <= '0;
      query_features_q <= '0;
    end else begin
      query_input_q <= grant & head_record;
      if (grant_valid) begin
        query_pulse_id_q <= grant_pulse_id[10:0];
        query_source_q <= grant_source;
        query_features_q <= grant_features;
      end
    end
  end

  // Test stage
  // A FIFO emptied by a receiver reset while its head was in the query stage takes the record with
  // it. One emptied in the test stage has its pop ignored, as if the reset had come a cycle later.
  assign query_present = |(query_input_q & ~fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_input_q <= '0;
      test_pulse_id_q <= '0;
      test_bank_q <= '0;
      test_features_q <= '0;
    end else begin
      test_input_q <= query_input_q & ~fifo_empty;
      test_bank_q <= query_present ? (16'b1 << query_source_q) : '0;
      if (query_present) begin
        test_pulse_id_q <= query_pulse_id_q;
        test_features_q <= query_features_q;
      end
    end
  end

  // Outcome
  assign test_present = |test_input_q;
  assign accept = test_present && answer_accept;
  assign late = test_present && answer_late;
  assign beyond_window = test_present && answer_beyond;
  assign retire = accept || late || beyond_window;

  // A writable record that meets a bank command is simply tried again. Every other record that is
  // not retired waits for a change of the shot state.
  assign wait_for_change = test_present && !retire && !answer_writable;

  // Held heads
  // The answer is one cycle older than the test, so a change seen in the test cycle may have made
  // it stale. The change therefore wins over the hold, and the record is tried again at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (state_changed || fifo_empty[n]) begin
          held_q[n] <= 1'b0;
        end else if (wait_for_change && test_input_q[n]) begin
          held_q[n] <= 1'b1;
        end
      end
    end
  end

  // FIFO pops
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      fifo_pop[n] = head_config[n] || head_rejected[n] || (retire && test_input_q[n]);
    end
  end

  // Bank write lane
  // The lane register lets the strobe and the entry cross to the macro block in a cycle of their own.
  // The entry is zero without a write, and the banks' clearing writes take their zeros from it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write_q <= '0;
      lane_address_q <= '0;
      lane_data_q <= '0;
    end else begin
      lane_write_q <= {16{answer_accept}} & test_bank_q;
      lane_address_q <= test_pulse_id_q[7:0];
      lane_data_q <= accept ? {1'b1, test_pulse_id_q[10:8], test_features_q} : '0;
    end
  end

  assign bank_write = lane_write_q;
  assign bank_write_address = lane_address_q;
  assign bank_write_data = lane_data_q;

  // Configuration and events
  // The configuration registers load every cycle, and cfg_valid marks an entry in them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_is_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
      rejected_q <= '0;
      record_late_q <= 1'b0;
      record_out_of_window_q <= 1'b0;
    end else begin
      cfg_valid_q <= head_config[0];
      cfg_is_write_q <= head[0][129:128] == KIND_WRITE;
      cfg_addr_q <= head[0][HEADER_LOW +: 16];
      cfg_data_q <= head[0][63:0];
      rejected_q <= head_rejected;
      record_late_q <= late;
      record_out_of_window_q <= beyond_window;
    end
  end

  assign query_pulse_id = grant_pulse_id;
  assign cfg_valid = cfg_valid_q;
  assign cfg_is_write = cfg_is_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign rejected = rejected_q;
  assign record_late = record_late_q;
  assign record_out_of_window = record_out_of_window_q;

endmodule
