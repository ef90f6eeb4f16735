// Shot-tagging and veto correlator.
// Four record inputs on rx_clk each cross into clk through their own FIFO, the write crossbar files the
// records into sixteen reorder banks, and the shot controller closes each shot by reading every bank
// into the veto groups, whose verdicts leave as one veto word. Configuration packets of input 0 drive
// the register bus, and their answers return on rx_clk through the readback FIFO.
module monohull
  import monohull_pkg::*;
#(
  parameter int NUM_GROUPS = 3
) (
  input  logic        clk,
  // Each reset pin is also sampled as data by the other domain's carried-reset synchronizer.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [63:0] rec0_tdata,
  input  logic        rec0_tvalid,
  input  logic        rec0_tlast,
  output logic        rec0_tready,
  input  logic [63:0] rec1_tdata,
  input  logic        rec1_tvalid,
  input  logic        rec1_tlast,
  output logic        rec1_tready,
  input  logic [63:0] rec2_tdata,
  input  logic        rec2_tvalid,
  input  logic        rec2_tlast,
  output logic        rec2_tready,
  input  logic [63:0] rec3_tdata,
  input  logic        rec3_tvalid,
  input  logic        rec3_tlast,
  output logic        rec3_tready,
  output logic [63:0] rbk_tdata,
  output logic        rbk_tvalid,
  output logic        rbk_tlast,
  input  logic        rbk_tready,
  input  logic        tim_valid,
  input  logic [47:0] tim_pulse_id,
  output logic        veto_valid,
  output logic [63:0] veto_data,
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are joined by scan stitching, so the RTL leaves them open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int INPUTS = 4;

  logic                             core_rst_n;
  logic                             receiver_rst_n;
  logic                             core_reset_at_receiver;
  logic                             receiver_reset_at_core;
  logic                             core_rst_at_receiver_n;
  logic                             receiver_rst_at_core_n;
  logic                             record_read_rst_n;
  logic                             readback_read_rst_n;
  logic                             record_write_rst_n;
  logic                             readback_write_rst_n;
  logic                             record_mem_rst_n;
  logic                             readback_mem_rst_n;

  logic [INPUTS-1:0]                record_wr_en;
  logic [ENTRY_WIDTH-1:0]           record_wr_data [INPUTS];
  logic [INPUTS-1:0]                record_full;
  logic [INPUTS-1:0]                record_empty;
  logic [INPUTS*ENTRY_WIDTH-1:0]    record_data;
  logic [INPUTS-1:0]                record_pop;

  logic                             answer_wr_en;
  logic [ANSWER_WIDTH-1:0]          answer_wr_data;
  logic                             answer_full;
  logic [ANSWER_WIDTH-1:0]          answer_rd_data;
  logic                             answer_empty;
  logic                             answer_rd_en;

  logic                             cfg_valid;
  logic                             cfg_is_write;
  logic [15:0]                      cfg_addr;
  logic [63:0]                      cfg_data;
  logic                             reg_write;
  logic                             reg_read;
  logic [15:0]                      reg_addr;
  logic [63:0]                      reg_wdata;
  logic [63:0]                      reg_rdata;
  logic [63:0]                      status_rdata;
  logic [NUM_GROUPS-1:0][63:0]      group_rdata;
  logic                             read_drop;

  logic [3:0]                       rejected;
  logic                             record_late;
  logic                             record_out_of_window;
  logic                             shot_closed;
  logic                             timing_overrun;
  logic                             timing_order;
  logic                             sweep_done;
  logic                             announced;
  logic                             group_idle;
  logic [4:0]                       deadline;

  logic [PULSE_WIDTH-1:0]           close_pulse_id;
  logic                             command_enable;
  logic                             command_read;
  logic [7:0]                       command_address;
  logic [PULSE_WIDTH-1:0]           query_pulse_id;
  logic                             answer_writable;
  logic                             answer_accept;
  logic                             answer_late;
  logic                             answer_beyond;
  logic                             state_changed;
  logic [15:0]                      bank_write;
  logic [7:0]                       bank_write_address;
  logic [63:0]                      bank_write_data;
  logic [15:0]                      entry_present;
  logic [16*FEATURES_WIDTH-1:0]     entry_features;

  logic [NUM_GROUPS-1:0]            src_valid;
  logic [NUM_GROUPS-1:0]            src_a_present;
  logic [NUM_GROUPS*FEATURES_WIDTH-1:0] src_a_features;
  logic [NUM_GROUPS-1:0]            src_b_present;
  logic [NUM_GROUPS*FEATURES_WIDTH-1:0] src_b_features;
  logic [NUM_GROUPS*4-1:0]          select_a;
  logic [NUM_GROUPS*4-1:0]          select_b;
  logic [NUM_GROUPS-1:0]            verdict_veto;
  logic [NUM_GROUPS-1:0]            verdict_missing;
  logic [NUM_GROUPS-1:0]            overflow_event;

  // Own domain resets
  reset_synchronizer u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_synchronizer u_rx_rst_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(receiver_rst_n)
  );

  // Carried resets
  // Each pin level is synchronized into the other domain, so the carried reset both asserts and
  // releases on that domain's edges. Only the FIFO sides whose own domain goes on through the other
  // reset use them: the record FIFOs' read sides and the readback FIFO's read side.
  synchronizer u_rst_carry (
    .clk(rx_clk),
    .rst_n(receiver_rst_n),
    .d(rst_n),
    .q(core_reset_at_receiver)
  );

  synchronizer u_rx_rst_carry (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(rx_rst_n),
    .q(receiver_reset_at_core)
  );

  assign core_rst_at_receiver_n = test_mode ? rst_n : core_reset_at_receiver;
  assign receiver_rst_at_core_n = test_mode ? rx_rst_n : receiver_reset_at_core;

  // Read side resets
  // Both inputs of each AND are registers of one clock, and the carried reset's synchronizer is held by
  // the own reset, so the two never change in opposite directions at one edge and the AND cannot glitch.
  assign record_read_rst_n = core_rst_n && receiver_rst_at_core_n;
  assign readback_read_rst_n = receiver_rst_n && core_rst_at_receiver_n;

  // Write side resets
  // The write sides stop at once when either pin falls, so that no input takes a beat and no answer is
  // queued while the other side is in reset. The framing of each input shares this reset. Its four
  // stages hold the inputs until a record FIFO's read side has left reset, which after rst_n takes up to
  // five clk edges through u_rst_sync and u_rx_rst_carry.
  reset_synchronizer #(
    .STAGES(4)
  ) u_rec_write_rst_sync (
    .clk(rx_clk),
    .rst_n(rst_n && rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(record_write_rst_n)
  );

  reset_synchronizer u_rbk_write_rst_sync (
    .clk(clk),
    .rst_n(rst_n && rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(readback_write_rst_n)
  );

  // FIFO storage resets
  // The storage is cleared by the read domain's reset, which asserts at once and is released on the
  // write clock. Only the read side looks at the storage, and it is in reset from the same pin.
  // record_mem_rst_n also stops the readback output from sending the answers that were queued before
  // a core reset.
  reset_synchronizer u_rec_mem_rst_sync (
    .clk(rx_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(record_mem_rst_n)
  );

  reset_synchronizer u_rbk_mem_rst_sync (
    .clk(clk),
    .rst_n(rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(readback_mem_rst_n)
  );

  // Record input 0, with configuration packets
  record_ingress #(
    .CONFIG_ENABLE(1'b1)
  ) u_ingress0 (
    .rx_clk(rx_clk),
    .rx_rst_n(receiver_rst_n),
    .side_rst_n(record_write_rst_n),
    .tdata(rec0_tdata),
    .tvalid(rec0_tvalid),
    .tlast(rec0_tlast),
    .tready(rec0_tready),
    .fifo_wr_en(record_wr_en[0]),
    .fifo_wr_data(record_wr_data[0]),
    .fifo_full(record_full[0])
  );

  async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_rec_fifo0 (
    .wr_clk(rx_clk),
    .wr_rst_n(record_write_rst_n),
    .mem_rst_n(record_mem_rst_n),
    .wr_en(record_wr_en[0]),
    .wr_data(record_wr_data[0]),
    .wr_full(record_full[0]),
    .rd_clk(clk),
    .rd_rst_n(record_read_rst_n),
    .rd_en(record_pop[0]),
    .rd_data(record_data[0*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .rd_empty(record_empty[0])
  );

  // Record input 1
  record_ingress u_ingress1 (
    .rx_clk(rx_clk),
    .rx_rst_n(receiver_rst_n),
    .side_rst_n(record_write_rst_n),
    .tdata(rec1_tdata),
    .tvalid(rec1_tvalid),
    .tlast(rec1_tlast),
    .tready(rec1_tready),
    .fifo_wr_en(record_wr_en[1]),
    .fifo_wr_data(record_wr_data[1]),
    .fifo_full(record_full[1])
  );

  async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_rec_fifo1 (
    .wr_clk(rx_clk),
    .wr_rst_n(record_write_rst_n),
    .mem_rst_n(record_mem_rst_n),
    .wr_en(record_wr_en[1]),
    .wr_data(record_wr_data[1]),
    .wr_full(record_full[1]),
    .rd_clk(clk),
    .rd_rst_n(record_read_rst_n),
    .rd_en(record_pop[1]),
    .rd_data(record_data[1*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .rd_empty(record_empty[1])
  );

  // Record input 2
  record_ingress u_ingress2 (
    .rx_clk(rx_clk),
    .rx_rst_n(receiver_rst_n),
    .side_rst_n(record_write_rst_n),
    .tdata(rec2_tdata),
    .tvalid(rec2_tvalid),
    .tlast(rec2_tlast),
    .tready(rec2_tready),
    .fifo_wr_en(record_wr_en[2]),
    .fifo_wr_data(record_wr_data[2]),
    .fifo_full(record_full[2])
  );

  async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_rec_fifo2 (
    .wr_clk(rx_clk),
    .wr_rst_n(record_write_rst_n),
    .mem_rst_n(record_mem_rst_n),
    .wr_en(record_wr_en[2]),
    .wr_data(record_wr_data[2]),
    .wr_full(record_full[2]),
    .rd_clk(clk),
    .rd_rst_n(record_read_rst_n),
    .rd_en(record_pop[2]),
    .rd_data(record_data[2*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .rd_empty(record_empty[2])
  );

  // Record input 3
  record_ingress u_ingress3 (
    .rx_clk(rx_clk),
    .rx_rst_n(receiver_rst_n),
    .side_rst_n(record_write_rst_n),
    .tdata(rec3_tdata),
    .tvalid(rec3_tvalid),
    .tlast(rec3_tlast),
    .tready(rec3_tready),
    .fifo_wr_en(record_wr_en[3]),
    .fifo_wr_data(record_wr_data[3]),
    .fifo_full(record_full[3])
  );

  async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_rec_fifo3 (
    .wr_clk(rx_clk),
    .wr_rst_n(record_write_rst_n),
    .mem_rst_n(record_mem_rst_n),
    .wr_en(record_wr_en[3]),
    .wr_data(record_wr_data[3]),
    .wr_full(record_full[3]),
    .rd_clk(clk),
    .rd_rst_n(record_read_rst_n),
    .rd_en(record_pop[3]),
    .rd_data(record_data[3*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .rd_empty(record_empty[3])
  );

  // Write crossbar
  // The crossbar never writes a bank in a cycle in which the shot controller commands the banks.
  write_crossbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .fifo_empty(record_empty),
    .fifo_data(record_data),
    .fifo_pop(record_pop),
    .cfg_valid(cfg_valid),
    .cfg_is_write(cfg_is_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rejected(rejected),
    .record_late(record_late),
    .record_out_of_window(record_out_of_window),
    .query_pulse_id(query_pulse_id),
    .answer_writable(answer_writable),
    .answer_accept(answer_accept),
    .answer_late(answer_late),
    .answer_beyond(answer_beyond),
    .state_changed(state_changed),
    .bank_write(bank_write),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data)
  );

  // Shot controller
  shot_controller u_shot (
    .clk(clk),
    .rst_n(core_rst_n),
    .tim_valid(tim_valid),
    .tim_pulse_id(tim_pulse_id),
    .deadline(deadline),
    .shot_closed(shot_closed),
    .close_pulse_id(close_pulse_id),
    .timing_overrun(timing_overrun),
    .timing_order(timing_order),
    .sweep_done(sweep_done),
    .announced(announced),
    .group_idle(group_idle),
    .command_enable(command_enable),
    .command_read(command_read),
    .command_address(command_address),
    .query_pulse_id(query_pulse_id),
    .answer_writable(answer_writable),
    .answer_accept(answer_accept),
    .answer_late(answer_late),
    .answer_beyond(answer_beyond),
    .state_changed(state_changed)
  );

  // Reorder banks, one per source
  for (genvar n = 0; n < 16; n++) begin : u_bank
    bank_controller u_bank_controller (
      .clk(clk),
      .rst_n(core_rst_n),
      .command_enable(command_enable),
      .command_read(command_read),
      .command_address(command_address),
      .close_tag(close_pulse_id[10:8]),
      .record_write(bank_write[n]),
      .record_address(bank_write_address),
      .record_data(bank_write_data),
      .entry_present(entry_present[n]),
      .entry_features(entry_features[n*FEATURES_WIDTH +: FEATURES_WIDTH])
    );
  end

  // Source select
  source_select #(
    .NUM_GROUPS(NUM_GROUPS)
  ) u_source_select (
    .clk(clk),
    .rst_n(core_rst_n),
    .shot_closed(shot_closed),
    .entry_present(entry_present),
    .entry_features(entry_features),
    .select_a(select_a),
    .select_b(select_b),
    .src_valid(src_valid),
    .src_a_present(src_a_present),
    .src_a_features(src_a_features),
    .src_b_present(src_b_present),
    .src_b_features(src_b_features)
  );

  // Register bus
  config_port u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_is_write(cfg_is_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .rbk_wr_en(answer_wr_en),
    .rbk_wr_data(answer_wr_data),
    .rbk_full(answer_full),
    .read_drop(read_drop)
  );

  always_comb begin
    reg_rdata = status_rdata;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      reg_rdata = reg_rdata | group_rdata[g];
    end
  end

  status_registers #(
    .NUM_GROUPS(NUM_GROUPS)
  ) u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(status_rdata),
    .shot_closed(shot_closed),
    .record_late(record_late),
    .record_out_of_window(record_out_of_window),
    .read_drop(read_drop),
    .timing_overrun(timing_overrun),
    .timing_order(timing_order),
    .rejected(rejected),
    .overflow_event(overflow_event),
    .sweep_done(sweep_done),
    .announced(announced),
    .deadline(deadline)
  );

  // Readback
  async_fifo #(
    .WIDTH(ANSWER_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_rbk_fifo (
    .wr_clk(clk),
    .wr_rst_n(readback_write_rst_n),
    .mem_rst_n(readback_mem_rst_n),
    .wr_en(answer_wr_en),
    .wr_data(answer_wr_data),
    .wr_full(answer_full),
    .rd_clk(rx_clk),
    .rd_rst_n(readback_read_rst_n),
    .rd_en(answer_rd_en),
    .rd_data(answer_rd_data),
    .rd_empty(answer_empty)
  );

  readback_egress u_egress (
    .rx_clk(rx_clk),
    .rx_rst_n(receiver_rst_n),
    .core_rst_n(record_mem_rst_n),
    .fifo_rd_data(answer_rd_data),
    .fifo_rd_empty(answer_empty),
    .fifo_rd_en(answer_rd_en),
    .rbk_tdata(rbk_tdata),
    .rbk_tvalid(rbk_tvalid),
    .rbk_tlast(rbk_tlast),
    .rbk_tready(rbk_tready)
  );

  // Veto groups
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : u_group
    veto_group #(
      .GROUP_INDEX(g)
    ) u_veto_group (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .reg_write(reg_write),
      .reg_read(reg_read),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(group_rdata[g]),
      .group_idle(group_idle),
      .src_valid(src_valid[g]),
      .src_a_present(src_a_present[g]),
      .src_a_features(src_a_features[g*FEATURES_WIDTH +: FEATURES_WIDTH]),
      .src_b_present(src_b_present[g]),
      .src_b_features(src_b_features[g*FEATURES_WIDTH +: FEATURES_WIDTH]),
      .select_a(select_a[g*4 +: 4]),
      .select_b(select_b[g*4 +: 4]),
      .verdict_veto(verdict_veto[g]),
      .verdict_missing(verdict_missing[g]),
      .overflow_event(overflow_event[g])
    );
  end

  // Veto word
  veto_output #(
    .NUM_GROUPS(NUM_GROUPS)
  ) u_veto (
    .clk(clk),
    .rst_n(core_rst_n),
    .src_valid(src_valid[0]),
    .close_pulse_id(close_pulse_id),
    .verdict_veto(verdict_veto),
    .verdict_missing(verdict_missing),
    .veto_valid(veto_valid),
    .veto_data(veto_data)
  );

  // Scan outputs
  assign scan_out = '0;

endmodule
