// The bank controller drives its SRAM from registers next to the pins. The shot controller's
// commands go ahead of the record write, although the crossbar never writes in a command cycle.
// DOUT goes straight into the capture registers, which load every cycle, and the tag compare is
// registered behind them, so the outputs hold a closing shot's entry in close cycle 4.
module bank_controller
  import monohull_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      command_enable,
  input  logic                      command_read,
  input  logic [7:0]                command_address,
  input  logic [2:0]                close_tag,

  input  logic                      record_write,
  input  logic [7:0]                record_address,
  input  logic [63:0]               record_data,

  // Entry of the closing shot in close cycle 4
  output logic                      entry_present,
  output logic [FEATURES_WIDTH-1:0] entry_features
);

  logic                      pin_enable_q;
  logic                      pin_write_q;
  logic                      pin_read_q;
  logic [7:0]                pin_address_q;
  logic [63:0]               pin_data_q;
  logic [63:0]               dout;
  logic [63:0]               capture_q;
  logic                      present_q;
  logic [FEATURES_WIDTH-1:0] features_q;

  // SRAM pin registers
  // Commands write zeros. Address and data hold while the bank is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
      pin_write_q <= 1'b0;
      pin_read_q <= 1'b0;
      pin_address_q <= '0;
      pin_data_q <= '0;
    end else begin
      pin_enable_q <= command_enable || record_write;
      pin_write_q <= command_enable ? !command_read : record_write;
      pin_read_q <= command_enable && command_read;
      if (command_enable) begin
        pin_address_q <= command_address;
        pin_data_q <= '0;
      end else if (record_write) begin
        pin_address_q <= record_address;
        pin_data_q <= record_data;
      end
    end
  end

  bank_sram u_bank_sram (
    .clk(clk),
    .men(pin_enable_q),
    .wen(pin_write_q),
    .ren(pin_read_q),
    .addr(pin_address_q),
    .din(pin_data_q),
    .dout(dout)
  );

  // DOUT capture
  // DOUT changes only after a read, and no read follows another within 32 cycles, so the capture
  // registers take it every cycle without an enable in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= dout;
    end
  end

  // Tag compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= 1'b0;
      features_q <= '0;
    end else begin
      present_q <= capture_q[63] && (capture_q[62:60] == close_tag);
      features_q <= capture_q[FEATURES_WIDTH-1:0];
    end
  end

  assign entry_present = present_q;
  assign entry_features = features_q;

endmodule
