// Readback stream master, one answer of two beats at a time.
// Only rx_rst_n resets it, so that an answer that is being sent finishes through a core reset. The
// answers that the FIFO still shows in the first rx_clk edges of a core reset were taken before it, and
// they are read out and dropped instead of sent.
module readback_egress
  import monohull_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic                    core_rst_n,
  input  logic [ANSWER_WIDTH-1:0] fifo_rd_data,
  input  logic                    fifo_rd_empty,
  output logic                    fifo_rd_en,
  output logic [63:0]             rbk_tdata,
  output logic                    rbk_tvalid,
  output logic                    rbk_tlast,
  input  logic                    rbk_tready
);

  logic [63:0] tdata_q;
  logic [63:0] value_q;
  logic        tvalid_q;
  logic        tlast_q;
  logic        take;
  logic        header_sent;
  logic        answer_sent;

  // Handshakes
  assign header_sent = tvalid_q && !tlast_q && rbk_tready;
  assign answer_sent = tvalid_q && tlast_q && rbk_tready;
  assign take = !fifo_rd_empty && (!tvalid_q || answer_sent);
  assign fifo_rd_en = take;

  // Output beat
  // core_rst_n asserts between two edges, and tvalid_q is the only register that samples it. Everything
  // else here follows the FIFO's own flags, which change only on rx_clk edges.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      tdata_q <= '0;
      value_q <= '0;
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end else if (take) begin
      tdata_q <= fifo_rd_data[127:64];
      value_q <= fifo_rd_data[63:0];
      tvalid_q <= core_rst_n;
      tlast_q <= 1'b0;
    end else if (header_sent) begin
      tdata_q <= value_q;
      tlast_q <= 1'b1;
    end else if (answer_sent) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end
  end

  assign rbk_tdata = tdata_q;
  assign rbk_tvalid = tvalid_q;
  assign rbk_tlast = tlast_q;

endmodule
