// The source select registers the read bus of all sixteen banks at the macro block's west face and
// hands each group the two sources named by its active selects, registered at the group. The bus
// registers load every cycle. The group registers load only in close cycle 4, when the bus holds
// the closing shot's entries, and keep them until the next close.
module source_select
  import monohull_pkg::*;
#(
  parameter int NUM_GROUPS = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 shot_closed,
  input  logic [15:0]                          entry_present,
  input  logic [16*FEATURES_WIDTH-1:0]         entry_features,

  input  logic [NUM_GROUPS*4-1:0]              select_a,
  input  logic [NUM_GROUPS*4-1:0]              select_b,

  // src_valid pulses in close cycle 5, and the sources hold until the next close
  output logic [NUM_GROUPS-1:0]                src_valid,
  output logic [NUM_GROUPS-1:0]                src_a_present,
  output logic [NUM_GROUPS*FEATURES_WIDTH-1:0] src_a_features,
  output logic [NUM_GROUPS-1:0]                src_b_present,
  output logic [NUM_GROUPS*FEATURES_WIDTH-1:0] src_b_features
);

  // Close cycle in which the bus registers hold the shot: the bank outputs have it in close cycle 3
  localparam int BUS_CYCLE = 4;

  logic [BUS_CYCLE-1:0]      close_delay_q;
  logic                      bus_valid;
  logic [15:0]               bus_present_q;
  logic [FEATURES_WIDTH-1:0] bus_features_q [16];

  // Close cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay_q <= '0;
    end else begin
      close_delay_q <= {close_delay_q[BUS_CYCLE-2:0], shot_closed};
    end
  end

  assign bus_valid = close_delay_q[BUS_CYCLE-1];

  // Read bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_present_q <= '0;
      for (int n = 0; n < 16; n++) begin
        bus_features_q[n] <= '0;
      end
    end else begin
      bus_present_q <= entry_present;
      for (int n = 0; n < 16; n++) begin
        bus_features_q[n] <= entry_features[FEATURES_WIDTH*n +: FEATURES_WIDTH];
      end
    end
  end

  // Group registers
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic [3:0]                source_a;
    logic [3:0]                source_b;
    logic                      valid_q;
    logic                      a_present_q;
    logic [FEATURES_WIDTH-1:0] a_features_q;
    logic                      b_present_q;
    logic [FEATURES_WIDTH-1:0] b_features_q;

    assign source_a = select_a[4*g +: 4];
    assign source_b = select_b[4*g +: 4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        a_present_q <= 1'b0;
        a_features_q <= '0;
        b_present_q <= 1'b0;
        b_features_q <= '0;
      end else begin
        valid_q <= bus_valid;
        if (bus_valid) begin
          a_present_q <= bus_present_q[source_a];
          a_features_q <= bus_features_q[source_a];
          b_present_q <= bus_present_q[source_b];
          b_features_q <= bus_features_q[source_b];
        end
      end
    end

    assign src_valid[g] = valid_q;
    assign src_a_present[g] = a_present_q;
    assign src_a_features[FEATURES_WIDTH*g +: FEATURES_WIDTH] = a_features_q;
    assign src_b_present[g] = b_present_q;
    assign src_b_features[FEATURES_WIDTH*g +: FEATURES_WIDTH] = b_features_q;
  end

endmodule
