// The veto group scores each shot against its running statistics and then updates them. A phase counter
// started by src_valid sequences the shot: the deviations in phase 1, the factor products, squares and
// covariance products on four lanes in phases 2 to 21, the score accumulator in phases 14 to 21 and the
// verdict at phase GROUP_LATENCY - 1. The datapath clock runs only during a shot of an enabled group, while
// the configuration, the statistics and the verdict stay on clocks of their own.
module veto_group
  import monohull_pkg::*;
#(
  parameter int GROUP_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,
  input  logic        group_idle,
  input  logic        src_valid,
  input  logic        src_a_present,
  input  logic [59:0] src_a_features,
  input  logic        src_b_present,
  input  logic [59:0] src_b_features,
  output logic [3:0]  select_a,
  output logic [3:0]  select_b,
  output logic        verdict_veto,
  output logic        verdict_missing,
  output logic        overflow_event
);

  localparam logic [7:0] GROUP_PAGE = 8'(ADDR_GROUP_BASE[15:8] + GROUP_INDEX);
  localparam int LAST_PHASE = 25;
  localparam int SCORE_FIRST_PHASE = 14;
  localparam int SCORE_LAST_PHASE = 21;
  // The score is final in phase 22, so GROUP_LATENCY may be 23 to 26.
  localparam int VERDICT_PHASE = GROUP_LATENCY - 1;

  logic              bus_write_q;
  logic              bus_read_q;
  logic [7:0]        bus_offset_q;
  logic [63:0]       bus_data_q;
  logic [63:0]       read_value;
  logic [63:0]       read_data_q;
  logic [8:0][63:0]  factor_shadow;
  logic [35:0][15:0] factor;
  logic [31:0]       threshold_shadow;
  logic [31:0]       threshold;
  logic [15:0]       setup_shadow;
  logic [15:0]       setup;
  logic              enable_request;
  logic              freeze_request;
  logic              enable_effect;
  logic              freeze_effect;
  logic              commit_pending;
  logic [7:0][22:0]  mean;
  logic [35:0][31:0] covariance;
  logic [4:0]        phase_q;
  logic              shot_enable_q;
  logic              shot_update_q;
  logic              missing_q;
  logic [3:0]        update_shift_q;
  logic              datapath_enable;
  logic              datapath_clk;
  logic              feature_clk;
  logic [7:0][15:0]  deviation_q;
  logic [7:0][14:0]  feature_q;
  logic [3:0][31:0]  lane_product;
  logic [3:0][31:0]  covariance_next;
  logic [3:0][35:0]  covariance_write;
  logic              score_active;
  logic [31:0]       square;
  logic [31:0]       score_base;
  logic              score_carry;
  logic [31:0]       score_sum;
  logic [31:0]       score_q;
  logic              carry_sticky_q;
  logic              verdict_load;
  logic              verdict_veto_value;
  logic              verdict_missing_value;
  logic              overflow_held_q;
  logic              verdict_veto_q;
  logic              verdict_missing_q;
  logic              overflow_event_q;

  // Register bus sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write_q <= 1'b0;
      bus_read_q <= 1'b0;
      bus_offset_q <= '0;
      bus_data_q <= '0;
    end else begin
      bus_write_q <= reg_write && reg_addr[15:8] == GROUP_PAGE;
      bus_read_q <= reg_read && reg_addr[15:8] == GROUP_PAGE;
      bus_offset_q <= reg_addr[7:0];
      bus_data_q <= reg_wdata;
    end
  end

  // Configuration set
  group_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_idle(group_idle),
    .host_write(bus_write_q),
    .host_offset(bus_offset_q),
    .host_data(bus_data_q),
    .factor_shadow(factor_shadow),
    .factor(factor),
    .threshold_shadow(threshold_shadow),
    .threshold(threshold),
    .setup_shadow(setup_shadow),
    .setup(setup),
    .enable_request(enable_request),
    .freeze_request(freeze_request),
    .enable_effect(enable_effect),
    .freeze_effect(freeze_effect),
    .commit_pending(commit_pending)
  );

  assign select_a = setup[3:0];
  assign select_b = setup[7:4];

  // Register read
  always_comb begin
    read_value = '0;
    for (int word = 0; word < 9; word++) begin
      if (bus_offset_q == OFFSET_L + 8'(word)) begin
        read_value = factor_shadow[word];
      end
    end
    if (bus_offset_q == OFFSET_THRESHOLD) begin
      read_value = {32'h0, threshold_shadow};
    end
    if (bus_offset_q == OFFSET_SETUP) begin
      read_value = {48'h0, setup_shadow};
    end
    if (bus_offset_q == OFFSET_CONTROL) begin
      read_value = {54'h0, freeze_effect, enable_effect, 6'h0, freeze_request, enable_request};
    end
    if (bus_offset_q == OFFSET_COMMIT) begin
      read_value = {63'h0, commit_pending};
    end
    for (int i = 0; i < 8; i++) begin
      if (bus_offset_q == OFFSET_MEAN + 8'(i)) begin
        read_value = {41'h0, mean[i]};
      end
    end
    for (int entry = 0; entry < 36; entry++) begin
      if (bus_offset_q == OFFSET_COV + 8'(entry)) begin
        read_value = {32'h0, covariance[entry]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= bus_read_q ? read_value : '0;
    end
  end

  assign reg_rdata = read_data_q;

  // Phase counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (src_valid) begin
      phase_q <= 5'd1;
    end else if (phase_q == 5'd0 || phase_q == 5'(LAST_PHASE)) begin
      phase_q <= 5'd0;
    end else begin
      phase_q <= phase_q + 5'd1;
    end
  end

  // Shot snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_enable_q <= 1'b0;
      shot_update_q <= 1'b0;
      missing_q <= 1'b0;
      update_shift_q <= '0;
    end else if (src_valid) begin
      shot_enable_q <= enable_effect;
      shot_update_q <= enable_effect && !freeze_effect && src_a_present && src_b_present;
      missing_q <= !(src_a_present && src_b_present);
      update_shift_q <= setup[15:12];
    end
  end

  // Datapath clock
  assign datapath_enable = (src_valid && enable_effect) || (shot_enable_q && phase_q != 5'd0);

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gclk(datapath_clk)
  );

  // Features, then deviations
  // The register takes the features with src_valid and turns them into deviations in phase 1. Both terms
  // lie in 0 to 32767, so the 16-bit difference never overflows.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_q <= '0;
    end else if (src_valid) begin
      for (int i = 0; i < 4; i++) begin
        deviation_q[i] <= {1'b0, src_a_features[15*i +: 15]};
        deviation_q[i+4] <= {1'b0, src_b_features[15*i +: 15]};
      end
    end else if (phase_q == 5'd1) begin
      for (int i = 0; i < 8; i++) begin
        deviation_q[i] <= deviation_q[i] - {1'b0, mean[i][22:8]};
      end
    end
  end

  // Features for the mean update
  // The update forms 256 x - m from the mean as it stands when it is read, which a host write may have
  // changed since the deviations were formed, so the features are kept as well.
  clock_gate u_feature_gate (
    .clk(clk),
    .enable(src_valid && enable_effect),
    .test_enable(scan_en),
    .gclk(feature_clk)
  );

  always_ff @(posedge feature_clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        feature_q[i] <= src_a_features[15*i +: 15];
        feature_q[i+4] <= src_b_features[15*i +: 15];
      end
    end
  end

  // Statistics
  group_statistics u_statistics (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase_q),
    .shot_update(shot_update_q),
    .update_shift(update_shift_q),
    .feature(feature_q),
    .host_write(bus_write_q),
    .host_offset(bus_offset_q),
    .host_data(bus_data_q[31:0]),
    .covariance_next(covariance_next),
    .covariance_write(covariance_write),
    .mean(mean),
    .covariance(covariance)
  );

  // Multiplier lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    group_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(datapath_clk),
      .rst_n(rst_n),
      .phase(phase_q),
      .deviation(deviation_q),
      .factor(factor),
      .covariance(covariance),
      .shift(setup[11:8]),
      .update_shift(update_shift_q),
      .product(lane_product[lane]),
      .covariance_next(covariance_next[lane]),
      .covariance_write(covariance_write[lane])
    );
  end

  // Score accumulator
  // The squares leave the lanes in turn, lane 0 first in phase 14, so phase - 14 modulo 4 picks the lane.
  assign score_active = phase_q >= 5'(SCORE_FIRST_PHASE) && phase_q <= 5'(SCORE_LAST_PHASE);
  assign square = lane_product[phase_q[1:0] ^ 2'b10];
  assign score_base = (phase_q == 5'(SCORE_FIRST_PHASE)) ? 32'h0 : score_q;
  assign {score_carry, score_sum} = {1'b0, score_base} + {1'b0, square};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_q <= '0;
      carry_sticky_q <= 1'b0;
    end else if (score_active) begin
      score_q <= score_sum;
      carry_sticky_q <= (carry_sticky_q && phase_q != 5'(SCORE_FIRST_PHASE)) || score_carry;
    end
  end

  // Held carry-out
  // It takes the carries of the whole shot one phase before the verdict and is cleared by the next src_valid.
  // So it is 1 only while the verdict is loaded or already holds this shot's value, and B0 can OR it into
  // the verdict register's D input as well as into verdict_veto_value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_held_q <= 1'b0;
    end else if (src_valid) begin
      overflow_held_q <= 1'b0;
    end else if (phase_q == 5'(VERDICT_PHASE - 1)) begin
      overflow_held_q <= shot_enable_q && (carry_sticky_q || (score_active && score_carry));
    end
  end

  // Verdict
  assign verdict_load = phase_q == 5'(VERDICT_PHASE);
  assign verdict_veto_value = shot_enable_q && (missing_q || score_q > threshold);
  assign verdict_missing_value = shot_enable_q && missing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_veto_q <= 1'b0;
      verdict_missing_q <= 1'b0;
    end else if (verdict_load) begin
      verdict_veto_q <= verdict_veto_value;
      verdict_missing_q <= verdict_missing_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_event_q <= 1'b0;
    end else begin
      overflow_event_q <= verdict_load && overflow_held_q && !missing_q;
    end
  end

  assign verdict_veto = verdict_veto_q;
  assign verdict_missing = verdict_missing_q;
  assign overflow_event = overflow_event_q;

endmodule
