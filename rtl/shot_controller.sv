// The shot controller queues the announced pulse IDs in ascending order and decides the close of the
// oldest one in the cycle in which it is due, at least 32 cycles after the previous close and only
// once the bank sweep after reset has ended. The decision is registered as the close strobe, which
// marks close cycle 0 and commands the read of every bank, and the clearing write follows in close
// cycle 1. Each cycle it also classifies the pulse ID queried by the write crossbar against the
// queue as it stands after that cycle's close decision, and answers in the next cycle.
module shot_controller
  import monohull_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tim_valid,
  input  logic [PULSE_WIDTH-1:0] tim_pulse_id,
  input  logic [4:0]             deadline,

  output logic                   shot_closed,
  output logic [PULSE_WIDTH-1:0] close_pulse_id,
  output logic                   timing_overrun,
  output logic                   timing_order,
  output logic                   sweep_done,
  output logic                   announced,
  output logic                   group_idle,

  // Bank commands, at the SRAM pins one cycle later. Commands write zeros unless they read.
  output logic                   command_enable,
  output logic                   command_read,
  output logic [7:0]             command_address,

  // Record classification, answered in the cycle after the query
  input  logic [PULSE_WIDTH-1:0] query_pulse_id,
  output logic                   answer_ready,
  output logic                   answer_open,
  output logic                   answer_window,
  output logic                   answer_announced,
  output logic                   answer_ahead,
  output logic                   state_changed
);

  localparam int AGE_WIDTH = $clog2(CLOSE_SPACING + 1);

  logic                   tim_valid_q;
  logic [PULSE_WIDTH-1:0] tim_pulse_id_q;

  logic [PULSE_WIDTH-1:0] queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_q;
  logic [PULSE_WIDTH:0]   head_deadline_q;
  logic [PULSE_WIDTH-1:0] last_q;
  logic                   announced_q;

  logic                   close_q;
  logic [PULSE_WIDTH-1:0] close_pulse_id_q;
  logic [AGE_WIDTH-1:0]   close_age_q;

  logic [7:0]             sweep_address_q;
  logic                   sweep_done_q;

  logic                   command_enable_q;
  logic                   command_read_q;
  logic [7:0]             command_address_q;

  logic                   timing_overrun_q;
  logic                   timing_order_q;
  logic                   state_changed_q;

  logic                   answer_ready_q;
  logic                   answer_open_q;
  logic                   answer_window_q;
  logic                   answer_announced_q;
  logic                   answer_ahead_q;

  logic                   increasing;
  logic                   queue_full;
  logic                   announce;
  logic                   due_by_announcement;
  logic                   due_by_last;
  logic                   due;
  logic                   close_allowed;
  logic                   decide;
  logic                   sweep_last;

  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [PULSE_WIDTH-1:0] queue_next [QUEUE_DEPTH];
  logic [PULSE_WIDTH-1:0] next_head;
  logic [4:0]             effective_deadline;

  logic [QUEUE_DEPTH-1:0] query_match;
  logic                   head_leaving;
  logic                   query_open;
  logic                   query_in_window;
  logic                   query_ahead;

  // Timing input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_valid_q <= 1'b0;
      tim_pulse_id_q <= '0;
    end else begin
      tim_valid_q <= tim_valid;
      tim_pulse_id_q <= tim_pulse_id;
    end
  end

  // Announcement
  assign increasing = !announced_q || (tim_pulse_id_q > last_q);
  assign queue_full = queue_valid_q[QUEUE_DEPTH-1];
  assign announce = tim_valid_q && increasing && !queue_full;

  // Due test
  assign due_by_announcement = {1'b0, tim_pulse_id_q} >= head_deadline_q;
  assign due_by_last = {1'b0, last_q} >= head_deadline_q;
  assign due = queue_valid_q[0] && (announce ? due_by_announcement : due_by_last);

  // Close decision
  assign close_allowed = !close_q && (close_age_q >= AGE_WIDTH'(CLOSE_SPACING - 1)) && sweep_done_q;
  assign decide = due && close_allowed;

  // Queue update
  // The decided head leaves the queue one cycle later, with the close strobe, so the wide shift
  // is selected by a register and not by the decision.
  assign shifted_valid = close_q ? (queue_valid_q >> 1) : queue_valid_q;
  assign queue_valid_next = announce ? {shifted_valid[QUEUE_DEPTH-2:0], 1'b1} : shifted_valid;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic shifted_in;
    logic insert;
    logic [PULSE_WIDTH-1:0] shifted_entry;

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign shifted_entry = close_q ? queue_q[i+1] : queue_q[i];
    end else begin : g_last
      assign shifted_entry = queue_q[i];
    end

    if (i == 0) begin : g_first
      assign shifted_in = 1'b1;
    end else begin : g_next
      assign shifted_in = shifted_valid[i-1];
    end

    assign insert = announce && !shifted_valid[i] && shifted_in;
    assign queue_next[i] = insert ? tim_pulse_id_q : shifted_entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_q[i] <= '0;
      end else begin
        queue_q[i] <= queue_next[i];
      end
    end
  end

  // Deadline of the next head
  assign effective_deadline = (deadline == 5'd0) ? 5'd1 : deadline;

  always_comb begin
    if (close_q) begin
      next_head = queue_valid_q[1] ? queue_q[1] : tim_pulse_id_q;
    end else begin
      next_head = queue_valid_q[0] ? queue_q[0] : tim_pulse_id_q;
    end
  end

  // Queue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      head_deadline_q <= '0;
      last_q <= '0;
      announced_q <= 1'b0;
    end else begin
      queue_valid_q <= queue_valid_next;
      head_deadline_q <= {1'b0, next_head} + (PULSE_WIDTH + 1)'(effective_deadline);
      if (announce) begin
        last_q <= tim_pulse_id_q;
        announced_q <= 1'b1;
      end
    end
  end

  // Close strobe and spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_q <= 1'b0;
      close_pulse_id_q <= '0;
      close_age_q <= AGE_WIDTH'(CLOSE_SPACING);
    end else begin
      close_q <= decide;
      if (decide) begin
        close_pulse_id_q <= queue_q[0];
      end
      if (close_q) begin
        close_age_q <= AGE_WIDTH'(1);
      end else if (close_age_q != AGE_WIDTH'(CLOSE_SPACING)) begin
        close_age_q <= close_age_q + AGE_WIDTH'(1);
      end
    end
  end

  // Bank sweep
  assign sweep_last = !sweep_done_q && (sweep_address_q == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address_q <= '0;
      sweep_done_q <= 1'b0;
    end else begin
      if (!sweep_done_q) begin
        sweep_address_q <= sweep_address_q + 8'd1;
      end
      if (sweep_last) begin
        sweep_done_q <= 1'b1;
      end
    end
  end

  // Bank commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable_q <= 1'b0;
      command_read_q <= 1'b0;
      command_address_q <= '0;
    end else begin
      if (decide) begin
        command_enable_q <= 1'b1;
        command_read_q <= 1'b1;
        command_address_q <= queue_q[0][7:0];
      end else if (close_q) begin
        command_enable_q <= 1'b1;
        command_read_q <= 1'b0;
        command_address_q <= close_pulse_id_q[7:0];
      end else if (!sweep_done_q) begin
        command_enable_q <= 1'b1;
        command_read_q <= 1'b0;
        command_address_q <= sweep_address_q;
      end else begin
        command_enable_q <= 1'b0;
        command_read_q <= 1'b0;
      end
    end
  end

  // Event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_overrun_q <= 1'b0;
      timing_order_q <= 1'b0;
      state_changed_q <= 1'b0;
    end else begin
      timing_overrun_q <= tim_valid_q && increasing && queue_full;
      timing_order_q <= tim_valid_q && !increasing;
      state_changed_q <= announce || decide || close_q || sweep_last;
    end
  end

  // Record classification
  // A head whose close is decided in this cycle, or was decided in the last one, is no longer open.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_match
    assign query_match[i] = queue_valid_q[i] && (query_pulse_id == queue_q[i]);
  end

  assign head_leaving = close_q || decide;
  assign query_open = (|query_match[QUEUE_DEPTH-1:1]) || (query_match[0] && !head_leaving);

  // The distances are used only for an ID at or after the head (window) or after the last
  // announced ID (ahead), so they never wrap below zero where they count.
  assign query_in_window = (query_pulse_id - queue_q[0]) < PULSE_WIDTH'(256);
  assign query_ahead = (query_pulse_id - last_q) < PULSE_WIDTH'(256);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_ready_q <= 1'b0;
      answer_open_q <= 1'b0;
      answer_window_q <= 1'b0;
      answer_announced_q <= 1'b0;
      answer_ahead_q <= 1'b0;
    end else begin
      answer_ready_q <= sweep_done_q && announced_q;
      answer_open_q <= query_open;
      answer_window_q <= query_in_window;
      answer_announced_q <= query_pulse_id <= last_q;
      answer_ahead_q <= query_ahead;
    end
  end

  // Outputs
  assign shot_closed = close_q;
  assign close_pulse_id = close_pulse_id_q;
  assign timing_overrun = timing_overrun_q;
  assign timing_order = timing_order_q;
  assign sweep_done = sweep_done_q;
  assign announced = announced_q;
  assign group_idle = close_age_q == AGE_WIDTH'(CLOSE_SPACING);
  assign command_enable = command_enable_q;
  assign command_read = command_read_q;
  assign command_address = command_address_q;
  assign answer_ready = answer_ready_q;
  assign answer_open = answer_open_q;
  assign answer_window = answer_window_q;
  assign answer_announced = answer_announced_q;
  assign answer_ahead = answer_ahead_q;
  assign state_changed = state_changed_q;

endmodule
