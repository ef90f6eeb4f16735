// Register bus master for the configuration packets of input 0.
// Each write or read is put on the bus in the cycle after it arrives and never waits. A read follows
// the bus in a short pipeline, and its answer is captured from the units' data two cycles after the
// bus strobe. The answer then goes to the readback FIFO, or is dropped and counted when the FIFO is full.
module config_port
  import monohull_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_valid,
  input  logic                    cfg_is_write,
  input  logic [15:0]             cfg_addr,
  input  logic [63:0]             cfg_data,
  output logic                    reg_write,
  output logic                    reg_read,
  output logic [15:0]             reg_addr,
  output logic [63:0]             reg_wdata,
  input  logic [63:0]             reg_rdata,
  output logic                    rbk_wr_en,
  output logic [ANSWER_WIDTH-1:0] rbk_wr_data,
  input  logic                    rbk_full,
  output logic                    read_drop
);

  logic        reg_write_q;
  logic        reg_read_q;
  logic [15:0] reg_addr_q;
  logic [63:0] reg_wdata_q;
  logic        read_wait_q;
  logic [15:0] read_wait_addr_q;
  logic        read_due_q;
  logic [15:0] read_due_addr_q;
  logic        answer_valid_q;
  logic [15:0] answer_addr_q;
  logic [63:0] answer_value_q;

  // Bus strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write_q <= 1'b0;
      reg_read_q <= 1'b0;
    end else begin
      reg_write_q <= cfg_valid && cfg_is_write;
      reg_read_q <= cfg_valid && !cfg_is_write;
    end
  end

  // Bus address and data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
    end else if (cfg_valid) begin
      reg_addr_q <= cfg_addr;
      reg_wdata_q <= cfg_data;
    end
  end

  assign reg_write = reg_write_q;
  assign reg_read = reg_read_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

  // Reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q <= 1'b0;
      read_wait_addr_q <= '0;
      read_due_q <= 1'b0;
      read_due_addr_q <= '0;
    end else begin
      read_wait_q <= reg_read_q;
      read_wait_addr_q <= reg_addr_q;
      read_due_q <= read_wait_q;
      read_due_addr_q <= read_wait_addr_q;
    end
  end

  // Answer capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
      answer_addr_q <= '0;
      answer_value_q <= '0;
    end else begin
      answer_valid_q <= read_due_q;
      if (read_due_q) begin
        answer_addr_q <= read_due_addr_q;
        answer_value_q <= reg_rdata;
      end
    end
  end

  // Answer to the readback FIFO
  assign rbk_wr_en = answer_valid_q && !rbk_full;
  assign rbk_wr_data = {TYPE_ANSWER, 44'h0, answer_addr_q, answer_value_q};
  assign read_drop = answer_valid_q && rbk_full;

endmodule
