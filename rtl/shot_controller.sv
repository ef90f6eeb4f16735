// The shot controller queues the announced pulse IDs in ascending order and closes the oldest one once
// it is due, at least 32 cycles after the previous close and only after the bank sweep that follows
// reset. The due test of each cycle and the spacing of the next one give the close decision, which is
// registered together with the bank read command and becomes the close strobe, close cycle 0, one cycle
// later; the clearing write follows. Each cycle it also classifies the pulse ID that the write crossbar
// queried in the cycle before against the queue as it stands after that cycle's close decision, and
// answers with the record's outcome in the next cycle.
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

  // Bank commands, registered again in each bank and at the SRAM pins two cycles later. Commands
  // write zeros unless they read.
  output logic                   command_enable,
  output logic                   command_read,
  output logic [7:0]             command_address,

  // Record classification, answered two cycles after the query. An accepted record finds the SRAM
  // pins free of bank commands.
  input  logic [PULSE_WIDTH-1:0] query_pulse_id,
  output logic                   answer_writable,
  output logic                   answer_accept,
  output logic                   answer_late,
  output logic                   answer_beyond,
  output logic                   state_changed
);

  localparam int AGE_WIDTH = $clog2(CLOSE_SPACING + 1);
  localparam int COMPARE_WIDTH = 64;
  localparam int DEADLINE_LOW = 5;
  localparam int WINDOW_LOW = 8;

  logic                   tim_valid_q;
  logic [PULSE_WIDTH-1:0] tim_pulse_id_q;
  logic                   increasing_q;
  logic                   arrival_reaches_q;
  logic                   last_reaches_q;

  logic [PULSE_WIDTH-1:0] queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_q;
  logic [PULSE_WIDTH-1:0] last_q;
  logic                   announced_q;

  logic                   decide_q;
  logic                   close_q;
  logic                   queue_shift_q;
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

  logic [PULSE_WIDTH-1:0] query_pulse_id_q;
  logic                   answer_writable_q;
  logic                   answer_accept_q;
  logic                   answer_late_q;
  logic                   answer_beyond_q;

  logic                   increasing_next;
  logic                   queue_full;
  logic                   announce;
  logic [4:0]             effective_deadline;
  logic [COMPARE_WIDTH-1:0] head_high;
  logic [COMPARE_WIDTH-1:0] arrival_high;
  logic [DEADLINE_LOW:0]  head_deadline_low;
  logic [DEADLINE_LOW:0]  arrival_deadline_low;
  logic                   arrival_reaches_next;
  logic                   last_reaches_next;
  logic                   due;
  logic                   close_allowed;
  logic                   decide;
  logic                   sweep_last;
  logic                   command_enable_next;
  logic                   command_read_next;
  logic [7:0]             command_address_next;

  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] free_slot;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [PULSE_WIDTH-1:0] queue_next [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0] query_match;
  logic                   head_leaving;
  logic                   query_open;
  logic                   query_in_window;
  logic                   query_announced;
  logic                   query_ahead;
  logic                   answer_ready;

  // Comparisons
  // The built-in comparison comes out of synthesis as a chain as long as the word. These trees of
  // bit results keep the depth at the log of the width, and the successor test needs no adder.
  function automatic logic above(input logic [COMPARE_WIDTH-1:0] upper, input logic [COMPARE_WIDTH-1:0] lower);
    logic [COMPARE_WIDTH-1:0] greater;
    logic [COMPARE_WIDTH-1:0] equal;
    for (int i = 0; i < COMPARE_WIDTH; i++) begin
      greater[i] = upper[i] && !lower[i];
      equal[i] = upper[i] == lower[i];
    end
    for (int span = 1; span < COMPARE_WIDTH; span = span * 2) begin
      for (int i = 0; i < COMPARE_WIDTH; i = i + 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return greater[0];
  endfunction

  // Upper is lower + 1 when they differ in bits 0 to k alone and lower holds ones below bit k and
  // a zero at bit k.
  function automatic logic successor(input logic [COMPARE_WIDTH-1:0] upper, input logic [COMPARE_WIDTH-1:0] lower);
    logic [COMPARE_WIDTH:0] difference;
    logic                   run;
    logic                   carry;
    difference = {1'b0, upper ^ lower};
    run = &(~difference[COMPARE_WIDTH-1:1] | difference[COMPARE_WIDTH-2:0]);
    carry = &(~difference[COMPARE_WIDTH-1:0] | ~(lower ^ difference[COMPARE_WIDTH:1]));
    return difference[0] && run && carry;
  endfunction

  // A pulse ID reaches the deadline of a head, given by the head's high part and the sum of its low
  // part and the deadline. With a carry out of the sum the high bits must pass the head's by more
  // than one or equal its successor.
  function automatic logic reaches(input logic [PULSE_WIDTH-1:0] pulse_id, input logic [COMPARE_WIDTH-1:0] base_high,
                                   input logic [DEADLINE_LOW:0] low_sum);
    logic [COMPARE_WIDTH-1:0] pulse_high;
    logic                     low_reached;
    logic                     beyond_next;
    pulse_high = COMPARE_WIDTH'(pulse_id[PULSE_WIDTH-1:DEADLINE_LOW]);
    low_reached = pulse_id[DEADLINE_LOW-1:0] >= low_sum[DEADLINE_LOW-1:0];
    if (low_sum[DEADLINE_LOW]) begin
      beyond_next = above(pulse_high, base_high) && !successor(pulse_high, base_high);
      return beyond_next || (successor(pulse_high, base_high) && low_reached);
    end
    return above(pulse_high, base_high) || (pulse_high == base_high && low_reached);
  endfunction

  // A pulse ID at or after the base lies less than 256 above it
  function automatic logic in_window(input logic [PULSE_WIDTH-1:0] pulse_id, input logic [PULSE_WIDTH-1:0] base);
    logic [COMPARE_WIDTH-1:0] pulse_high;
    logic [COMPARE_WIDTH-1:0] base_high;
    pulse_high = COMPARE_WIDTH'(pulse_id[PULSE_WIDTH-1:WINDOW_LOW]);
    base_high = COMPARE_WIDTH'(base[PULSE_WIDTH-1:WINDOW_LOW]);
    if (pulse_high == base_high) begin
      return 1'b1;
    end
    return successor(pulse_high, base_high) && (pulse_id[WINDOW_LOW-1:0] < base[WINDOW_LOW-1:0]);
  endfunction

  // Tests of the timing input
  // The pulse ID at the port is compared with the last announced ID and with the head's deadline as
  // they stand after this cycle, and the results are registered beside the ID. So is the deadline
  // test of the last announced ID, which after an announcement is the registered test of the arrival.
  // Both deadline tests may be wrong for a head that a close strobe brings. They are right again
  // two cycles later, long before the spacing allows that head to close.
  assign effective_deadline = (deadline == 5'd0) ? 5'd1 : deadline;
  assign head_high = COMPARE_WIDTH'(queue_q[0][PULSE_WIDTH-1:DEADLINE_LOW]);
  assign arrival_high = COMPARE_WIDTH'(tim_pulse_id_q[PULSE_WIDTH-1:DEADLINE_LOW]);
  assign head_deadline_low = {1'b0, queue_q[0][DEADLINE_LOW-1:0]} + {1'b0, effective_deadline};
  assign arrival_deadline_low = {1'b0, tim_pulse_id_q[DEADLINE_LOW-1:0]} + {1'b0, effective_deadline};

  always_comb begin
    if (queue_valid_q[0]) begin
      arrival_reaches_next = reaches(tim_pulse_id, head_high, head_deadline_low);
    end else begin
      arrival_reaches_next = reaches(tim_pulse_id, arrival_high, arrival_deadline_low);
    end
    if (announce) begin
      last_reaches_next = arrival_reaches_q && queue_valid_q[0];
    end else begin
      last_reaches_next = reaches(last_q, head_high, head_deadline_low);
    end
  end

  always_comb begin
    if (announce) begin
      increasing_next = above(COMPARE_WIDTH'(tim_pulse_id), COMPARE_WIDTH'(tim_pulse_id_q));
    end else begin
      increasing_next = !announced_q || above(COMPARE_WIDTH'(tim_pulse_id), COMPARE_WIDTH'(last_q));
    end
  end

  // Timing input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_valid_q <= 1'b0;
      tim_pulse_id_q <= '0;
      increasing_q <= 1'b0;
      arrival_reaches_q <= 1'b0;
      last_reaches_q <= 1'b0;
    end else begin
      tim_valid_q <= tim_valid;
      tim_pulse_id_q <= tim_pulse_id;
      increasing_q <= increasing_next;
      arrival_reaches_q <= arrival_reaches_next;
      last_reaches_q <= last_reaches_next;
    end
  end

  // Announcement
  assign queue_full = queue_valid_q[QUEUE_DEPTH-1];
  assign announce = tim_valid_q && increasing_q && !queue_full;

  // Due test
  // An announced ID is above the last one, so it reaches the head's deadline whenever the last ID does.
  assign due = queue_valid_q[0] && ((announce && arrival_reaches_q) || last_reaches_q);

  // Close decision
  // The decision takes effect in the next cycle, so the spacing is checked for that cycle. The head is
  // the same in both cycles, because it changes only with a close strobe or with an announcement into
  // an empty queue. A decision in the sweep's last cycle would take the command of its last write.
  assign close_allowed = !decide_q && !close_q && (close_age_q >= AGE_WIDTH'(CLOSE_SPACING - 2)) && sweep_done_q;
  assign decide = due && close_allowed;

  // Queue update
  // The decided head leaves the queue one cycle later, with the close strobe, so the wide shift
  // is selected by a register and not by the decision. Every free slot takes the timing input, and
  // only the valid bit of the first one waits for the announcement test.
  assign shifted_valid = close_q ? (queue_valid_q >> 1) : queue_valid_q;
  assign free_slot = shifted_valid ^ {shifted_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign queue_valid_next = shifted_valid | ({QUEUE_DEPTH{announce}} & free_slot);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   kept;
    logic [PULSE_WIDTH-1:0] kept_entry;

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign kept = queue_shift_q ? queue_valid_q[i+1] : queue_valid_q[i];
      assign kept_entry = queue_shift_q ? queue_q[i+1] : queue_q[i];
    end else begin : g_last
      assign kept = !queue_shift_q && queue_valid_q[i];
      assign kept_entry = queue_q[i];
    end

    assign queue_next[i] = kept ? kept_entry : tim_pulse_id_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_q[i] <= '0;
      end else begin
        queue_q[i] <= queue_next[i];
      end
    end
  end

  // Queue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      last_q <= '0;
      announced_q <= 1'b0;
    end else begin
      queue_valid_q <= queue_valid_next;
      if (announce) begin
        last_q <= tim_pulse_id_q;
        announced_q <= 1'b1;
      end
    end
  end

  // Close strobe and spacing
  // A copy of the close strobe selects the queue shift, so the strobe itself keeps a light load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_q <= 1'b0;
      close_q <= 1'b0;
      queue_shift_q <= 1'b0;
      close_pulse_id_q <= '0;
      close_age_q <= AGE_WIDTH'(CLOSE_SPACING);
    end else begin
      decide_q <= decide;
      close_q <= decide_q;
      queue_shift_q <= decide_q;
      if (close_q) begin
        close_pulse_id_q <= queue_q[0];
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
  // After the sweep every command is the close read or the clearing write, which both address the
  // head. It leaves the queue with the close strobe.
  assign command_enable_next = decide || decide_q || !sweep_done_q;
  assign command_read_next = decide;
  assign command_address_next = sweep_done_q ? queue_q[0][7:0] : sweep_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable_q <= 1'b0;
      command_read_q <= 1'b0;
      command_address_q <= '0;
    end else begin
      command_enable_q <= command_enable_next;
      command_read_q <= command_read_next;
      command_address_q <= command_address_next;
    end
  end

  // Event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_overrun_q <= 1'b0;
      timing_order_q <= 1'b0;
      state_changed_q <= 1'b0;
    end else begin
      timing_overrun_q <= tim_valid_q && increasing_q && queue_full;
      timing_order_q <= tim_valid_q && !increasing_q;
      state_changed_q <= announce || decide_q || close_q || sweep_last;
    end
  end

  // Query register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_pulse_id_q <= '0;
    end else begin
      query_pulse_id_q <= query_pulse_id;
    end
  end

  // Record classification
  // A head whose close is decided in this cycle or the last one, or takes effect in this one, is no
  // longer open.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_match
    assign query_match[i] = queue_valid_q[i] && (query_pulse_id_q == queue_q[i]);
  end

  assign head_leaving = decide || decide_q || close_q;
  assign query_open = (|query_match[QUEUE_DEPTH-1:1]) || (query_match[0] && !head_leaving);

  // The windows are used only for an ID at or after the head (window) or after the last announced
  // ID (ahead).
  assign query_in_window = in_window(query_pulse_id_q, queue_q[0]);
  assign query_announced = !above(COMPARE_WIDTH'(query_pulse_id_q), COMPARE_WIDTH'(last_q));
  assign query_ahead = in_window(query_pulse_id_q, last_q);
  assign answer_ready = sweep_done_q && announced_q;

  // Outcome of the record
  // A record accepted in the next cycle reaches the SRAM pins three cycles later, as a command
  // registered here in the next cycle does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_writable_q <= 1'b0;
      answer_accept_q <= 1'b0;
      answer_late_q <= 1'b0;
      answer_beyond_q <= 1'b0;
    end else begin
      answer_writable_q <= answer_ready && query_open && query_in_window;
      answer_accept_q <= answer_ready && query_open && query_in_window && !command_enable_next;
      answer_late_q <= answer_ready && !query_open && query_announced;
      answer_beyond_q <= answer_ready && !query_open && !query_announced && !query_ahead;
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
  assign answer_writable = answer_writable_q;
  assign answer_accept = answer_accept_q;
  assign answer_late = answer_late_q;
  assign answer_beyond = answer_beyond_q;
  assign state_changed = state_changed_q;

endmodule
