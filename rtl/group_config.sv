// Configuration set of one veto group. Host writes land in the shadow registers at once, and a commit
// copies every shadow into the active set at the first idle point at or after the commit write. ENABLE and
// FREEZE are requested by the host and take effect at idle points too. None of these registers sits behind
// the datapath clock gate, so a disabled group can be loaded, committed and enabled.
module group_config
  import monohull_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              group_idle,
  input  logic              host_write,
  input  logic [7:0]        host_offset,
  input  logic [63:0]       host_data,
  output logic [8:0][63:0]  factor_shadow,
  output logic [35:0][15:0] factor,
  output logic [31:0]       threshold_shadow,
  output logic [31:0]       threshold,
  output logic [15:0]       setup_shadow,
  output logic [15:0]       setup,
  output logic              enable_request,
  output logic              freeze_request,
  output logic              enable_effect,
  output logic              freeze_effect,
  output logic              commit_pending
);

  logic [8:0]        factor_write;
  logic [8:0]        factor_clk;
  logic [8:0][63:0]  factor_shadow_q;
  logic              threshold_write;
  logic              setup_write;
  logic              control_write;
  logic              commit_write;
  logic              commit_now;
  logic              active_clk;
  logic [35:0][15:0] factor_q;
  logic [31:0]       threshold_shadow_q;
  logic [31:0]       threshold_q;
  logic [15:0]       setup_shadow_q;
  logic [15:0]       setup_q;
  logic              enable_request_next;
  logic              freeze_request_next;
  logic              enable_request_q;
  logic              freeze_request_q;
  logic              enable_effect_q;
  logic              freeze_effect_q;
  logic              commit_pending_q;

  // Write decode
  always_comb begin
    for (int word = 0; word < 9; word++) begin
      factor_write[word] = host_write && host_offset == OFFSET_L + 8'(word);
    end
  end

  assign threshold_write = host_write && host_offset == OFFSET_THRESHOLD;
  assign setup_write = host_write && host_offset == OFFSET_SETUP;
  assign control_write = host_write && host_offset == OFFSET_CONTROL;
  assign commit_write = host_write && host_offset == OFFSET_COMMIT;

  // Shadow factor words, each clocked only when written
  for (genvar word = 0; word < 9; word++) begin : g_factor_shadow
    clock_gate u_gate (
      .clk(clk),
      .enable(factor_write[word]),
      .test_enable(scan_en),
      .gclk(factor_clk[word])
    );

    logic [63:0] value_q;

    always_ff @(posedge factor_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= host_data;
      end
    end

    assign factor_shadow_q[word] = value_q;
  end

  // Shadow threshold and setup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_shadow_q <= '0;
      setup_shadow_q <= '0;
    end else begin
      if (threshold_write) begin
        threshold_shadow_q <= host_data[31:0];
      end
      if (setup_write) begin
        setup_shadow_q <= host_data[15:0];
      end
    end
  end

  // Commit at the idle point
  assign commit_now = group_idle && (commit_pending_q || commit_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending_q <= 1'b0;
    end else begin
      commit_pending_q <= (commit_pending_q || commit_write) && !commit_now;
    end
  end

  // Active set, clocked only by a commit
  clock_gate u_active_gate (
    .clk(clk),
    .enable(commit_now),
    .test_enable(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_q <= '0;
      threshold_q <= '0;
      setup_q <= '0;
    end else begin
      // Element 4 w + n is bits 16 n + 15 to 16 n of word w, so the packed forms line up.
      factor_q <= factor_shadow_q;
      threshold_q <= threshold_shadow_q;
      setup_q <= setup_shadow_q;
    end
  end

  // Enable and freeze
  assign enable_request_next = control_write ? host_data[0] : enable_request_q;
  assign freeze_request_next = control_write ? host_data[1] : freeze_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_request_q <= 1'b0;
      freeze_request_q <= 1'b0;
      enable_effect_q <= 1'b0;
      freeze_effect_q <= 1'b0;
    end else begin
      enable_request_q <= enable_request_next;
      freeze_request_q <= freeze_request_next;
      if (group_idle) begin
        enable_effect_q <= enable_request_next;
        freeze_effect_q <= freeze_request_next;
      end
    end
  end

  assign factor_shadow = factor_shadow_q;
  assign factor = factor_q;
  assign threshold_shadow = threshold_shadow_q;
  assign threshold = threshold_q;
  assign setup_shadow = setup_shadow_q;
  assign setup = setup_q;
  assign enable_request = enable_request_q;
  assign freeze_request = freeze_request_q;
  assign enable_effect = enable_effect_q;
  assign freeze_effect = freeze_effect_q;
  assign commit_pending = commit_pending_q;

endmodule
