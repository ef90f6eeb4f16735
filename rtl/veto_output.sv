// Veto word register at the output pins
module veto_output
  import monohull_pkg::*;
#(
  parameter int NUM_GROUPS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Any one group's src_valid, close cycle 5
  input  logic                   src_valid,
  input  logic [PULSE_WIDTH-1:0] close_pulse_id,
  input  logic [NUM_GROUPS-1:0]  verdict_veto,
  input  logic [NUM_GROUPS-1:0]  verdict_missing,

  output logic                   veto_valid,
  output logic [63:0]            veto_data
);

  localparam int WAIT_WIDTH = $clog2(GROUP_LATENCY + 1);

  logic [WAIT_WIDTH-1:0] verdict_wait_q;
  logic                  sample;
  logic [7:0]            veto_bits;
  logic [7:0]            missing_bits;
  logic                  veto_valid_q;
  logic [63:0]           veto_data_q;

  // Verdict wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_wait_q <= '0;
    end else if (src_valid) begin
      verdict_wait_q <= WAIT_WIDTH'(GROUP_LATENCY);
    end else if (verdict_wait_q != '0) begin
      verdict_wait_q <= verdict_wait_q - WAIT_WIDTH'(1);
    end
  end

  assign sample = verdict_wait_q == WAIT_WIDTH'(1);

  // Group bits
  always_comb begin
    veto_bits = '0;
    missing_bits = '0;
    veto_bits[NUM_GROUPS-1:0] = verdict_veto;
    missing_bits[NUM_GROUPS-1:0] = verdict_missing;
  end

  // Veto word
  // The shot controller holds close_pulse_id from close cycle 1 until the next close strobe, at
  // least 32 cycles after this shot's and so after the sample, so no copy is kept here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_valid_q <= 1'b0;
      veto_data_q <= '0;
    end else begin
      veto_valid_q <= sample;
      if (sample) begin
        veto_data_q <= {missing_bits, veto_bits, close_pulse_id};
      end
    end
  end

  assign veto_valid = veto_valid_q;
  assign veto_data = veto_data_q;

endmodule
