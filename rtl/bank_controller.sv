// The bank controller drives its SRAM from registers next to the pins. The shot controller's
// commands are registered in each bank a cycle ahead of the pins and go ahead of the record write,
// although the crossbar never writes in a command cycle. DOUT goes straight into the capture
// registers, which load every cycle, and the tag compare behind them feeds the read bus registers
// at the macro block's west face, so the outputs carry a closing shot's entry in close cycle 3.
module bank_controller
  import monohull_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Command of the next cycle, at the SRAM pins two cycles later
  input  logic                      command_enable,
  input  logic                      command_read,
  input  logic [7:0]                command_address,
  input  logic [2:0]                close_tag,

  // Record write, at the SRAM pins one cycle later. The data is zero without a record write.
  input  logic                      record_write,
  input  logic [7:0]                record_address,
  input  logic [63:0]               record_data,

  // Entry of the closing shot in close cycle 3
  output logic                      entry_present,
  output logic [FEATURES_WIDTH-1:0] entry_features
);

  logic                      command_enable_q;
  logic                      command_read_q;
  logic [7:0]                command_address_q;
  logic [2:0]                tag_q;
  logic                      pin_enable_q;
  logic                      pin_write_q;
  logic                      pin_read_q;
  logic [7:0]                pin_address_q;
  logic [63:0]               pin_data_q;
  logic [63:0]               dout;
  logic [63:0]               capture_q;

  // Command registers
  // Each bank keeps its own copy, so the select of the pin registers stays inside the channel. The
  // tag changes one cycle after a close decision and then holds for at least 31 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable_q <= 1'b0;
      command_read_q <= 1'b0;
      command_address_q <= '0;
      tag_q <= '0;
    end else begin
      command_enable_q <= command_enable;
      command_read_q <= command_read;
      command_address_q <= command_address;
      tag_q <= close_tag;
    end
  end

  // SRAM pin registers
  // The data registers, which stand along the whole strip, follow the write lane without a select.
  // Commands write zeros, which the lane carries in every cycle without a record write, since the
  // crossbar never writes in a command cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
      pin_write_q <= 1'b0;
      pin_read_q <= 1'b0;
      pin_address_q <= '0;
      pin_data_q <= '0;
    end else begin
      pin_enable_q <= command_enable_q || record_write;
      pin_write_q <= command_enable_q ? !command_read_q : record_write;
      pin_read_q <= command_enable_q && command_read_q;
      pin_address_q <= command_enable_q ? command_address_q : record_address;
      pin_data_q <= record_data;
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
  assign entry_present = capture_q[63] && (capture_q[62:60] == tag_q);
  assign entry_features = capture_q[FEATURES_WIDTH-1:0];

endmodule
