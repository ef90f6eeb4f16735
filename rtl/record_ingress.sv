// AXI4-Stream slave of one record input, writing one FIFO entry per packet.
// The header beat is checked for its type and length and held until the packet's last beat, which
// writes the whole packet as one entry. A rejected packet writes one rejected entry on the beat that
// shows the fault, and its beats are then taken and discarded up to and including the next tlast.
// The framing shares its reset with the FIFO's write side. A packet that was half taken when that reset
// came is discarded in the same way after it.
module record_ingress
  import monohull_pkg::*;
#(
  parameter bit CONFIG_ENABLE = 1'b0
) (
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   side_rst_n,
  input  logic [63:0]            tdata,
  input  logic                   tvalid,
  input  logic                   tlast,
  output logic                   tready,
  output logic                   fifo_wr_en,
  output logic [ENTRY_WIDTH-1:0] fifo_wr_data,
  input  logic                   fifo_full
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_SECOND,
    DISCARD
  } frame_state_t;

  frame_state_t state_q;
  frame_state_t state;
  frame_state_t state_next;
  logic         packet_open_q;
  logic [63:0]  header_q;
  logic [1:0]   kind_q;
  logic         beat;
  logic [3:0]   header_type;
  logic         two_beat_type;
  logic         read_type;
  logic [1:0]   two_beat_kind;
  logic         write_entry;
  logic         reject_entry;
  logic [1:0]   entry_kind;
  logic [63:0]  entry_header;
  logic [63:0]  entry_value;

  // Beat handshake
  // The full flag sits at 1 while the FIFO's write side is in reset, so tready falls as soon as either
  // reset asserts.
  assign tready = !fifo_full;
  assign beat = tvalid && tready;

  // Packet tracker
  // It follows the source's packets through a reset of the framing alone, so that the rest of a packet
  // that was half taken is discarded. Only rx_rst_n clears it. It is the one register here that sees
  // tready fall between two edges, and nothing reads it before the framing leaves reset, at least four
  // rx_clk edges later.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      packet_open_q <= 1'b0;
    end else if (beat) begin
      packet_open_q <= !tlast;
    end
  end

  assign state = state_q == EXPECT_HEADER && packet_open_q ? DISCARD : state_q;

  // Header decode
  assign header_type = tdata[63:60];
  assign read_type = CONFIG_ENABLE && header_type == TYPE_READ;
  assign two_beat_type = header_type == TYPE_RECORD || (CONFIG_ENABLE && header_type == TYPE_WRITE);
  assign two_beat_kind = header_type == TYPE_RECORD ? KIND_RECORD : KIND_WRITE;

  // Framing
  always_comb begin
    state_next = state_q;
    write_entry = 1'b0;
    reject_entry = 1'b0;
    if (beat) begin
      case (state)
        EXPECT_HEADER: begin
          if (two_beat_type && !tlast) begin
            state_next = EXPECT_SECOND;
          end else if (read_type && tlast) begin
            write_entry = 1'b1;
          end else begin
            reject_entry = 1'b1;
            state_next = tlast ? EXPECT_HEADER : DISCARD;
          end
        end
        EXPECT_SECOND: begin
          if (tlast) begin
            write_entry = 1'b1;
            state_next = EXPECT_HEADER;
          end else begin
            reject_entry = 1'b1;
            state_next = DISCARD;
          end
        end
        default: begin
          if (tlast) begin
            state_next = EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge rx_clk or negedge side_rst_n) begin
    if (!side_rst_n) begin
      state_q <= EXPECT_HEADER;
    end else begin
      state_q <= state_next;
    end
  end

  // Header register
  always_ff @(posedge rx_clk or negedge side_rst_n) begin
    if (!side_rst_n) begin
      header_q <= '0;
      kind_q <= KIND_RECORD;
    end else if (beat && state == EXPECT_HEADER) begin
      header_q <= tdata;
      kind_q <= two_beat_kind;
    end
  end

  // Entry
  // Every entry carries its packet's header as received, a rejected one too. Only the kind depends on
  // the header decode, so the late decode of an input beat does not steer the wide fields.
  assign entry_kind = reject_entry ? KIND_REJECTED : (state == EXPECT_HEADER ? KIND_READ : kind_q);
  assign entry_header = state == EXPECT_HEADER ? tdata : header_q;
  assign entry_value = state == EXPECT_SECOND && tlast ? tdata : 64'h0;
  assign fifo_wr_data = {entry_kind, entry_header, entry_value};

  assign fifo_wr_en = write_entry || reject_entry;

endmodule
