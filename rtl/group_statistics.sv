// Running mean and covariance of one veto group. Each mean and each covariance entry has a clock gate of
// its own that opens only for a host write to it or for its one update of a shot, and a host write wins
// over an update in the same cycle. The mean update runs one feature per phase from phase 2, and the
// covariance entries of rows l and 7 - l take the new values that lane l computes.
module group_statistics
  import monohull_pkg::*;
(
  input  logic              clk,
  input  logic              datapath_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        phase,
  input  logic              shot_update,
  input  logic [3:0]        update_shift,
  input  logic [7:0][14:0]  feature,
  input  logic              host_write,
  input  logic [7:0]        host_offset,
  input  logic [31:0]       host_data,
  input  logic [3:0][31:0]  covariance_next,
  input  logic [3:0][35:0]  covariance_write,
  output logic [7:0][22:0]  mean,
  output logic [35:0][31:0] covariance
);

  // Mean i is read in phase 2 + i and written one phase later.
  localparam int MEAN_READ_PHASE = 2;

  // Rows l and 7 - l belong to lane l
  function automatic int owner_lane(int entry);
    int row;
    row = 0;
    while ((row + 1) * (row + 2) / 2 <= entry) begin
      row++;
    end
    return (row < 4) ? row : 7 - row;
  endfunction

  logic [22:0]        mean_selected;
  logic [14:0]        feature_selected;
  logic [23:0]        mean_difference;
  logic [23:1]        mean_difference_q;
  logic [22:0]        mean_base_q;
  logic [22:0]        mean_step;
  logic [22:0]        mean_next;
  logic [7:0]         mean_host_write;
  logic [7:0]         mean_update_write;
  logic [7:0]         mean_clk;
  logic [7:0][22:0]   mean_q;
  logic [35:0]        covariance_host_write;
  logic [35:0]        covariance_update_write;
  logic [35:0]        covariance_clk;
  logic [35:0][31:0]  covariance_q;

  // Mean update
  always_comb begin
    mean_selected = mean_q[0];
    feature_selected = feature[0];
    for (int i = 1; i < 8; i++) begin
      if (phase == 5'(MEAN_READ_PHASE + i)) begin
        mean_selected = mean_q[i];
        feature_selected = feature[i];
      end
    end
  end

  // 256 x - m
  assign mean_difference = {1'b0, feature_selected, 8'h00} - {1'b0, mean_selected};

  // Bit 0 of the difference equals bit 0 of the mean, so only bits 23 to 1 are registered.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_difference_q <= '0;
      mean_base_q <= '0;
    end else begin
      mean_difference_q <= mean_difference[23:1];
      mean_base_q <= mean_selected;
    end
  end

  assign mean_step = 23'(signed'({mean_difference_q, mean_base_q[0]}) >>> update_shift);
  assign mean_next = mean_base_q + mean_step;

  // Mean registers
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mean_host_write[i] = host_write && host_offset == OFFSET_MEAN + 8'(i);
      mean_update_write[i] = shot_update && phase == 5'(MEAN_READ_PHASE + 1 + i);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_mean
    clock_gate u_gate (
      .clk(clk),
      .enable(mean_host_write[i] || mean_update_write[i]),
      .test_enable(scan_en),
      .gclk(mean_clk[i])
    );

    logic [22:0] value_q;

    always_ff @(posedge mean_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (mean_host_write[i]) begin
        value_q <= host_data[22:0];
      end else begin
        value_q <= mean_next;
      end
    end

    assign mean_q[i] = value_q;
  end

  // Covariance registers
  always_comb begin
    for (int entry = 0; entry < 36; entry++) begin
      covariance_host_write[entry] = host_write && host_offset == OFFSET_COV + 8'(entry);
      covariance_update_write[entry] = shot_update && covariance_write[owner_lane(entry)][entry];
    end
  end

  for (genvar entry = 0; entry < 36; entry++) begin : g_covariance
    clock_gate u_gate (
      .clk(clk),
      .enable(covariance_host_write[entry] || covariance_update_write[entry]),
      .test_enable(scan_en),
      .gclk(covariance_clk[entry])
    );

    logic [31:0] value_q;

    always_ff @(posedge covariance_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (covariance_host_write[entry]) begin
        value_q <= host_data;
      end else begin
        value_q <= covariance_next[owner_lane(entry)];
      end
    end

    assign covariance_q[entry] = value_q;
  end

  assign mean = mean_q;
  assign covariance = covariance_q;

endmodule
