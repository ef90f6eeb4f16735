// Self-checking top-level testbench of monohull, one run for each +case or +test plusarg

module monohull_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Packets and bookkeeping records
  typedef struct packed {
    logic [63:0] beat1;
    logic [63:0] beat0;
    logic [1:0]  length;
    logic [31:0] tag;
  } packet_t;

  typedef struct packed {
    logic [31:0] index;
    logic [15:0] address;
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic        check;
  } read_entry_t;

  typedef struct packed {
    logic [63:0] value;
    logic [63:0] care;
    logic        may_be_lost;
  } veto_entry_t;

  localparam int KIND_OTHER = 0;
  localparam int KIND_RECORD = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_READ = 3;

  localparam int TAG_QUEUED = 0;
  localparam int TAG_OFFERED = 1;
  localparam int TAG_STARTED = 2;
  localparam int TAG_COMPLETE = 3;
  localparam int TAG_ABORTED = 4;

  localparam int READ_PENDING = 0;
  localparam int READ_ANSWERED = 1;
  localparam int READ_LOST = 2;
  localparam int READ_REMOVED = 3;
  localparam int READ_CANCELLED = 4;

  localparam int RBK_HIGH = 0;
  localparam int RBK_RANDOM = 1;
  localparam int RBK_LOW = 2;
  localparam int RBK_TAKE_ONE = 3;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_DEADLINE = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_SHOTS_CLOSED = 16'h0010;
  localparam logic [15:0] ADDR_LATE_RECORDS = 16'h0011;
  localparam logic [15:0] ADDR_OUT_OF_WINDOW = 16'h0012;
  localparam logic [15:0] ADDR_READ_DROPS = 16'h0013;
  localparam logic [15:0] ADDR_TIMING_OVERRUN = 16'h0014;
  localparam logic [15:0] ADDR_TIMING_ORDER = 16'h0015;
  localparam logic [15:0] ADDR_REJECTED = 16'h0018;

  localparam int OFFSET_L = 'h00;
  localparam int OFFSET_THRESHOLD = 'h10;
  localparam int OFFSET_SETUP = 'h11;
  localparam int OFFSET_CONTROL = 'h12;
  localparam int OFFSET_COMMIT = 'h13;
  localparam int OFFSET_MEAN = 'h20;
  localparam int OFFSET_COV = 'h40;

  // Bits 63:60 of every beat that is not a header are ignored by the block. We set them to the read
  // type, so a beat taken as a header by mistake answers on the readback output and is caught there.
  localparam logic [3:0] POISON = 4'h3;

  localparam int SETTLE_CYCLES = 64;
  localparam int RESET_PHASES = 8;

  // Clocks
  real period_ns = 6.25;
  logic clk = 1'b0;
  logic rx_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The receiver clock starts 1.3 ns late so that no edge of it meets an edge of clk.
  initial begin
    #1.3;
    forever #4.0 rx_clk = ~rx_clk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [3:0][63:0] rec_tdata = '0;
  logic [3:0] rec_tvalid = '0;
  logic [3:0] rec_tlast = '0;
  wire  [3:0] rec_tready;
  wire  [63:0] rbk_tdata;
  wire  rbk_tvalid;
  wire  rbk_tlast;
  logic rbk_tready = 1'b1;
  logic tim_valid = 1'b0;
  logic [47:0] tim_pulse_id = '0;
  wire  veto_valid;
  wire  [63:0] veto_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  monohull dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rec0_tdata(rec_tdata[0]),
    .rec0_tvalid(rec_tvalid[0]),
    .rec0_tlast(rec_tlast[0]),
    .rec0_tready(rec_tready[0]),
    .rec1_tdata(rec_tdata[1]),
    .rec1_tvalid(rec_tvalid[1]),
    .rec1_tlast(rec_tlast[1]),
    .rec1_tready(rec_tready[1]),
    .rec2_tdata(rec_tdata[2]),
    .rec2_tvalid(rec_tvalid[2]),
    .rec2_tlast(rec_tlast[2]),
    .rec2_tready(rec_tready[2]),
    .rec3_tdata(rec_tdata[3]),
    .rec3_tvalid(rec_tvalid[3]),
    .rec3_tlast(rec_tlast[3]),
    .rec3_tready(rec_tready[3]),
    .rbk_tdata(rbk_tdata),
    .rbk_tvalid(rbk_tvalid),
    .rbk_tlast(rbk_tlast),
    .rbk_tready(rbk_tready),
    .tim_valid(tim_valid),
    .tim_pulse_id(tim_pulse_id),
    .veto_valid(veto_valid),
    .veto_data(veto_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  int errors = 0;
  bit checks_on = 1'b0;
  int clk_cycle = 0;
  int num_groups = 0;
  string run_name = "";

  function automatic void fail(string message);
    errors = errors + 1;
    $error("t=%0.3f ns: %s", $realtime, message);
  endfunction

  // Reset state as the specification defines it: a side is in reset while its pin is low and
  // until the second rising edge of its own clock after the pin rises. In test_mode the reset
  // synchronizers pass the pin, so a side leaves reset as the pin rises.
  bit core_side_reset = 1'b1;
  bit rx_side_reset = 1'b1;

  // recN_tready must be low at every rx_clk edge while rst_n is low, whatever the phase of its fall,
  // and at the first two edges after it rises, while the receiver side still carries the core reset.
  bit carried_reset = 1'b1;
  int released_edges = 0;
  real core_fall_time = 0.0;
  int split_packets = 0;
  int core_edges = 0;
  int rx_edges = 0;
  int core_release_cycle = 0;

  // recN_tready after both pins are high again: the interface states that it rises five or six rx_clk
  // edges after them. So it is low at the first five edges, and with every record FIFO emptied by the
  // reset it is high on all four inputs at the seventh. Counted from the later pin's rise; -1 while a
  // pin is low.
  int both_high_edges = -1;
  int release_checks = 0;

  // Packet bookkeeping, by tag
  int next_tag = 1;
  int tag_kind[int];
  int tag_state[int];
  longint tag_pulse[int];
  int tag_source[int];
  logic [15:0] tag_address[int];
  logic [63:0] tag_value[int];
  logic [63:0] tag_previous[int];
  int tag_read_index[int];
  int tag_done_cycle[int];
  real tag_offer_time[int];
  bit tag_discard[int];

  // Link sources
  packet_t link_queue[4][$];
  packet_t link_current[4];
  bit [3:0] link_busy = '0;
  int link_beat[4] = '{0, 0, 0, 0};
  int link_wait_now[4] = '{0, 0, 0, 0};
  int link_wait_max[4] = '{0, 0, 0, 0};

  // Readback receiver
  int rbk_mode = RBK_HIGH;
  bit rbk_took_one = 1'b0;
  bit rbk_partial = 1'b0;
  bit rbk_presented = 1'b0;
  logic [15:0] rbk_header_address = '0;
  read_entry_t rbk_pending[$];
  int next_read_index = 0;
  int read_state[int];
  logic [63:0] read_value[int];
  int answers_received = 0;

  // Register values known to the bench, for reads of tracked registers
  logic [63:0] register_model[logic [15:0]];
  logic [63:0] register_alternative[logic [15:0]];

  // Announcements and due cycles. A shot holds its place in the queue of 32 until it closes, and
  // closes in its due cycle or 32 cycles after the previous close, whichever is later.
  bit any_accepted = 1'b0;
  longint last_accepted = 0;
  longint open_pulses[$];
  int unclosed_close[$];
  int last_close = -1000000;
  int due_cycle_of[longint];
  int deadline_now = 8;
  int last_tim_cycle = -1000000;
  real last_tim_time = 0.0;
  bit case_mode = 1'b0;
  bit case_pulse_expected[longint];

  // Veto words
  veto_entry_t veto_expect[$];
  logic [63:0] veto_word_of[longint];
  real veto_time_of[longint];
  int veto_words = 0;
  bit previous_veto_valid = 1'b0;
  int previous_veto_cycle = 0;
  int min_veto_spacing = 1000000;
  int spacing_at_min = 0;
  int latency_due[$];
  int latency_veto[$];
  int latency_previous[$];
  bit latency_after_sweep[$];

  // Case replay
  logic [63:0] case_veto_old[$];
  logic [63:0] case_veto_new[$];
  bit case_reload = 1'b0;
  bit case_switched = 1'b0;
  int case_veto_count = 0;
  int case_switch_index = -1;

  // Model-free shots: every enabled group g takes source g twice, with L zero, so its veto bit
  // and its missing bit are both set exactly when no record of source g was used for the shot.
  bit [7:0] group_enabled = '0;
  bit [15:0] shot_used[longint];
  bit [15:0] shot_unknown[longint];
  logic [59:0] last_features[16];

  // Continuous rules
  a_tready_known: assert property (@(posedge rx_clk) checks_on |-> !$isunknown(rec_tready))
    else fail("recN_tready unknown");

  a_rbk_known: assert property (@(posedge rx_clk) checks_on |-> !$isunknown(rbk_tvalid) && (!rbk_tvalid || !$isunknown({rbk_tdata, rbk_tlast})))
    else fail("rbk_tvalid, or rbk_tdata and rbk_tlast with it, unknown");

  a_rbk_low_in_reset: assert property (@(posedge rx_clk) (checks_on && rx_side_reset) |-> !rbk_tvalid)
    else fail("rbk_tvalid high while the receiver side is in reset");

  a_rbk_holds: assert property (@(posedge rx_clk) disable iff (!rx_rst_n || !checks_on) (rbk_tvalid && !rbk_tready) |=> (rbk_tvalid && $stable(rbk_tdata) && $stable(rbk_tlast)))
    else fail("rbk_tvalid fell or rbk_tdata or rbk_tlast changed before the handshake, without rx_rst_n");

  a_veto_known: assert property (@(posedge clk) checks_on |-> !$isunknown(veto_valid) && (!veto_valid || !$isunknown(veto_data)))
    else fail("veto_valid, or veto_data with it, unknown");

  a_veto_low_in_reset: assert property (@(posedge clk) (checks_on && core_side_reset) |-> !veto_valid)
    else fail("veto_valid high while the core side is in reset");

  // Watchdog
  real watchdog_us = 4000.0;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 4000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", run_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Reset tracking
  always @(negedge rst_n) begin
    carried_reset = 1'b1;
    core_fall_time = $realtime;
    core_side_reset = 1'b1;
    core_edges = 0;
    if (checks_on) core_reset_bookkeeping();
  end

  always @(posedge rst_n) released_edges = 0;

  always @(negedge rst_n or negedge rx_rst_n) both_high_edges = -1;
  always @(posedge rst_n or posedge rx_rst_n) if (rst_n === 1'b1 && rx_rst_n === 1'b1) both_high_edges = 0;

  always @(negedge rx_rst_n) begin
    rx_side_reset = 1'b1;
    rx_edges = 0;
    sources_reset();
    if (checks_on) receiver_reset_bookkeeping();
  end

  // Core clock: announcements and veto words
  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (rst_n === 1'b1) begin
      if (core_edges < 1000000) core_edges = core_edges + 1;
      if (core_side_reset && core_edges >= (test_mode === 1'b1 ? 1 : 2)) begin
        core_side_reset = 1'b0;
        core_release_cycle = clk_cycle;
      end
      if (tim_valid === 1'b1 && core_edges >= (test_mode === 1'b1 ? 1 : 3)) note_announcement(tim_pulse_id, clk_cycle);
    end
    if (checks_on && veto_valid === 1'b1) veto_word_seen(veto_data, clk_cycle);
  end

  // Receiver clock: handshakes
  always @(posedge rx_clk) begin
    if (rx_rst_n === 1'b1) begin
      if (rx_edges < 1000000) rx_edges = rx_edges + 1;
      if (rx_side_reset && rx_edges >= (test_mode === 1'b1 ? 1 : 2)) rx_side_reset = 1'b0;
    end
    check_tready();
    check_tready_release();
    links_posedge();
    if (rst_n === 1'b1 && released_edges < 2) released_edges = released_edges + 1;
    if (!receiver_in_carried_reset()) carried_reset = 1'b0;
    if (rx_rst_n === 1'b1) readback_posedge();
  end

  always @(negedge rx_clk) begin
    links_negedge();
    case (rbk_mode)
      RBK_HIGH: rbk_tready = 1'b1;
      RBK_RANDOM: rbk_tready = ($urandom % 4) != 0;
      RBK_LOW: rbk_tready = 1'b0;
      default: rbk_tready = !rbk_took_one;
    endcase
  end

  // Carried core reset at this rx_clk edge
  function automatic bit receiver_in_carried_reset();
    if (test_mode === 1'b1) return rst_n !== 1'b1;
    return carried_reset && (rst_n !== 1'b1 || released_edges < 2 || core_side_reset);
  endfunction

  // Ready in reset, sampled before this edge's handshakes
  function automatic void check_tready();
    if (!checks_on || rec_tready === 4'b0000) return;
    if (rx_side_reset)
      fail($sformatf("recN_tready %b high while the receiver side is in reset", rec_tready));
    else if (rst_n !== 1'b1)
      fail($sformatf("recN_tready %b high at an rx_clk edge %0.2f ns after rst_n fell, with rst_n still low (tvalid %b)",
                     rec_tready, $realtime - core_fall_time, rec_tvalid));
    else if (receiver_in_carried_reset())
      fail($sformatf("recN_tready %b high at rx_clk edge %0d after rst_n rose, in the carried core reset", rec_tready, released_edges + 1));
  endfunction

  // Ready after both pins rise, sampled before this edge's handshakes
  function automatic void check_tready_release();
    if (both_high_edges < 0 || both_high_edges >= 8) return;
    both_high_edges = both_high_edges + 1;
    if (!checks_on || test_mode === 1'b1) return;
    if (both_high_edges <= 5 && rec_tready !== 4'b0000)
      fail($sformatf("recN_tready %b high at rx_clk edge %0d after both reset pins rose, before the fifth", rec_tready, both_high_edges));
    if (both_high_edges == 7 && rec_tready !== 4'b1111)
      fail($sformatf("recN_tready %b at rx_clk edge 7 after both reset pins rose, not high on every emptied input", rec_tready));
    if (both_high_edges == 7) release_checks = release_checks + 1;
  endfunction

  // Link sources
  function automatic int new_tag(int kind);
    int tag;
    tag = next_tag;
    next_tag = next_tag + 1;
    tag_kind[tag] = kind;
    tag_state[tag] = TAG_QUEUED;
    tag_pulse[tag] = 0;
    tag_source[tag] = 0;
    tag_address[tag] = '0;
    tag_value[tag] = '0;
    tag_previous[tag] = '0;
    tag_read_index[tag] = -1;
    tag_done_cycle[tag] = 0;
    tag_offer_time[tag] = 0.0;
    tag_discard[tag] = 1'b0;
    return tag;
  endfunction

  function automatic void queue_packet(int link, logic [63:0] beat0, logic [63:0] beat1, int length, int tag);
    packet_t packet;
    packet.beat0 = beat0;
    packet.beat1 = beat1;
    packet.length = 2'(length);
    packet.tag = 32'(tag);
    link_queue[link].push_back(packet);
  endfunction

  function automatic int send_record(int link, longint pulse, int source, logic [59:0] features);
    int tag;
    tag = new_tag(KIND_RECORD);
    tag_pulse[tag] = pulse;
    tag_source[tag] = source;
    tag_value[tag] = {4'h0, features};
    queue_packet(link, {4'h1, 4'h0, 4'(source), 4'h0, 48'(pulse)}, {POISON, features}, 2, tag);
    return tag;
  endfunction

  function automatic int send_case_record(int link, longint pulse, int source, logic [63:0] features_beat);
    int tag;
    tag = new_tag(KIND_RECORD);
    tag_pulse[tag] = pulse;
    tag_source[tag] = source;
    tag_value[tag] = features_beat;
    queue_packet(link, {4'h1, 4'h0, 4'(source), 4'h0, 48'(pulse)}, features_beat, 2, tag);
    return tag;
  endfunction

  function automatic int send_write(logic [15:0] address, logic [63:0] value);
    int tag;
    tag = new_tag(KIND_WRITE);
    tag_address[tag] = address;
    tag_value[tag] = value;
    queue_packet(0, {4'h2, 44'h0, address}, value, 2, tag);
    return tag;
  endfunction

  // A packet with no bookkeeping beyond its handshakes, such as one that the block must reject
  function automatic int send_other(int link, logic [63:0] beat0, logic [63:0] beat1, int length);
    int tag;
    tag = new_tag(KIND_OTHER);
    queue_packet(link, beat0, beat1, length, tag);
    return tag;
  endfunction

  function automatic int send_read(logic [15:0] address, logic [63:0] value_a, logic [63:0] value_b, bit check);
    int tag;
    read_entry_t entry;
    tag = new_tag(KIND_READ);
    tag_address[tag] = address;
    entry.index = 32'(next_read_index);
    entry.address = address;
    entry.value_a = value_a;
    entry.value_b = value_b;
    entry.check = check;
    read_state[next_read_index] = READ_PENDING;
    read_value[next_read_index] = '0;
    tag_read_index[tag] = next_read_index;
    next_read_index = next_read_index + 1;
    rbk_pending.push_back(entry);
    queue_packet(0, {4'h3, 44'h0, address}, 64'h0, 1, tag);
    return tag;
  endfunction

  function automatic void links_posedge();
    int tag;
    for (int link = 0; link < 4; link++) begin
      if (rx_rst_n === 1'b1 && link_busy[link] && rec_tvalid[link] === 1'b1) begin
        if (rec_tready[link] === 1'b1) begin
          tag = int'(link_current[link].tag);
          if (link_beat[link] == 0) tag_state[tag] = TAG_STARTED;
          if (receiver_in_carried_reset()) beat_in_reset(tag);
          else if (link_beat[link] > 0 && tag_discard[tag]) split_packets = split_packets + 1;
          link_wait_now[link] = 0;
          if (link_beat[link] + 1 == int'(link_current[link].length)) begin
            tag_state[tag] = TAG_COMPLETE;
            tag_done_cycle[tag] = clk_cycle;
            link_busy[link] = 1'b0;
            packet_complete(tag);
          end else begin
            link_beat[link] = link_beat[link] + 1;
          end
        end else begin
          link_wait_now[link] = link_wait_now[link] + 1;
          if (link_wait_now[link] > link_wait_max[link]) link_wait_max[link] = link_wait_now[link];
        end
      end
    end
  endfunction

  // A beat taken in the core reset has already failed the tready check. Its packet is counted as lost
  // so that the failure is reported once.
  function automatic void beat_in_reset(int tag);
    if (tag_discard[tag]) return;
    tag_discard[tag] = 1'b1;
    if (tag_kind[tag] == KIND_READ) remove_read(tag_read_index[tag]);
  endfunction

  function automatic void links_negedge();
    for (int link = 0; link < 4; link++) begin
      if (rx_rst_n !== 1'b1) begin
        rec_tvalid[link] = 1'b0;
        rec_tlast[link] = 1'b0;
        rec_tdata[link] = '0;
      end else begin
        if (!link_busy[link] && link_queue[link].size() > 0) begin
          link_current[link] = link_queue[link].pop_front();
          link_busy[link] = 1'b1;
          link_beat[link] = 0;
          tag_state[int'(link_current[link].tag)] = TAG_OFFERED;
          tag_offer_time[int'(link_current[link].tag)] = $realtime;
        end
        if (link_busy[link]) begin
          rec_tvalid[link] = 1'b1;
          rec_tdata[link] = (link_beat[link] == 0) ? link_current[link].beat0 : link_current[link].beat1;
          rec_tlast[link] = (link_beat[link] + 1 == int'(link_current[link].length));
        end else begin
          rec_tvalid[link] = 1'b0;
          rec_tlast[link] = 1'b0;
          rec_tdata[link] = '0;
        end
      end
    end
  endfunction

  // The record sources share rx_rst_n: each drops the packet it is sending and starts the next
  // one with its header beat.
  function automatic void sources_reset();
    int tag;
    for (int link = 0; link < 4; link++) begin
      if (link_busy[link]) begin
        tag = int'(link_current[link].tag);
        tag_state[tag] = TAG_ABORTED;
        link_busy[link] = 1'b0;
        if (tag_kind[tag] == KIND_READ) remove_read(tag_read_index[tag]);
      end
      rec_tvalid[link] = 1'b0;
      rec_tlast[link] = 1'b0;
      rec_tdata[link] = '0;
    end
  endfunction

  function automatic bit links_idle();
    for (int link = 0; link < 4; link++) begin
      if (link_busy[link] || link_queue[link].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] register_mask(logic [15:0] address);
    if (address == ADDR_DEADLINE) return 64'h1F;
    if (address >= 16'h1000 && address[7:0] < 8'h09) return '1;
    if (address >= 16'h1000 && address[7:0] == 8'h10) return 64'hFFFF_FFFF;
    if (address >= 16'h1000 && address[7:0] == 8'h11) return 64'hFFFF;
    return '0;
  endfunction

  function automatic logic [63:0] register_reset_value(logic [15:0] address);
    if (address == ADDR_DEADLINE) return 64'd8;
    return '0;
  endfunction

  function automatic logic [63:0] known_register(logic [15:0] address);
    if (register_model.exists(address)) return register_model[address];
    return register_reset_value(address);
  endfunction

  function automatic logic [63:0] alternative_register(logic [15:0] address);
    if (register_alternative.exists(address)) return register_alternative[address];
    return known_register(address);
  endfunction

  function automatic void packet_complete(int tag);
    logic [63:0] mask;
    if (tag_discard[tag]) return;
    if (tag_kind[tag] == KIND_RECORD) begin
      if (!shot_used.exists(tag_pulse[tag])) shot_used[tag_pulse[tag]] = '0;
      shot_used[tag_pulse[tag]][tag_source[tag]] = 1'b1;
      last_features[tag_source[tag]] = tag_value[tag][59:0];
    end else if (tag_kind[tag] == KIND_WRITE) begin
      mask = register_mask(tag_address[tag]);
      if (mask != '0) begin
        tag_previous[tag] = known_register(tag_address[tag]);
        register_model[tag_address[tag]] = tag_value[tag] & mask;
        register_alternative.delete(tag_address[tag]);
      end
    end
  endfunction

  // Readback receiver
  function automatic void remove_read(int index);
    if (read_state.exists(index) && read_state[index] == READ_PENDING) read_state[index] = READ_REMOVED;
  endfunction

  function automatic void readback_posedge();
    if (!checks_on) return;
    rbk_presented = (rbk_tvalid === 1'b1) && !rbk_tready;
    if (rbk_tvalid === 1'b1 && rbk_tready) begin
      if (rbk_mode == RBK_TAKE_ONE) rbk_took_one = 1'b1;
      if (!rbk_partial) begin
        if (rbk_tdata[63:60] != 4'h4 || rbk_tdata[59:16] != '0 || rbk_tlast !== 1'b0)
          fail($sformatf("readback header %h tlast %b is not a read answer header", rbk_tdata, rbk_tlast));
        else begin
          rbk_partial = 1'b1;
          rbk_header_address = rbk_tdata[15:0];
        end
      end else begin
        rbk_partial = 1'b0;
        if (rbk_tlast !== 1'b1) fail($sformatf("readback value beat %h without tlast", rbk_tdata));
        answer_complete(rbk_header_address, rbk_tdata);
      end
    end
  endfunction

  function automatic void answer_complete(logic [15:0] address, logic [63:0] value);
    read_entry_t entry;
    int position;
    bit may_be_lost;
    bit cancelled_match;
    answers_received = answers_received + 1;
    cancelled_match = 1'b0;
    position = 0;
    while (position < rbk_pending.size()) begin
      entry = rbk_pending[position];
      if (read_state[int'(entry.index)] == READ_CANCELLED) begin
        if (entry.address == address && (!entry.check || value == entry.value_a || value == entry.value_b)) cancelled_match = 1'b1;
        read_state[int'(entry.index)] = READ_REMOVED;
      end
      if (read_state[int'(entry.index)] == READ_REMOVED) begin
        rbk_pending.delete(position);
        continue;
      end
      may_be_lost = read_state[int'(entry.index)] == READ_LOST;
      if (entry.address == address && (!entry.check || value == entry.value_a || value == entry.value_b)) begin
        read_state[int'(entry.index)] = READ_ANSWERED;
        read_value[int'(entry.index)] = value;
        for (int skipped = 0; skipped < position; skipped++) read_state[int'(rbk_pending[skipped].index)] = READ_LOST;
        for (int skipped = 0; skipped <= position; skipped++) void'(rbk_pending.pop_front());
        return;
      end
      if (!may_be_lost) begin
        if (cancelled_match)
          fail($sformatf("readback answer for %h, value %h, was queued before rst_n and came out after it, while the oldest outstanding read is of %h",
                         address, value, entry.address));
        else if (entry.address == address)
          fail($sformatf("read of %h answered %h, expected %h or %h", address, value, entry.value_a, entry.value_b));
        else
          fail($sformatf("answer for %h (value %h) while the oldest outstanding read is of %h", address, value, entry.address));
        read_state[int'(entry.index)] = READ_ANSWERED;
        read_value[int'(entry.index)] = value;
        for (int skipped = 0; skipped <= position; skipped++) void'(rbk_pending.pop_front());
        return;
      end
      position = position + 1;
    end
    if (cancelled_match)
      fail($sformatf("readback answer for %h, value %h, was queued before rst_n and came out after it", address, value));
    else
      fail($sformatf("unexpected readback answer for %h, value %h (a split or spliced packet, or an answer that should be lost)", address, value));
  endfunction

  // Register access on input 0
  task automatic wait_read(int index, int timeout_cycles);
    int waited;
    waited = 0;
    while (read_state[index] == READ_PENDING && waited < timeout_cycles) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (read_state[index] == READ_PENDING) begin
      fail($sformatf("no answer to read %0d within %0d cycles", index, timeout_cycles));
      read_state[index] = READ_REMOVED;
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [63:0] value);
    int tag;
    tag = send_read(address, '0, '0, 1'b0);
    wait_read(tag_read_index[tag], 20000);
    value = read_value[tag_read_index[tag]];
  endtask

  task automatic expect_register(logic [15:0] address, logic [63:0] expected, string what);
    logic [63:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_known_register(logic [15:0] address, string what);
    logic [63:0] value;
    logic [63:0] expected_a;
    logic [63:0] expected_b;
    expected_a = known_register(address);
    expected_b = alternative_register(address);
    read_register(address, value);
    if (value !== expected_a && value !== expected_b)
      fail($sformatf("%s: register %h reads %h, expected %h or %h", what, address, value, expected_a, expected_b));
    register_model[address] = value;
    register_alternative.delete(address);
  endtask

  // Delays computed from the current time are rounded to whole picoseconds first: Verilator's
  // scheduler lost a time slot on fractional ones.
  task automatic wait_until(real target);
    longint delay_ps;
    delay_ps = longint'((target - $realtime) * 1000.0);
    if (delay_ps > 0) #(delay_ps * 1ps);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_links_idle(int timeout_cycles);
    int waited;
    waited = 0;
    while (!links_idle() && waited < timeout_cycles) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!links_idle()) fail($sformatf("links still busy after %0d cycles (queues %0d %0d %0d %0d, busy %b, tready %b)", timeout_cycles,
                                      link_queue[0].size(), link_queue[1].size(), link_queue[2].size(), link_queue[3].size(), link_busy, rec_tready));
  endtask

  task automatic write_register(logic [15:0] address, logic [63:0] value);
    void'(send_write(address, value));
  endtask

  task automatic write_and_settle(logic [15:0] address, logic [63:0] value);
    void'(send_write(address, value));
    wait_links_idle(20000);
    wait_cycles(40);
  endtask

  function automatic logic [15:0] group_address(int group, int offset);
    return 16'h1000 + 16'(group * 256) + 16'(offset);
  endfunction

  // Timing input
  task automatic announce(longint pulse);
    @(negedge clk);
    tim_valid = 1'b1;
    tim_pulse_id = 48'(pulse);
    @(negedge clk);
    tim_valid = 1'b0;
  endtask

  // Raises tim_valid at a falling edge of clk so that the rising edge that samples it comes gap
  // cycles after the one that sampled the previous announcement.
  task automatic announce_after(longint pulse, int gap);
    @(negedge clk);
    while (clk_cycle + 1 < last_tim_cycle + gap) @(negedge clk);
    tim_valid = 1'b1;
    tim_pulse_id = 48'(pulse);
    @(negedge clk);
    tim_valid = 1'b0;
  endtask

  // Announcements in consecutive cycles: tim_valid stays high while the pulse ID changes at each
  // falling edge.
  task automatic announce_run(longint pulses[$], int gap);
    @(negedge clk);
    while (clk_cycle + 1 < last_tim_cycle + gap) @(negedge clk);
    foreach (pulses[index]) begin
      tim_valid = 1'b1;
      tim_pulse_id = 48'(pulses[index]);
      @(negedge clk);
    end
    tim_valid = 1'b0;
  endtask

  task automatic wait_tag_complete(int tag, int timeout_cycles);
    int waited;
    waited = 0;
    while (tag_state[tag] != TAG_COMPLETE && waited < timeout_cycles) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (tag_state[tag] != TAG_COMPLETE) fail($sformatf("packet %0d not taken within %0d cycles", tag, timeout_cycles));
  endtask

  // Shots that fall due on a DEADLINE write have no due cycle on the timing input.
  function automatic void set_deadline(int value);
    deadline_now = (value == 0) ? 1 : value;
    while (open_pulses.size() > 0 && last_accepted >= open_pulses[0] + deadline_now) begin
      due_cycle_of[open_pulses[0]] = -2;
      shot_falls_due(clk_cycle);
    end
  endfunction

  function automatic void shot_falls_due(int cycle);
    int close;
    void'(open_pulses.pop_front());
    close = (cycle > last_close + 32) ? cycle : last_close + 32;
    last_close = close;
    for (int index = 0; index < unclosed_close.size(); index++) begin
      if (unclosed_close[index] < 0) begin
        unclosed_close[index] = close;
        break;
      end
    end
  endfunction

  // In a case, an announcement that gets a veto word was taken; one that gets none was taken only
  // if the queue had room.
  function automatic void note_announcement(longint pulse, int cycle);
    last_tim_cycle = cycle;
    last_tim_time = $realtime;
    while (unclosed_close.size() > 0 && unclosed_close[0] >= 0 && unclosed_close[0] < cycle) void'(unclosed_close.pop_front());
    if (any_accepted && pulse <= last_accepted) return;
    if (case_mode && !case_pulse_expected.exists(pulse) && unclosed_close.size() >= 32) return;
    any_accepted = 1'b1;
    last_accepted = pulse;
    open_pulses.push_back(pulse);
    unclosed_close.push_back(-1);
    due_cycle_of[pulse] = -1;
    while (open_pulses.size() > 0 && pulse >= open_pulses[0] + deadline_now) begin
      due_cycle_of[open_pulses[0]] = cycle;
      shot_falls_due(cycle);
    end
  endfunction

  // Veto words
  function automatic void veto_word_seen(logic [63:0] word, int cycle);
    longint pulse;
    int due;
    veto_entry_t entry;
    pulse = longint'(word[47:0]);
    veto_words = veto_words + 1;
    veto_word_of[pulse] = word;
    veto_time_of[pulse] = $realtime;
    if (num_groups > 0 && num_groups < 8) begin
      if ((word[55:48] >> num_groups) != 0 || (word[63:56] >> num_groups) != 0)
        fail($sformatf("veto word %h sets bits of groups at or above NUM_GROUPS %0d", word, num_groups));
    end
    if (previous_veto_valid) begin
      if (cycle - previous_veto_cycle < 32)
        fail($sformatf("veto words %0d cycles apart, closes must be at least 32 apart (pulse %0d)", cycle - previous_veto_cycle, pulse));
      if (cycle - previous_veto_cycle < min_veto_spacing) begin
        min_veto_spacing = cycle - previous_veto_cycle;
        spacing_at_min = 0;
      end
      if (cycle - previous_veto_cycle == min_veto_spacing) spacing_at_min = spacing_at_min + 1;
    end
    if (due_cycle_of.exists(pulse)) due = due_cycle_of[pulse];
    else begin
      fail($sformatf("veto word %h for pulse %0d, which was never announced", word, pulse));
      due = -3;
    end
    if (due == -1) fail($sformatf("veto word for pulse %0d before the timing input made it due", pulse));
    latency_due.push_back(due);
    latency_veto.push_back(cycle);
    latency_previous.push_back(previous_veto_valid ? previous_veto_cycle : -1);
    latency_after_sweep.push_back(due >= core_release_cycle + 300);
    previous_veto_valid = 1'b1;
    previous_veto_cycle = cycle;

    if (case_mode) begin
      case_word_seen(word);
      return;
    end
    while (veto_expect.size() > 0) begin
      entry = veto_expect.pop_front();
      if ((word & entry.care) == (entry.value & entry.care)) return;
      if (!entry.may_be_lost) begin
        fail($sformatf("veto word %h, expected %h (care %h) for pulse %0d", word, entry.value, entry.care, longint'(entry.value[47:0])));
        return;
      end
    end
    fail($sformatf("unexpected veto word %h", word));
  endfunction

  function automatic void case_word_seen(logic [63:0] word);
    int index;
    index = veto_words - 1;
    if (index >= case_veto_count) begin
      fail($sformatf("veto word %0d (%h) beyond the %0d expected", index, word, case_veto_count));
      return;
    end
    if (!case_reload) begin
      if (word !== case_veto_old[index]) fail($sformatf("veto word %0d is %h, expected %h", index, word, case_veto_old[index]));
      return;
    end
    if (case_switched) begin
      if (word !== case_veto_new[index])
        fail($sformatf("veto word %0d is %h, expected the new set's %h (the new set took over at word %0d)", index, word, case_veto_new[index], case_switch_index));
    end else if (word !== case_veto_old[index]) begin
      if (word === case_veto_new[index]) begin
        case_switched = 1'b1;
        case_switch_index = index;
      end else begin
        fail($sformatf("veto word %0d is %h, expected the old set's %h or the new set's %h", index, word, case_veto_old[index], case_veto_new[index]));
      end
    end
  endfunction

  function automatic void expect_veto(logic [63:0] value, logic [63:0] care, bit may_be_lost);
    veto_entry_t entry;
    entry.value = value;
    entry.care = care;
    entry.may_be_lost = may_be_lost;
    veto_expect.push_back(entry);
  endfunction

  function automatic void expect_model_free(longint pulse);
    logic [7:0] missing;
    logic [7:0] care_groups;
    bit [15:0] used;
    bit [15:0] unknown;
    missing = '0;
    care_groups = '1;
    used = shot_used.exists(pulse) ? shot_used[pulse] : '0;
    unknown = shot_unknown.exists(pulse) ? shot_unknown[pulse] : '0;
    for (int group = 0; group < num_groups; group++) begin
      if (group_enabled[group]) begin
        if (unknown[group]) care_groups[group] = 1'b0;
        else if (!used[group]) missing[group] = 1'b1;
      end
    end
    expect_veto({missing, missing, 48'(pulse)}, {care_groups, care_groups, 48'hFFFF_FFFF_FFFF}, 1'b0);
  endfunction

  // Reset bookkeeping. A core reset clears every shot and register, and every packet that an
  // input had half taken is discarded. The packet on the wire whose header was not taken yet is
  // taken whole after the reset.
  function automatic void core_reset_bookkeeping();
    int tag;
    read_entry_t entry;
    bit on_rbk;
    veto_expect.delete();
    previous_veto_valid = 1'b0;
    any_accepted = 1'b0;
    open_pulses.delete();
    unclosed_close.delete();
    last_close = -1000000;
    due_cycle_of.delete();
    deadline_now = 8;
    shot_used.delete();
    shot_unknown.delete();
    group_enabled = '0;
    register_model.delete();
    register_alternative.delete();
    for (int link = 0; link < 4; link++) begin
      if (link_busy[link]) begin
        tag = int'(link_current[link].tag);
        if (tag_state[tag] == TAG_STARTED) begin
          tag_discard[tag] = 1'b1;
          if (tag_kind[tag] == KIND_READ) remove_read(tag_read_index[tag]);
        end
      end
    end
    // The answer on rbk finishes, and no other read taken before the reset is answered after it. The
    // answer on rbk is taken to be for the oldest read still waiting.
    on_rbk = rx_rst_n === 1'b1 && rbk_tvalid === 1'b1;
    for (int position = 0; position < rbk_pending.size(); position++) begin
      entry = rbk_pending[position];
      if (read_state[int'(entry.index)] != READ_PENDING && read_state[int'(entry.index)] != READ_LOST) continue;
      if (read_taken_after_reset(int'(entry.index))) continue;
      if (on_rbk && read_state[int'(entry.index)] == READ_PENDING) on_rbk = 1'b0;
      else read_state[int'(entry.index)] = READ_CANCELLED;
    end
  endfunction

  function automatic bit read_taken_after_reset(int index);
    foreach (tag_read_index[tag]) begin
      if (tag_read_index[tag] == index) return (tag_state[tag] == TAG_QUEUED || tag_state[tag] == TAG_OFFERED) && !tag_discard[tag];
    end
    return 1'b0;
  endfunction

  // A receiver reset empties every FIFO, so what completed shortly before it may or may not have
  // crossed. The clk side keeps its shots and registers.
  function automatic void receiver_reset_bookkeeping();
    read_entry_t entry;
    if (rbk_partial || rbk_presented) begin
      if (rbk_pending.size() > 0) remove_read(int'(rbk_pending[0].index));
    end
    rbk_partial = 1'b0;
    rbk_presented = 1'b0;
    for (int position = 0; position < rbk_pending.size(); position++) begin
      entry = rbk_pending[position];
      if (read_state[int'(entry.index)] == READ_PENDING && !read_taken_after_reset(int'(entry.index)))
        read_state[int'(entry.index)] = READ_LOST;
    end
    foreach (tag_state[tag]) begin
      if (tag_state[tag] == TAG_COMPLETE && !tag_discard[tag] && tag_done_cycle[tag] + SETTLE_CYCLES > clk_cycle) begin
        if (tag_kind[tag] == KIND_RECORD) begin
          if (!shot_unknown.exists(tag_pulse[tag])) shot_unknown[tag_pulse[tag]] = '0;
          shot_unknown[tag_pulse[tag]][tag_source[tag]] = 1'b1;
        end else if (tag_kind[tag] == KIND_WRITE && register_mask(tag_address[tag]) != '0) begin
          register_alternative[tag_address[tag]] = tag_previous[tag];
        end
      end
    end
  endfunction

  // Bring-up
  task automatic power_on_reset();
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #60;
    checks_on = 1'b1;
    #40;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic read_identity();
    logic [63:0] value;
    read_register(ADDR_ID, value);
    if (value[63:32] != 0 || value[31:16] != 16'h4D48 || value[15:8] != 0 || value[7:0] < 3 || value[7:0] > 8)
      fail($sformatf("ID reads %h, expected 0x4D48_00nn with nn from 3 to 8", value));
    num_groups = (value[7:0] >= 3 && value[7:0] <= 8) ? int'(value[7:0]) : 3;
    $display("ID %h, NUM_GROUPS %0d", value, num_groups);
  endtask

  task automatic wait_sweep(string what);
    logic [63:0] value;
    int polls;
    polls = 0;
    value = '0;
    while (polls < 40) begin
      read_register(ADDR_STATUS, value);
      if (value[0]) break;
      wait_cycles(16);
      polls = polls + 1;
    end
    if (!value[0]) fail($sformatf("%s: bank sweep not ended (STATUS %h)", what, value));
  endtask

  // Model-free traffic
  task automatic setup_model_free();
    write_register(ADDR_DEADLINE, {POISON, 55'h0, 5'd1});
    for (int group = 0; group < num_groups; group++) begin
      write_register(group_address(group, OFFSET_SETUP), {POISON, 44'h0, 8'h00, 4'(group), 4'(group)});
      write_register(group_address(group, OFFSET_CONTROL), {POISON, 60'h1});
      write_register(group_address(group, OFFSET_COMMIT), {POISON, 60'h1});
    end
    wait_links_idle(20000);
    wait_cycles(40);
    set_deadline(1);
    group_enabled = 8'((1 << num_groups) - 1);
    expect_register(ADDR_DEADLINE, 64'd1, "deadline written with ignored high bits");
    expect_register(group_address(0, OFFSET_CONTROL), 64'h101, "group 0 enabled and in effect");
    expect_register(group_address(0, OFFSET_COMMIT), 64'h0, "group 0 commit done");
  endtask

  function automatic logic [59:0] random_features();
    return {15'($urandom), 15'($urandom), 15'($urandom), 15'($urandom)};
  endfunction

  // One model-free shot
  task automatic model_free_shot(longint pulse, bit [15:0] sources);
    for (int source = 0; source < 16; source++) begin
      if (sources[source]) void'(send_record($urandom % 4, pulse, source, random_features()));
    end
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
    expect_model_free(pulse);
    announce(pulse + 1);
    wait_cycles(8);
  endtask

  task automatic model_free_shots(longint first_pulse, int count);
    bit [15:0] sources;
    for (int shot = 0; shot < count; shot++) begin
      sources = 16'($urandom);
      model_free_shot(first_pulse + shot, sources);
    end
  endtask

  // Case replay
  task automatic load_words(string path, inout logic [63:0] words[$], output bit found);
    int file;
    logic [63:0] word;
    words.delete();
    file = $fopen(path, "r");
    found = file != 0;
    if (!found) return;
    while ($fscanf(file, "%h\n", word) == 1) words.push_back(word);
    $fclose(file);
  endtask

  task automatic run_case(string name);
    string directory;
    logic [63:0] stimulus[$];
    logic [63:0] words[$];
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] value;
    bit found;
    int tag;
    int operation;
    int shots;
    longint pulses[$];
    if (!$value$plusargs("case_dir=%s", directory)) directory = "tests/cases";
    load_words({directory, "/", name, ".stim.hex"}, stimulus, found);
    if (!found || stimulus.size() < 2) begin
      fail($sformatf("cannot read %s/%s.stim.hex", directory, name));
      return;
    end
    load_words({directory, "/", name, ".veto.hex"}, words, found);
    if (!found || words.size() < 1 || words.size() != int'(words[0]) + 1) begin
      fail($sformatf("cannot read %s/%s.veto.hex, or its count does not match its lines", directory, name));
      return;
    end
    case_veto_count = int'(words[0]);
    for (int index = 1; index < words.size(); index++) case_veto_old.push_back(words[index]);
    load_words({directory, "/", name, ".veto_new.hex"}, words, found);
    if (found) begin
      if (words.size() != case_veto_count + 1 || int'(words[0]) != case_veto_count) begin
        fail("the new set's veto words do not match the old set's count");
        return;
      end
      case_reload = 1'b1;
      for (int index = 1; index < words.size(); index++) case_veto_new.push_back(words[index]);
    end
    foreach (case_veto_old[index]) case_pulse_expected[longint'(case_veto_old[index][47:0])] = 1'b1;
    $display("case %s: %0d operations, %0d veto words%s", name, stimulus.size() / 2, case_veto_count, case_reload ? ", old or new set" : "");

    rbk_mode = RBK_RANDOM;
    wait_cycles(300);
    read_identity();
    read_register(ADDR_STATUS, value);
    if (value !== 64'h1) fail($sformatf("STATUS reads %h before the first shot, expected sweep ended only (1)", value));
    case_mode = 1'b1;
    shots = 0;

    for (int position = 0; position + 1 < stimulus.size(); position += 2) begin
      word0 = stimulus[position];
      word1 = stimulus[position + 1];
      operation = int'(word0[63:56]);
      case (operation)
        1: begin
          tag = send_write(word0[15:0], word1);
          wait_tag_complete(tag, 200000);
          wait_cycles(40);
          if (word0[15:0] == ADDR_DEADLINE) set_deadline(int'(word1[4:0]));
        end
        2: begin
          pulses = '{longint'(word0[47:0])};
          while (position + 3 < stimulus.size() && stimulus[position + 2][63:56] == 8'h02 && stimulus[position + 3] == 64'd1) begin
            position += 2;
            pulses.push_back(longint'(stimulus[position][47:0]));
          end
          if (pulses.size() == 1) announce_after(pulses[0], int'(word1));
          else announce_run(pulses, int'(word1));
          shots = shots + pulses.size();
        end
        3: void'(send_case_record(int'(word0[53:52]), longint'(word0[47:0]), int'(word0[51:48]), word1));
        4: begin
          wait_links_idle(200000);
          wait_cycles(int'(word0[31:0]));
        end
        5: begin
          tag = send_read(word0[15:0], word1, word1, 1'b1);
          wait_read(tag_read_index[tag], 20000);
        end
        6: begin
          wait_links_idle(200000);
          wait_cycles(64);
        end
        0: begin
          wait_links_idle(200000);
          wait_cycles(2000);
          break;
        end
        default: fail($sformatf("operation %h at line %0d is unknown", operation, position));
      endcase
    end
    if (veto_words != case_veto_count) fail($sformatf("%0d veto words seen, %0d expected", veto_words, case_veto_count));
    if (case_reload) $display("reload: the new set took over at word %0d", case_switch_index);
    $display("case %s: %0d shots announced, %0d veto words", name, shots, veto_words);
  endtask

  // Latency and interval
  task automatic check_latency(bit workload);
    int latency;
    int expected;
    int checked;
    int together;
    latency = 1000000;
    checked = 0;
    together = 0;
    for (int index = 0; index < latency_due.size(); index++) begin
      if (latency_due[index] >= 0 && latency_after_sweep[index] && latency_veto[index] - latency_due[index] < latency)
        latency = latency_veto[index] - latency_due[index];
    end
    if (latency == 1000000) begin
      if (workload) fail("no veto word with a known due cycle");
      return;
    end
    for (int index = 0; index < latency_due.size(); index++) begin
      if (latency_due[index] < 0) continue;
      expected = latency_due[index] + latency;
      if (latency_previous[index] >= 0 && latency_previous[index] + 32 > expected) expected = latency_previous[index] + 32;
      if (!latency_after_sweep[index]) begin
        if (latency_veto[index] < expected) fail($sformatf("veto word %0d left at cycle %0d, before %0d", index, latency_veto[index], expected));
        continue;
      end
      checked = checked + 1;
      if (latency_veto[index] != expected)
        fail($sformatf("veto word %0d left %0d cycles after its due cycle %0d, expected at cycle %0d (latency %0d and closes 32 apart)",
                       index, latency_veto[index] - latency_due[index], latency_due[index], expected, latency));
      // Shots that fell due together with the one before them wait for its close by design.
      if (workload && latency_veto[index] - latency_due[index] != latency && !(index > 0 && latency_due[index] == latency_due[index - 1]))
        fail($sformatf("workload veto word %0d waited: latency %0d, not %0d", index, latency_veto[index] - latency_due[index], latency));
      if (workload && index > 0 && latency_due[index] == latency_due[index - 1]) together = together + 1;
    end
    if (latency > 32) fail($sformatf("veto latency %0d cycles, above 32", latency));
    if (workload) begin
      if (min_veto_spacing != 32) fail($sformatf("smallest spacing of veto words %0d cycles, expected 32", min_veto_spacing));
      $display("FIGURE shot_interval_cycles %0d", min_veto_spacing);
      $display("FIGURE veto_latency_cycles %0d", latency);
      $display("workload: %0d veto words at the smallest spacing, %0d shots due together with the one before", spacing_at_min, together);
    end
    $display("veto latency %0d cycles on %0d of %0d words, smallest spacing %0d", latency, checked, latency_due.size(), min_veto_spacing);
  endtask

  // Late race
  task automatic test_late_race();
    real deltas[$];
    real announce_time;
    real record_time;
    longint pulse;
    logic [63:0] late_before;
    logic [63:0] late_after;
    logic [63:0] word;
    int watched;
    int tags[4];
    int late_count;
    int unused;
    int records;
    int used_total;
    int late_total;
    real last_used_offset;
    real first_late_offset;
    real offset;

    wait_cycles(300);
    read_identity();
    wait_sweep("late race");
    setup_model_free();
    watched = (num_groups < 4) ? num_groups : 4;
    pulse = 5000;
    announce(pulse);
    wait_cycles(40);
    read_register(ADDR_LATE_RECORDS, late_before);
    used_total = 0;
    late_total = 0;
    last_used_offset = -1.0e9;
    first_late_offset = 1.0e9;

    // Offsets in ns of the record's header before the announcement: a few far ahead, then every
    // 5 ns across the window, then after it.
    deltas = '{625.0, 500.0, 400.0};
    for (real delta = 300.0; delta >= -100.0; delta -= 5.0) deltas.push_back(delta);
    deltas.push_back(-150.0);
    deltas.push_back(-250.0);

    for (int phase = 0; phase < 2; phase++) begin
      for (int trial = 0; trial < deltas.size(); trial++) begin
        if (phase == 1 && (trial % 2) == 1) continue;
        records = (phase == 0) ? 1 : watched;
        announce_time = $realtime + 700.0 + period_ns * 4;
        record_time = announce_time - deltas[trial];
        wait_until(record_time);
        for (int index = 0; index < records; index++) begin
          if (phase == 0) tags[index] = send_record(trial % 4, pulse, trial % watched, random_features());
          else tags[index] = send_record((index + trial / 2) % 4, pulse, index, random_features());
        end
        wait_until(announce_time);
        expect_late_race_word(pulse, records, phase == 0 ? trial % watched : 0);
        announce(pulse + 1);
        wait_cycles(100);
        wait_links_idle(2000);
        wait_cycles(20);
        read_register(ADDR_LATE_RECORDS, late_after);
        if (!veto_word_of.exists(pulse)) begin
          fail($sformatf("late race: no veto word for pulse %0d", pulse));
          pulse = pulse + 1;
          late_before = late_after;
          continue;
        end
        word = veto_word_of[pulse];
        announce_time = last_tim_time;
        late_count = int'(late_after[15:0]) - int'(late_before[15:0]);
        unused = 0;
        for (int index = 0; index < records; index++) begin
          if (word[56 + tag_source[tags[index]]]) unused = unused + 1;
          offset = tag_offer_time[tags[index]] - announce_time;
          if (phase == 0) begin
            if (!word[56 + tag_source[tags[index]]]) begin
              used_total = used_total + 1;
              if (offset > last_used_offset) last_used_offset = offset;
            end else begin
              late_total = late_total + 1;
              if (offset < first_late_offset) first_late_offset = offset;
            end
          end
          if (offset <= -400.0 && word[56 + tag_source[tags[index]]])
            fail($sformatf("late race: record offered %0.1f ns before the announcement was not used", -offset));
          if (tag_offer_time[tags[index]] > veto_time_of[pulse] && !word[56 + tag_source[tags[index]]])
            fail($sformatf("late race: record offered %0.1f ns after the announcement, after its veto word, was used", offset));
        end
        if (late_count != unused)
          fail($sformatf("late race: %0d of %0d records unused for pulse %0d (word %h), LATE_RECORDS grew by %0d (record %0.1f ns before the announcement)",
                         unused, records, pulse, word, late_count, -offset));
        late_before = late_after;
        pulse = pulse + 1;
      end
    end
    $display("late race: %0d single records used, %0d late; header offered last used at %0.1f ns, first late at %0.1f ns, from the announcing edge",
             used_total, late_total, last_used_offset, first_late_offset);
    if (used_total == 0 || late_total == 0) fail("late race: the sweep did not reach both outcomes");
    expect_register(ADDR_OUT_OF_WINDOW, 64'h0, "late race: no record out of window");
    expect_register(ADDR_TIMING_OVERRUN, 64'h0, "late race");
    expect_register(ADDR_TIMING_ORDER, 64'h0, "late race");
    for (int link = 0; link < 4; link++) expect_register(ADDR_REJECTED + 16'(link), 64'h0, "late race: nothing rejected");
    held_record_fill();
    reject_burst();
  endtask

  // Record FIFOs filled behind held records
  // Every input gets twelve records of shots not yet announced, which it must hold, so its FIFO fills past
  // its eight entries. Record n goes to input n % 4 as source n % NUM_GROUPS of the n / NUM_GROUPS-th shot
  // after the last announced one. Each source of each shot is then sent once, and a record that a FIFO
  // loses or overwrites leaves its source missing in a veto word.
  localparam int FILL_RECORDS = 12;

  function automatic int tags_complete(int tags[$]);
    int count;
    count = 0;
    foreach (tags[index]) if (tag_state[tags[index]] == TAG_COMPLETE) count = count + 1;
    return count;
  endfunction

  task automatic held_record_fill();
    longint pulse;
    int shots;
    int tags[4][$];
    int taken_at_stall[4];
    int edges;
    bit settled;
    logic [63:0] late_before;

    wait_links_idle(2000);
    wait_cycles(SETTLE_CYCLES);
    read_register(ADDR_LATE_RECORDS, late_before);
    pulse = last_accepted;
    shots = (4 * FILL_RECORDS + num_groups - 1) / num_groups;
    for (int record = 0; record < 4 * FILL_RECORDS; record++)
      tags[record % 4].push_back(send_record(record % 4, pulse + 1 + record / num_groups, record % num_groups, random_features()));

    // Back-pressure while the records are held
    taken_at_stall = '{-1, -1, -1, -1};
    edges = 0;
    do begin
      @(posedge rx_clk);
      #0.1;
      edges = edges + 1;
      settled = 1'b1;
      for (int link = 0; link < 4; link++) begin
        if (taken_at_stall[link] < 0 && link_wait_now[link] > 0) taken_at_stall[link] = tags_complete(tags[link]);
        if (link_wait_now[link] < 16 && tags_complete(tags[link]) < FILL_RECORDS) settled = 1'b0;
      end
    end while (!settled && edges < 2000);
    $display("FIFO fill: records taken before recN_tready fell %0d %0d %0d %0d, of %0d held on each input",
             taken_at_stall[0], taken_at_stall[1], taken_at_stall[2], taken_at_stall[3], FILL_RECORDS);
    for (int link = 0; link < 4; link++) begin
      if (taken_at_stall[link] < 0)
        fail($sformatf("FIFO fill: input %0d took all %0d held records without lowering rec%0d_tready", link, FILL_RECORDS, link));
      else if (taken_at_stall[link] < 8)
        fail($sformatf("FIFO fill: rec%0d_tready fell after %0d held records, the input must hold at least eight", link, taken_at_stall[link]));
    end

    // Release one shot at a time
    expect_model_free(pulse);
    for (int shot = 1; shot <= shots; shot++) begin
      announce(pulse + shot);
      wait_cycles(SETTLE_CYCLES);
      expect_model_free(pulse + shot);
    end
    announce(pulse + shots + 1);
    wait_cycles(8);
    wait_links_idle(2000);
    for (int link = 0; link < 4; link++) begin
      if (tags_complete(tags[link]) != FILL_RECORDS)
        fail($sformatf("FIFO fill: input %0d took %0d of its %0d records after the shots were announced", link, tags_complete(tags[link]), FILL_RECORDS));
    end
    expect_register(ADDR_LATE_RECORDS, late_before, "FIFO fill: no held record late");
    expect_register(ADDR_OUT_OF_WINDOW, 64'h0, "FIFO fill: no record out of window");
  endtask

  // Rejected packets back to back
  // Eight one-beat packets of unknown types leave every input on consecutive rx_clk edges. The FIFO is
  // empty before them and holds eight packets before tready may fall, so none of them waits.
  localparam int BURST_PACKETS = 8;

  task automatic reject_burst();
    logic [63:0] count_before[4];
    logic [63:0] count_after;
    int grown;

    wait_links_idle(2000);
    for (int link = 0; link < 4; link++) read_register(ADDR_REJECTED + 16'(link), count_before[link]);
    wait_cycles(SETTLE_CYCLES);
    link_wait_max = '{0, 0, 0, 0};
    for (int packet = 0; packet < BURST_PACKETS; packet++) begin
      for (int link = 0; link < 4; link++)
        void'(send_other(link, {4'(packet == 0 ? 0 : 4 + packet), 44'h0, 16'(packet)}, 64'h0, 1));
    end
    wait_links_idle(2000);
    wait_cycles(SETTLE_CYCLES);

    for (int link = 0; link < 4; link++) begin
      if (link_wait_max[link] != 0)
        fail($sformatf("reject burst: rec%0d_tready fell within %0d packets sent into an empty input", link, BURST_PACKETS));
      read_register(ADDR_REJECTED + 16'(link), count_after);
      grown = int'(16'(count_after[15:0] - count_before[link][15:0]));
      if (grown != BURST_PACKETS)
        fail($sformatf("reject burst: REJECTED_%0d grew by %0d after %0d back-to-back packets of unknown type, expected %0d",
                       link, grown, BURST_PACKETS, BURST_PACKETS));
    end
  endtask

  function automatic void expect_late_race_word(longint pulse, int records, int single_source);
    logic [7:0] missing;
    logic [7:0] care_groups;
    missing = group_enabled;
    care_groups = '1;
    for (int group = 0; group < 8; group++) begin
      if (records == 1 && group == single_source) care_groups[group] = 1'b0;
      if (records > 1 && group < records) care_groups[group] = 1'b0;
    end
    expect_veto({missing, missing, 48'(pulse)}, {care_groups, care_groups, 48'hFFFF_FFFF_FFFF}, 1'b0);
  endfunction

  // Readback stall
  task automatic test_readback_stall();
    logic [15:0] addresses[$];
    logic [63:0] values[$];
    int first_index;
    int reads;
    int answered;
    int prefix;
    int tag;
    longint pulse;
    real stall_end;
    logic [63:0] drops_before;
    logic [63:0] drops_after;
    logic [63:0] value;
    int shot;

    wait_cycles(300);
    read_identity();
    wait_sweep("readback stall");
    setup_model_free();
    for (int group = 0; group < num_groups; group++) begin
      for (int k = 0; k < 9; k++) begin
        value = {16'(group * 16 + k), 16'h5A00 + 16'(k), 16'(group), 16'hC3C3 ^ 16'(k * 257)};
        write_register(group_address(group, OFFSET_L + k), value);
        addresses.push_back(group_address(group, OFFSET_L + k));
        values.push_back(value);
      end
      value = {32'h0, 32'h7700_0000 + 32'(group)};
      write_register(group_address(group, OFFSET_THRESHOLD), value);
      addresses.push_back(group_address(group, OFFSET_THRESHOLD));
      values.push_back(value);
    end
    wait_links_idle(20000);
    wait_cycles(40);
    read_register(ADDR_READ_DROPS, drops_before);
    if (drops_before !== 64'h0) fail($sformatf("READ_DROPS reads %h before the stall", drops_before));

    pulse = 7000;
    announce(pulse);
    wait_cycles(8);
    rbk_mode = RBK_LOW;
    wait_cycles(4);
    stall_end = $realtime + 2000 * 8.0;
    fork
      begin
        wait_until(stall_end);
        rbk_mode = RBK_HIGH;
      end
    join_none
    link_wait_max[0] = 0;
    first_index = next_read_index;
    reads = 0;
    shot = 0;
    while ($realtime + 120 * period_ns < stall_end - 200.0) begin
      for (int read = 0; read < 6; read++) begin
        if (read == 2) void'(send_record(0, pulse, shot % num_groups, random_features()));
        void'(send_read(addresses[(reads) % addresses.size()], values[(reads) % addresses.size()], values[(reads) % addresses.size()], 1'b1));
        read_state[next_read_index - 1] = READ_LOST;
        reads = reads + 1;
      end
      void'(send_record(1 + (shot % 3), pulse, (shot + 1) % num_groups, random_features()));
      wait_links_idle(2000);
      if (rbk_mode != RBK_LOW) fail("readback stall: input 0 took its packets only after rbk_tready rose");
      wait_cycles(SETTLE_CYCLES);
      expect_model_free(pulse);
      announce(pulse + 1);
      pulse = pulse + 1;
      shot = shot + 1;
    end
    $display("readback stall: %0d reads and %0d records on input 0 while rbk_tready was low, longest wait for tready %0d rx cycles",
             reads, shot, link_wait_max[0]);
    wait_until(stall_end + 1.0);
    wait_cycles(3000);
    answered = 0;
    prefix = 0;
    for (int index = first_index; index < first_index + reads; index++) begin
      if (read_state[index] == READ_ANSWERED) begin
        answered = answered + 1;
        if (prefix == index - first_index) prefix = prefix + 1;
      end
    end
    if (answered != prefix) fail($sformatf("readback stall: %0d answers came out, but not the first %0d reads in order", answered, answered));
    read_register(ADDR_READ_DROPS, drops_after);
    $display("readback stall: %0d answers queued and delivered, %0d reads dropped, READ_DROPS %0d", answered, reads - answered, int'(drops_after[15:0]));
    if (reads - answered == 0) fail("readback stall: no read was dropped, so the queue was never full");
    if (drops_after !== 64'(reads - answered)) fail($sformatf("readback stall: READ_DROPS reads %h, expected %0d", drops_after, reads - answered));
    expect_register(ADDR_LATE_RECORDS, 64'h0, "readback stall: no record late");
    model_free_shots(pulse, 3);

    // Packets whose header holds an address far above the last pulse ID: reads on input 0, and a read
    // on input 1 and a write on input 2, which are rejected. Only records count as out of window.
    expect_register(16'hFFFF, 64'h0, "readback stall: unmapped address");
    expect_register(16'h8000, 64'h0, "readback stall: unmapped address");
    void'(send_other(1, {4'h3, 44'h0, 16'hFFFF}, 64'h0, 1));
    void'(send_other(2, {4'h2, 44'h0, 16'hF000}, {POISON, 60'h1}, 2));
    wait_links_idle(2000);
    wait_cycles(SETTLE_CYCLES);
    expect_register(ADDR_OUT_OF_WINDOW, 64'h0, "readback stall: no record out of window");
    expect_register(ADDR_REJECTED, 64'h0, "readback stall: nothing rejected on input 0");
    expect_register(ADDR_REJECTED + 16'd1, 64'h1, "readback stall: read on input 1 rejected");
    expect_register(ADDR_REJECTED + 16'd2, 64'h1, "readback stall: write on input 2 rejected");
    expect_register(ADDR_REJECTED + 16'd3, 64'h0, "readback stall: nothing rejected on input 3");
    expect_register(ADDR_TIMING_OVERRUN, 64'h0, "readback stall");
    expect_register(ADDR_TIMING_ORDER, 64'h0, "readback stall");
    model_free_shots(pulse + 3, 2);
    mean_write_race(pulse + 5);
  endtask

  // MEAN_0 written against a shot's update
  // Group 0 takes sources 2 and 3 with update shift 1, and feature 0 of source 2 is x. MEAN_0 is loaded
  // with the old mean well ahead of each shot and then written with V, and the announcement that closes
  // the shot moves one cycle earlier at each step, so that the write lands one cycle later against the
  // close. The mean must come out as the update from V while the write lands before the update reads
  // MEAN_0, then as the update from the old mean, then as V, and never as anything else. The veto word
  // of each shot must move with the announcement.
  localparam int RACE_LATEST = 8;
  localparam int RACE_STEPS = 14;

  function automatic string race_outcome(int outcome);
    case (outcome)
      0: return "the update from V";
      1: return "the update from the old mean";
      default: return "V";
    endcase
  endfunction

  function automatic logic [22:0] mean_update(logic [22:0] mean, logic [14:0] feature, int shift);
    longint difference;
    difference = (longint'(feature) <<< 8) - longint'(mean);
    return 23'(longint'(mean) + (difference >>> shift));
  endfunction

  task automatic mean_write_race(longint pulse);
    int outcome;
    int previous;
    int lead;
    int previous_lead;
    int window_offset;
    int seen[3];
    logic [22:0] result;

    $display("mean race: group 0 on sources 2 and 3, update shift 1");
    for (int k = 0; k < 9; k++) write_register(group_address(0, OFFSET_L + k), 64'h0);
    write_register(group_address(0, OFFSET_THRESHOLD), {POISON, 60'h0});
    write_register(group_address(0, OFFSET_SETUP), {POISON, 44'h0, 16'h1032});
    write_register(group_address(0, OFFSET_COMMIT), {POISON, 60'h1});
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
    expect_register(group_address(0, OFFSET_COMMIT), 64'h0, "mean race: group 0 commit done");
    expect_register(group_address(0, OFFSET_CONTROL), 64'h101, "mean race: group 0 enabled and not frozen");

    // Sweep with the defect's own values
    previous = 0;
    seen = '{0, 0, 0};
    window_offset = RACE_LATEST + 1;
    previous_lead = 0;
    for (int offset = RACE_LATEST; offset > RACE_LATEST - RACE_STEPS; offset--) begin
      mean_race_trial(pulse, offset, 23'h2908bf, 23'h736638, 15'd19422, outcome, lead, result);
      if (offset < RACE_LATEST && lead != previous_lead - 1)
        fail($sformatf("mean race: veto word %0d cycles after the write was queued, after %0d at the step before", lead, previous_lead));
      previous_lead = lead;
      if (outcome >= 0) begin
        if (outcome < previous)
          fail($sformatf("mean race: MEAN_0 reads %h, %s, with the announcement %0d cycles after the write was queued, after %s at a later announcement",
                         result, race_outcome(outcome), offset, race_outcome(previous)));
        if (outcome == 1 && seen[1] == 0) window_offset = offset + 1;
        seen[outcome] = seen[outcome] + 1;
        if (outcome > previous) previous = outcome;
      end
      pulse = pulse + 1;
    end
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
      fail($sformatf("mean race: across the sweep MEAN_0 came out %0d times as the update from V, %0d times as the update from the old mean and %0d times as V, expected each at least once",
                     seen[0], seen[1], seen[2]));

    // Other values, at the last step before the update from the old mean
    if (window_offset <= RACE_LATEST) begin
      mean_race_trial(pulse, window_offset, 23'h0012ab, 23'h7ff0c1, 15'd3, outcome, lead, result);
      if (outcome > 0)
        fail($sformatf("mean race: MEAN_0 reads %h with the announcement %0d cycles after the write was queued, expected the update from V %h",
                       result, window_offset, mean_update(23'h7ff0c1, 15'd3, 1)));
      pulse = pulse + 1;
    end

    write_register(group_address(0, OFFSET_SETUP), {POISON, 60'h0});
    write_register(group_address(0, OFFSET_COMMIT), {POISON, 60'h1});
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
    model_free_shots(pulse, 2);
  endtask

  // One shot with a MEAN_0 write. The write is queued on a 200 ns grid, on which the edges of both clocks
  // repeat at their rated periods, so that it always lands the same number of cycles later, and the
  // announcement that closes the shot comes announce_offset cycles after the grid point. outcome is the
  // index of the result in race_outcome, or -1 for none of them, and lead counts the cycles from the
  // grid point to the shot's veto word.
  task automatic mean_race_trial(longint pulse, int announce_offset, logic [22:0] old_mean, logic [22:0] written,
                                 logic [14:0] feature, output int outcome, output int lead, output logic [22:0] result);
    logic [59:0] features;
    logic [63:0] value;
    logic [22:0] from_written;
    logic [22:0] from_old;
    real start;
    for (int source = 0; source < (num_groups > 4 ? num_groups : 4); source++) begin
      features = random_features();
      if (source == 2) features[14:0] = feature;
      void'(send_record(source % 4, pulse, source, features));
    end
    write_register(group_address(0, OFFSET_MEAN), {POISON, 37'h0, old_mean});
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
    expect_model_free(pulse);

    start = 200.0 * real'(longint'($realtime / 200.0) + 2);
    fork
      begin
        wait_until(start);
        write_register(group_address(0, OFFSET_MEAN), {POISON, 37'h0, written});
      end
      begin
        wait_until(start + announce_offset * period_ns - 1.0);
        announce(pulse + 1);
      end
    join
    wait_links_idle(20000);
    wait_cycles(60);
    read_register(group_address(0, OFFSET_MEAN), value);
    result = value[22:0];
    lead = veto_time_of.exists(pulse) ? int'((veto_time_of[pulse] - start) / period_ns) : -1000;

    from_written = mean_update(written, feature, 1);
    from_old = mean_update(old_mean, feature, 1);
    outcome = result === from_written ? 0 : result === from_old ? 1 : result === written ? 2 : -1;
    $display("mean race: MEAN_0 = %h written, announcement %0d cycles and veto word %0d cycles after, old mean %h, x %0d: reads %h (from V %h, from the old mean %h)",
             written, announce_offset, lead, old_mean, feature, result, from_written, from_old);
    if (outcome < 0)
      fail($sformatf("mean race: MEAN_0 reads %h after a write of %h with the announcement %0d cycles after it, which is none of V, the update from V (%h) or the update from the old mean %h (%h)",
                     result, written, announce_offset, from_written, old_mean, from_old));
  endtask

  // Reset points: 0 header offered, 1 header taken, 2 packet taken whole
  task automatic strike_reset(bit core, bit receiver, int tag, int point, real length_ns);
    wait_for_point(tag, point);
    if (core) rst_n = 1'b0;
    if (receiver) rx_rst_n = 1'b0;
    #(length_ns);
  endtask

  task automatic wait_for_point(int tag, int point);
    int waited;
    waited = 0;
    if (point == 0) begin
      while (tag_state[tag] != TAG_OFFERED && waited < 100000) begin
        @(negedge rx_clk);
        #0.1;
        waited = waited + 1;
      end
      #1.9;
    end else begin
      while (!(tag_state[tag] == TAG_COMPLETE || (point == 1 && tag_state[tag] == TAG_STARTED)) && waited < 100000) begin
        @(posedge rx_clk);
        #0.1;
        waited = waited + 1;
      end
      #0.9;
    end
    if (waited >= 100000) fail($sformatf("reset trial: packet %0d never reached point %0d", tag, point));
  endtask

  // Releases rst_n half a nanosecond after a falling edge of clk and drives tim_valid at the
  // first three rising edges after it: the first two announcements must be ignored.
  task automatic release_core(longint pulse);
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    #0.1;
    tim_valid = 1'b1;
    tim_pulse_id = 48'(pulse + 100);
    @(negedge clk);
    tim_pulse_id = 48'(pulse + 101);
    @(negedge clk);
    tim_pulse_id = 48'(pulse);
    @(negedge clk);
    tim_valid = 1'b0;
  endtask

  task automatic release_receiver();
    @(posedge rx_clk);
    #1.0;
    rx_rst_n = 1'b1;
  endtask

  task automatic presend_source_2(longint pulse);
    void'(send_record(1, pulse, 2, random_features()));
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
  endtask

  function automatic int trial_packet(int kind, int trial, longint pulse, logic [63:0] value);
    if (kind == KIND_RECORD) return send_record(trial % 4, pulse, 0, random_features());
    if (kind == KIND_WRITE) return send_write(group_address(0, OFFSET_THRESHOLD), value);
    return 0;
  endfunction

  task automatic test_reset_core();
    longint pulse;
    int tag;
    int trial;
    logic [63:0] value;
    real phase;
    real strike_time;
    string kind_name;
    string names[3];
    names = '{"header offered", "header taken", "packet taken"};

    wait_cycles(300);
    read_identity();
    wait_sweep("reset_core");
    setup_model_free();
    pulse = 9000;
    announce(pulse);
    wait_cycles(40);
    model_free_shots(pulse, 2);
    pulse = pulse + 2;
    trial = 0;

    // Records and register writes
    // Points 0 to 2 strike at a beat of the packet. The later points strike while all four inputs are
    // in mid-packet, at a phase of rx_clk that steps by 0.5 ns over both kinds, from 0.25 ns after an
    // edge to 0.25 ns before the next one.
    for (int kind = KIND_RECORD; kind <= KIND_WRITE; kind++) begin
      for (int point = 0; point < 3 + RESET_PHASES; point++) begin
        phase = (kind == KIND_RECORD ? 0.25 : 0.75) + 1.0 * (point - 3);
        kind_name = kind == KIND_RECORD ? "record" : "register write";
        if (point < 3) $display("reset_core: %s, %s", kind_name, names[point]);
        else $display("reset_core: %s queued behind a record on every input, rst_n %0.2f ns after the edge that took the headers", kind_name, phase);
        presend_source_2(pulse);
        for (int source = 8; source < 12; source++) void'(send_record(source % 4, pulse, source, random_features()));
        value = {POISON, 28'h0, 32'hA500_0000 + 32'(trial)};
        if (point < 3) begin
          tag = trial_packet(kind, trial, pulse, value);
          strike_reset(1'b1, 1'b0, tag, point, 125.0);
        end else begin
          wait_links_idle(20000);
          @(posedge rx_clk);
          #0.5;
          for (int link = 0; link < 4; link++) void'(send_record(link, pulse, 12 + link, random_features()));
          tag = trial_packet(kind, trial, pulse, value);
          @(posedge rx_clk);
          strike_time = $realtime + phase;
          wait_until(strike_time);
          if (rec_tvalid !== 4'b1111 || link_busy !== 4'b1111)
            fail($sformatf("reset_core: inputs not all in mid-packet as rst_n falls (tvalid %b)", rec_tvalid));
          rst_n = 1'b0;
          wait_until(strike_time + 125.0);
        end

        // Offered in the reset
        void'(send_record((trial + 2) % 4, pulse, 1, random_features()));
        void'(send_write(group_address(num_groups - 1, OFFSET_THRESHOLD), {POISON, 28'h0, 32'h6B00_0000 + 32'(trial)}));
        release_core(pulse);
        after_core_reset(pulse, kind, point, value);
        // A packet whose header was not taken when rst_n fell is taken whole after the release
        if ((point == 0 || point > 2) && tag_discard[tag])
          fail($sformatf("reset_core: the %s offered as rst_n fell, or queued behind, was lost", kind_name));
        pulse = pulse + 3;
        trial = trial + 1;
      end
    end

    // Readback answers
    for (int point = 0; point < 2; point++) begin
      $display("reset_core: readback answer, %s", point == 0 ? "header on rbk" : "header taken, value on rbk");
      write_and_settle(group_address(0, OFFSET_THRESHOLD), 64'h1234_5678 + 64'(point));
      rbk_mode = (point == 0) ? RBK_LOW : RBK_TAKE_ONE;
      rbk_took_one = 1'b0;
      tag = send_read(group_address(0, OFFSET_THRESHOLD), 64'h1234_5678 + 64'(point), 64'h1234_5678 + 64'(point), 1'b1);
      void'(send_read(ADDR_ID, 64'h4D48_0000 + 64'(num_groups), 64'h4D48_0000 + 64'(num_groups), 1'b1));
      wait_answer_on_rbk(point);
      rst_n = 1'b0;
      #125.0;
      release_core(pulse);
      wait_cycles(20);
      rbk_mode = RBK_HIGH;
      wait_read(tag_read_index[tag], 2000);
      if (read_state[tag_read_index[tag]] != READ_ANSWERED) fail("reset_core: the answer on rbk did not finish");
      after_core_reset(pulse, 0, 0, 0);
      pulse = pulse + 3;
    end
    queued_answers_reset(pulse);
    report_split("reset_core");
  endtask

  // Answers queued behind the one on rbk
  // THRESHOLD of groups 0 to 2 holds 0x5000 + g, and ten reads of them leave input 0 back to back, so
  // that their answers queue behind the first. rst_n falls a set delay after the edge at which rbk_tvalid
  // rises with the first header, and only the answer on rbk may come out after that. In the stalled
  // trials rbk_tready is low until just after the fall.
  task automatic queued_answers_reset(inout longint pulse);
    real delays[$];
    bit stalls[$];
    real rise_time;
    int answers_at_fall;
    bit on_rbk;
    int tags[10];
    int waited;
    string stall_note;
    delays = '{7.0, 0.5, 2.0, 3.5, 5.0, 6.5, 7.75, 9.0, 12.0, 15.5, 17.0, 0.5, 3.5, 5.0};
    stalls = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    for (int trial = 0; trial < delays.size(); trial++) begin
      stall_note = stalls[trial] ? ", rbk_tready low until then" : "";
      $display("reset_core: rst_n %0.2f ns after rbk_tvalid rose with the first of ten answers%s", delays[trial], stall_note);
      for (int group = 0; group < 3; group++) write_register(group_address(group, OFFSET_THRESHOLD), 64'h5000 + 64'(group));
      wait_links_idle(20000);
      wait_cycles(40);
      rbk_mode = stalls[trial] ? RBK_LOW : RBK_HIGH;
      for (int read = 0; read < 10; read++)
        tags[read] = send_read(group_address(read % 3, OFFSET_THRESHOLD), 64'h5000 + 64'(read % 3), 64'h5000 + 64'(read % 3), 1'b1);

      waited = 0;
      do begin
        @(posedge rx_clk);
        #0.1;
        waited = waited + 1;
      end while (rbk_tvalid !== 1'b1 && waited < 1000);
      if (waited >= 1000) fail("reset_core: no answer reached rbk");
      rise_time = $realtime - 0.1;
      wait_until(rise_time + delays[trial]);
      foreach (tags[read]) begin
        if (tag_state[tags[read]] != TAG_COMPLETE) fail($sformatf("reset_core: read %0d of ten not yet taken as rst_n falls", read));
      end
      answers_at_fall = answers_received;
      on_rbk = rbk_tvalid === 1'b1;
      rst_n = 1'b0;
      #0.1;
      rbk_mode = RBK_HIGH;
      wait_until(rise_time + delays[trial] + 32.0);
      release_core(pulse);
      wait_cycles(100);
      if (answers_received - answers_at_fall != (on_rbk ? 1 : 0))
        fail($sformatf("reset_core: %0d answers came out after rst_n fell %0.2f ns after rbk_tvalid rose, expected only the %0d on rbk",
                       answers_received - answers_at_fall, delays[trial], on_rbk ? 1 : 0));
    end
    after_core_reset(pulse, 0, 0, 0);
    pulse = pulse + 3;
  endtask

  task automatic wait_answer_on_rbk(int point);
    int waited;
    waited = 0;
    while (!((point == 0 && rbk_presented) || (point == 1 && rbk_partial && rbk_presented)) && waited < 4000) begin
      @(posedge rx_clk);
      #0.9;
      waited = waited + 1;
    end
    if (waited >= 4000) fail("reset trial: no answer reached the point");
  endtask

  // Checks after a core reset
  task automatic after_core_reset(longint pulse, int kind, int point, logic [63:0] value);
    logic [63:0] threshold;
    wait_sweep("after rst_n");
    expect_register(ADDR_STATUS, 64'h3, "after rst_n, sweep ended and a shot announced at the third edge");
    expect_register(ADDR_DEADLINE, 64'd8, "after rst_n");
    expect_register(ADDR_TIMING_ORDER, 64'h0, "after rst_n, the first two edges ignored");
    expect_register(ADDR_SHOTS_CLOSED, 64'h0, "after rst_n");
    expect_register(ADDR_LATE_RECORDS, 64'h0, "after rst_n");
    expect_register(group_address(0, OFFSET_SETUP), 64'h0, "after rst_n");
    expect_register(group_address(0, OFFSET_CONTROL), 64'h0, "after rst_n");
    expect_register(group_address(1, OFFSET_MEAN), 64'h0, "after rst_n, statistics zero");
    expect_register(group_address(1, OFFSET_COV), 64'h0, "after rst_n, statistics zero");
    threshold = known_register(group_address(0, OFFSET_THRESHOLD));
    if (kind == KIND_WRITE) expect_register(group_address(0, OFFSET_THRESHOLD), threshold,
                                            point == 1 || point == 2 ? "write cut or completed before rst_n" : "write offered in rst_n");
    if (kind != 0) expect_known_register(group_address(num_groups - 1, OFFSET_THRESHOLD), "write offered in rst_n, taken after it");
    setup_model_free();
    expect_model_free(pulse);
    announce(pulse + 1);
    wait_cycles(8);
    model_free_shots(pulse + 1, 2);
    expect_register(ADDR_LATE_RECORDS, 64'h0, "after rst_n, normal traffic");
    expect_register(ADDR_TIMING_ORDER, 64'h0, "after rst_n, normal traffic");
    expect_register(ADDR_SHOTS_CLOSED, 64'd3, "after rst_n, normal traffic");
  endtask

  task automatic test_reset_rx();
    longint pulse;
    int tag;
    int trial;
    logic [63:0] value;
    logic [63:0] shots_before;
    logic [63:0] mean_before;
    logic [63:0] drops_before;
    logic [63:0] drops_after;
    int answers_before;
    int reads_before;
    string names[3];
    names = '{"header offered", "header taken", "packet taken"};

    wait_cycles(300);
    read_identity();
    wait_sweep("reset_rx");
    setup_model_free();
    pulse = 11000;
    announce(pulse);
    wait_cycles(40);
    model_free_shots(pulse, 2);
    pulse = pulse + 2;
    trial = 0;
    write_and_settle(group_address(0, OFFSET_THRESHOLD), 64'h0000_0000_5000_0000);

    for (int kind = 0; kind < 4; kind++) begin
      for (int point = 0; point < 3; point++) begin
        if ((kind == 2 && point == 2) || (kind == 3 && point > 0)) continue;
        $display("reset_rx: %s, %s", kind == 0 ? "record" : kind == 1 ? "register write" : kind == 2 ? "readback answer" : "announcement in the reset",
                 kind < 2 ? names[point] : kind == 3 ? "shot closed" : point == 0 ? "header on rbk" : "header taken, value on rbk");
        presend_source_2(pulse);
        read_register(ADDR_SHOTS_CLOSED, shots_before);
        read_register(group_address(2, OFFSET_MEAN), mean_before);
        read_register(ADDR_READ_DROPS, drops_before);
        answers_before = answers_received;
        reads_before = next_read_index;
        for (int source = 8; source < 12; source++) void'(send_record(source % 4, pulse, source, random_features()));
        value = {POISON, 28'h0, 32'h5A00_0000 + 32'(trial)};
        if (kind == 0) begin
          tag = send_record(trial % 4, pulse, 0, random_features());
          strike_reset(1'b0, 1'b1, tag, point, 200.0);
        end else if (kind == 1) begin
          tag = send_write(group_address(0, OFFSET_THRESHOLD), value);
          strike_reset(1'b0, 1'b1, tag, point, 200.0);
        end else if (kind == 2) begin
          rbk_mode = (point == 0) ? RBK_LOW : RBK_TAKE_ONE;
          rbk_took_one = 1'b0;
          tag = send_read(ADDR_DEADLINE, 64'd1, 64'd1, 1'b1);
          void'(send_read(ADDR_ID, 64'h4D48_0000 + 64'(num_groups), 64'h4D48_0000 + 64'(num_groups), 1'b1));
          wait_answer_on_rbk(point);
          rx_rst_n = 1'b0;
          #200.0;
        end else begin
          wait_cycles(4);
          rx_rst_n = 1'b0;
          #20.0;
          expect_model_free(pulse);
          announce(pulse + 1);
          wait_cycles(40);
          if (!veto_word_of.exists(pulse)) fail("reset_rx: no veto word for a shot closed while rx_rst_n was low");
          pulse = pulse + 1;
        end
        release_receiver();
        rbk_mode = RBK_HIGH;

        // Access in the first cycle after the reset, then the checks
        void'(send_record((trial + 2) % 4, pulse, 1, random_features()));
        tag = send_read(ADDR_DEADLINE, 64'd1, 64'd1, 1'b1);
        wait_read(tag_read_index[tag], 4000);
        wait_links_idle(20000);
        wait_cycles(SETTLE_CYCLES);
        expect_register(ADDR_SHOTS_CLOSED, shots_before + (kind == 3 ? 1 : 0), "after rx_rst_n, shots kept");
        if (kind == 3) mean_before = 64'(last_features[2][14:0]) << 8;
        expect_register(group_address(2, OFFSET_MEAN), mean_before, "after rx_rst_n, statistics kept");
        expect_register(group_address(0, OFFSET_CONTROL), 64'h101, "after rx_rst_n, group settings kept");
        if (kind == 1) expect_known_register(group_address(0, OFFSET_THRESHOLD), point < 2 ? "write cut by rx_rst_n" : "write completed before rx_rst_n");
        read_register(ADDR_READ_DROPS, drops_after);
        check_read_drops(drops_before, drops_after, next_read_index - reads_before - (answers_received - answers_before));
        expect_model_free(pulse);
        announce(pulse + 1);
        wait_cycles(8);
        model_free_shots(pulse + 1, 2);
        pulse = pulse + 3;
        trial = trial + 1;
      end
    end

    read_across_rx_reset();
    expect_model_free(pulse);
    announce(pulse + 1);
    wait_cycles(8);
    model_free_shots(pulse + 1, 2);
    expect_register(ADDR_LATE_RECORDS, 64'h0, "reset_rx, no record late");
    expect_register(ADDR_TIMING_ORDER, 64'h0, "reset_rx");
  endtask

  // READ_DROPS counts no more reads than went unanswered
  function automatic void check_read_drops(logic [63:0] drops_before, logic [63:0] drops_after, int unanswered);
    int grown;
    grown = int'(drops_after[15:0]) - int'(drops_before[15:0]);
    if (grown > unanswered) fail($sformatf("reset_rx: READ_DROPS grew by %0d, more than the %0d reads left unanswered", grown, unanswered));
  endfunction

  // A read across rx_rst_n
  // One read leaves input 0 on its own, and rx_rst_n falls a set delay after the read's handshake. The
  // delay steps by half an rx_clk period from the handshake to past the answer's last beat, as timed on
  // a read without a reset. As the delay grows the read is lost in the record FIFO, then answered in the
  // reset and counted in READ_DROPS, then answered before the reset, when it is lost in the readback
  // FIFO or sent. Each read is offered on the 200 ns grid, so that its handshake meets the same phase
  // of clk in every trial, and the delays are 2 ns off the rx_clk edges and never on a clk edge.
  // Counting alone does not show an answer made in the first clk edges of the reset and lost in the
  // cleared FIFO, because the read then looks like one answered before the reset. Such a read widens
  // the span of delays in which the read is lost after its answer. That span can only be the time in
  // which an answer written before the fall crosses the readback FIFO and leaves with rbk_tready high:
  // up to a period to the first rx_clk edge, three synchronizer stages, the empty flag, the take and
  // two beats, so at most seven rx_clk periods.
  localparam real QUEUED_SPAN_NS = 7 * 8.0;

  function automatic string read_outcome(int outcome);
    case (outcome)
      0: return "lost in the record FIFO";
      1: return "counted in READ_DROPS";
      2: return "lost after its answer";
      default: return "sent on rbk";
    endcase
  endfunction

  task automatic read_across_rx_reset();
    int tag;
    int index;
    real handshake;
    real answer_delay;
    real delay;
    int grown;
    int outcome;
    int previous;
    int counted;
    real queued_first;
    real sent_first;
    string outcomes;
    logic [63:0] drops_before;
    logic [63:0] drops_after;

    // Read without a reset
    wait_until(200.0 * real'(longint'($realtime / 200.0) + 1));
    tag = send_read(ADDR_DEADLINE, '0, '0, 1'b0);
    index = tag_read_index[tag];
    wait_read_handshake(tag, handshake);
    while (read_state[index] == READ_PENDING && $realtime < handshake + 2000.0) begin
      @(posedge rx_clk);
      #0.1;
    end
    if (read_state[index] != READ_ANSWERED) fail("reset_rx: a read without a reset was not answered");
    answer_delay = $realtime - 0.1 - handshake;
    $display("reset_rx: a read's answer is taken on rbk %0.2f ns after its handshake", answer_delay);

    // Delay sweep
    previous = 0;
    counted = 0;
    queued_first = -1.0;
    sent_first = -1.0;
    outcomes = "";
    wait_cycles(SETTLE_CYCLES);
    read_register(ADDR_READ_DROPS, drops_before);
    for (delay = 2.0; delay < answer_delay + 8.0; delay = delay + 4.0) begin
      wait_until(200.0 * real'(longint'($realtime / 200.0) + 1));
      tag = send_read(ADDR_DEADLINE, '0, '0, 1'b0);
      index = tag_read_index[tag];
      wait_read_handshake(tag, handshake);
      wait_until(handshake + delay);
      rx_rst_n = 1'b0;
      #40.0;
      release_receiver();
      wait_links_idle(20000);
      wait_cycles(SETTLE_CYCLES);
      read_register(ADDR_READ_DROPS, drops_after);
      grown = int'(drops_after[15:0]) - int'(drops_before[15:0]);
      drops_before = drops_after;

      if (read_state[index] == READ_ANSWERED) outcome = 3;
      else if (grown == 1) outcome = 1;
      else outcome = counted > 0 ? 2 : 0;
      outcomes = {outcomes, $sformatf(" %0d", outcome)};
      $display("reset_rx: rx_rst_n %0.2f ns after a read's handshake, READ_DROPS grew by %0d, the read was %s", delay, grown, read_outcome(outcome));
      if (grown < 0 || grown > 1 || (outcome == 3 && grown != 0))
        fail($sformatf("reset_rx: READ_DROPS grew by %0d for one read with rx_rst_n %0.2f ns after its handshake (answered on rbk %0d)",
                       grown, delay, outcome == 3));
      if (outcome < previous)
        fail($sformatf("reset_rx: the read with rx_rst_n %0.2f ns after its handshake was %s, and at a shorter delay %s",
                       delay, read_outcome(outcome), read_outcome(previous)));
      if (outcome == 1) counted = counted + 1;
      if (outcome == 2 && queued_first < 0.0) queued_first = delay;
      if (outcome == 3 && sent_first < 0.0) sent_first = delay;
      if (outcome > previous) previous = outcome;
    end
    $display("reset_rx: outcomes as the delay grows:%s", outcomes);
    if (counted == 0) fail("reset_rx: no read answered while rx_rst_n was low was counted in READ_DROPS, at any delay after its handshake");
    if (previous != 3) fail("reset_rx: the read with rx_rst_n after its answer was not answered");
    if (queued_first >= 0.0 && sent_first >= 0.0 && sent_first - queued_first > QUEUED_SPAN_NS)
      fail($sformatf("reset_rx: the read was lost after its answer with rx_rst_n %0.2f to %0.2f ns after its handshake, longer than the %0.0f ns from an answer's write to its last beat, so a read answered in the reset went uncounted",
                     queued_first, sent_first - 4.0, QUEUED_SPAN_NS));
  endtask

  task automatic wait_read_handshake(int tag, output real handshake);
    while (tag_state[tag] != TAG_COMPLETE && tag_state[tag] != TAG_ABORTED) begin
      @(posedge rx_clk);
      #0.1;
    end
    handshake = $realtime - 0.1;
  endtask

  function automatic void report_split(string name);
    $display("%s: %0d packets cut by rst_n and ended after it", name, split_packets);
    $display("%s: recN_tready checked over the first seven rx_clk edges after %0d releases of the reset pins", name, release_checks);
  endfunction

  // Resets at the minimum length
  task automatic test_reset_min();
    longint pulse;
    int tag;
    real start_offset;
    bit core;
    bit receiver;
    logic [63:0] deadline;

    wait_cycles(300);
    read_identity();
    wait_sweep("reset_min");
    setup_model_free();
    pulse = 13000;
    announce(pulse);
    wait_cycles(40);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        core = (kind != 1);
        receiver = (kind != 0);
        model_free_shots(pulse, 1 + ($urandom % 2));
        pulse = last_accepted;
        for (int source = 0; source < 16; source++) begin
          if ($urandom % 3 == 0) void'(send_record($urandom % 4, pulse, source, random_features()));
        end
        void'(send_read(ADDR_ID, 64'h4D48_0000 + 64'(num_groups), 64'h4D48_0000 + 64'(num_groups), 1'b1));
        tag = send_record(1 + (offset % 3), pulse, $urandom % num_groups, random_features());
        start_offset = 0.5 + 6.0 * offset;
        wait_for_point(tag, 0);
        #(start_offset);
        if (core) rst_n = 1'b0;
        if (receiver) rx_rst_n = 1'b0;
        #32.0;
        if (core) rst_n = 1'b1;
        if (receiver) rx_rst_n = 1'b1;
        wait_cycles(40);
        if (core) begin
          // The shot was lost with the core reset. Records on the wire are held until the
          // same pulse ID is announced again.
          announce(pulse);
          wait_sweep("after the minimum rst_n");
          expect_register(ADDR_DEADLINE, 64'd8, "after the minimum rst_n");
          expect_register(ADDR_SHOTS_CLOSED, 64'd0, "after the minimum rst_n");
          setup_model_free();
        end else begin
          expect_register(ADDR_DEADLINE, 64'd1, "after the minimum rx_rst_n, registers kept");
        end
        wait_links_idle(20000);
        wait_cycles(SETTLE_CYCLES);
        expect_model_free(pulse);
        announce(pulse + 1);
        wait_cycles(8);
        model_free_shots(pulse + 1, 2);
        pulse = pulse + 3;
        read_register(ADDR_DEADLINE, deadline);
        if (deadline !== 64'd1) fail($sformatf("reset_min: DEADLINE reads %h after the normal traffic", deadline));
      end
    end
    expect_register(ADDR_LATE_RECORDS, 64'h0, "reset_min, no record late since the last core reset");
    report_split("reset_min");
    test_mode_resets(pulse);
  endtask

  // Resets at the minimum length in test_mode, where both reset synchronizers pass the pin
  task automatic test_mode_resets(longint pulse);
    int tag;
    logic [63:0] value;

    // rst_n falls one nanosecond before an rx_clk edge at which a record header is offered, and
    // recN_tready must fall with it.
    $display("reset_min: rst_n in test_mode");
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(2);
    pulse = pulse + 100;
    tag = send_record(1, pulse, 0, random_features());
    wait_for_point(tag, 0);
    #1.0;
    if (rec_tready !== 4'b1111) fail($sformatf("test_mode: recN_tready %b before the reset, expected all high", rec_tready));
    rst_n = 1'b0;
    #0.5;
    if (rec_tready !== 4'b0000) fail($sformatf("test_mode: recN_tready %b just after rst_n fell, expected all low at once", rec_tready));
    #31.5;

    // The core leaves reset as the pin rises, so the first edge after it takes tim_valid.
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    #0.1;
    tim_valid = 1'b1;
    tim_pulse_id = 48'(pulse);
    @(negedge clk);
    tim_valid = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    test_mode = 1'b0;
    wait_sweep("after rst_n in test_mode");
    expect_register(ADDR_STATUS, 64'h3, "after rst_n in test_mode, the shot announced at the first edge taken");
    expect_register(ADDR_TIMING_ORDER, 64'h0, "after rst_n in test_mode");
    expect_register(ADDR_SHOTS_CLOSED, 64'h0, "after rst_n in test_mode");
    expect_register(ADDR_DEADLINE, 64'd8, "after rst_n in test_mode");
    setup_model_free();
    if (tag_discard[tag] || tag_state[tag] != TAG_COMPLETE) fail("test_mode: the record offered as rst_n fell was not taken whole after it");
    model_free_shot(pulse, 16'h0004);
    model_free_shots(pulse + 1, 2);
    expect_register(ADDR_SHOTS_CLOSED, 64'd3, "after rst_n in test_mode, normal traffic");

    // rx_rst_n alone in test_mode
    $display("reset_min: rx_rst_n in test_mode");
    pulse = last_accepted;
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(2);
    @(negedge rx_clk);
    #1.0;
    rx_rst_n = 1'b0;
    #0.5;
    if (rec_tready !== 4'b0000 || rbk_tvalid !== 1'b0)
      fail($sformatf("test_mode: recN_tready %b and rbk_tvalid %b just after rx_rst_n fell, expected low at once", rec_tready, rbk_tvalid));
    #31.5;
    rx_rst_n = 1'b1;

    // Access in the first cycle after the reset
    void'(send_record(2, pulse, 1, random_features()));
    tag = send_read(ADDR_DEADLINE, 64'd1, 64'd1, 1'b1);
    wait_cycles(8);
    @(negedge clk);
    test_mode = 1'b0;
    wait_read(tag_read_index[tag], 4000);
    wait_links_idle(20000);
    wait_cycles(SETTLE_CYCLES);
    expect_register(ADDR_SHOTS_CLOSED, 64'd3, "after rx_rst_n in test_mode, shots kept");
    expect_register(group_address(0, OFFSET_CONTROL), 64'h101, "after rx_rst_n in test_mode, group settings kept");
    expect_model_free(pulse);
    announce(pulse + 1);
    wait_cycles(8);
    model_free_shots(pulse + 1, 2);
    read_register(ADDR_SHOTS_CLOSED, value);
    if (value !== 64'd6) fail($sformatf("after rx_rst_n in test_mode: SHOTS_CLOSED reads %h, expected 6", value));
    expect_register(ADDR_LATE_RECORDS, 64'h0, "test_mode resets, no record late");
  endtask

  // Main
  initial begin
    string case_name;
    string test_name;
    bit is_case;
    is_case = $value$plusargs("case=%s", case_name);
    if (!is_case && !$value$plusargs("test=%s", test_name)) test_name = "";
    run_name = is_case ? {"case=", case_name} : {"test=", test_name};
    power_on_reset();
    if (is_case) run_case(case_name);
    else begin
      case (test_name)
        "late_race": test_late_race();
        "readback_stall": test_readback_stall();
        "reset_core": test_reset_core();
        "reset_rx": test_reset_rx();
        "reset_min": test_reset_min();
        default: fail($sformatf("no run named %s", run_name));
      endcase
    end
    finish_run(is_case && case_name == "workload");
  end

  task automatic finish_run(bit workload);
    wait_cycles(200);
    foreach (veto_expect[index]) begin
      if (!veto_expect[index].may_be_lost) fail($sformatf("veto word %h expected but never seen", veto_expect[index].value));
    end
    foreach (rbk_pending[index]) begin
      if (read_state[int'(rbk_pending[index].index)] == READ_PENDING)
        fail($sformatf("read of %h never answered", rbk_pending[index].address));
    end
    check_latency(workload);
    $display("run %s: %0d veto words, %0d readback answers, %0d clk cycles, %0d errors", run_name, veto_words, answers_received, clk_cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask
endmodule
