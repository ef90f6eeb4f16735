// The write crossbar picks one record per cycle, round-robin among the record FIFOs whose head is
// neither held nor already in the pipeline, and sends its pulse ID to the shot controller. One
// cycle later the answer decides the record's outcome in the test stage: a record for an open shot
// is written into its source's bank in the next cycle, a late or out-of-window record is popped and
// counted, and any other record stays at the head of its FIFO until the shot state changes.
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

  // Classification by the shot controller, answered in the cycle after the query.
  // A bank command in the cycle of bank_busy reaches the SRAM pins in the next cycle.
  output logic [PULSE_WIDTH-1:0]   query_pulse_id,
  input  logic                     answer_ready,
  input  logic                     answer_open,
  input  logic                     answer_window,
  input  logic                     answer_announced,
  input  logic                     answer_ahead,
  input  logic                     state_changed,
  input  logic                     bank_busy,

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
  logic                      grant_valid;
  logic [1:0]                grant_input;

  logic [1:0]                priority_q;
  logic [3:0]                held_q;

  logic                      query_valid_q;
  logic [1:0]                query_input_q;
  logic [PULSE_WIDTH-1:0]    query_pulse_id_q;
  logic [3:0]                query_source_q;
  logic [FEATURES_WIDTH-1:0] query_features_q;

  logic                      test_valid_q;
  logic [1:0]                test_input_q;
  logic [10:0]               test_pulse_id_q;
  logic [3:0]                test_source_q;
  logic [FEATURES_WIDTH-1:0] test_features_q;

  logic                      test_present;
  logic                      writable;
  logic                      accept;
  logic                      late;
  logic                      beyond_window;
  logic                      retire;
  logic                      wait_for_change;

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
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      in_flight[n] = (query_valid_q && (query_input_q == 2'(n))) || (test_valid_q && (test_input_q == 2'(n)));
    end
  end

  assign eligible = head_record & ~held_q & ~in_flight;

  always_comb begin
    grant_valid = 1'b0;
    grant_input = priority_q;
    for (int k = 0; k < 4; k++) begin
      if (!grant_valid && eligible[priority_q + 2'(k)]) begin
        grant_valid = 1'b1;
        grant_input = priority_q + 2'(k);
      end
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
      query_valid_q <= 1'b0;
      query_input_q <= '0;
      query_pulse_id_q <= '0;
      query_source_q <= '0;
      query_features_q <= '0;
    end else begin
      query_valid_q <= grant_valid;
      if (grant_valid) begin
        query_input_q <= grant_input;
        query_pulse_id_q <= head[grant_input][HEADER_LOW +: PULSE_WIDTH];
        query_source_q <= head[grant_input][SOURCE_LOW +: 4];
        query_features_q <= head[grant_input][FEATURES_WIDTH-1:0];
      end
    end
  end

  // Test stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid_q <= 1'b0;
      test_input_q <= '0;
      test_pulse_id_q <= '0;
      test_source_q <= '0;
      test_features_q <= '0;
    end else begin
      test_valid_q <= query_valid_q;
      if (query_valid_q) begin
        test_input_q <= query_input_q;
        test_pulse_id_q <= query_pulse_id_q[10:0];
        test_source_q <= query_source_q;
        test_features_q <= query_features_q;
      end
    end
  end

  // Outcome
  // A FIFO emptied by a receiver reset while its head was in the pipeline takes the record with it.
  assign test_present = test_valid_q && !fifo_empty[test_input_q];
  assign writable = answer_ready && answer_open && answer_window;
  assign accept = test_present && writable && !bank_busy;
  assign late = test_present && answer_ready && !answer_open && answer_announced;
  assign beyond_window = test_present && answer_ready && !answer_open && !answer_announced && !answer_ahead;
  assign retire = accept || late || beyond_window;

  // A writable record that meets a bank command is simply tried again. Every other record that is
  // not retired waits for a change of the shot state.
  assign wait_for_change = test_present && !retire && !writable;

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
        end else if (wait_for_change && (test_input_q == 2'(n))) begin
          held_q[n] <= 1'b1;
        end
      end
    end
  end

  // FIFO pops
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      fifo_pop[n] = head_config[n] || head_rejected[n] || (retire && (test_input_q == 2'(n)));
    end
  end

  // Bank write lane
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      bank_write[s] = accept && (test_source_q == 4'(s));
    end
  end

  assign bank_write_address = test_pulse_id_q[7:0];
  assign bank_write_data = {1'b1, test_pulse_id_q[10:8], test_features_q};

  // Configuration and events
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
      if (head_config[0]) begin
        cfg_is_write_q <= head[0][129:128] == KIND_WRITE;
        cfg_addr_q <= head[0][HEADER_LOW +: 16];
        cfg_data_q <= head[0][63:0];
      end
      rejected_q <= head_rejected;
      record_late_q <= late;
      record_out_of_window_q <= beyond_window;
    end
  end

  assign query_pulse_id = query_pulse_id_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_is_write = cfg_is_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign rejected = rejected_q;
  assign record_late = record_late_q;
  assign record_out_of_window = record_out_of_window_q;

endmodule
