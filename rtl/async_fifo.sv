// Asynchronous FIFO with Gray-coded pointers and first-word fall-through.
// Each side keeps a binary and a Gray pointer, and each Gray pointer reaches the other side through
// a three-stage synchronizer. Where a side gets the other domain's reset through a two-stage
// synchronizer, the extra stage makes sure that it is already in reset when a pointer cleared by that
// reset arrives. Full and empty are registered and sit at 1 while their side is in reset.
module async_fifo #(
  parameter int WIDTH = 130,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             mem_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDR_WIDTH + 1;

  logic [WIDTH-1:0] mem_q [DEPTH];

  logic [POINTER_WIDTH-1:0] wr_ptr_bin_q;
  logic [POINTER_WIDTH-1:0] wr_ptr_gray_q;
  logic [POINTER_WIDTH-1:0] wr_ptr_bin_step;
  logic [POINTER_WIDTH-1:0] wr_ptr_gray_step;
  logic [POINTER_WIDTH-1:0] rd_ptr_gray_at_wr;
  logic [POINTER_WIDTH-1:0] full_gray;
  logic                     wr_full_q;
  logic [DEPTH-1:0]         wr_open_q;
  logic [DEPTH-1:0]         open_after_write;
  logic [DEPTH-1:0]         open_after_idle;
  logic                     full_after_write;
  logic                     full_after_idle;
  logic                     write;

  logic [POINTER_WIDTH-1:0] rd_ptr_bin_q;
  logic [POINTER_WIDTH-1:0] rd_ptr_gray_q;
  logic [POINTER_WIDTH-1:0] rd_ptr_bin_step;
  logic [POINTER_WIDTH-1:0] rd_ptr_gray_step;
  logic [POINTER_WIDTH-1:0] wr_ptr_gray_at_rd;
  logic                     rd_empty_q;
  logic                     empty_after_read;
  logic                     empty_after_idle;
  logic                     read;

  // Write pointer
  // Both outcomes of a write are prepared ahead, so the write strobe, which comes late from the
  // input port, only selects between them.
  assign write = wr_en && !wr_full_q;
  assign wr_ptr_bin_step = wr_ptr_bin_q + POINTER_WIDTH'(1);
  assign wr_ptr_gray_step = wr_ptr_bin_step ^ (wr_ptr_bin_step >> 1);

  // Full when the write pointer is one lap ahead of the read pointer
  assign full_gray = {~rd_ptr_gray_at_wr[POINTER_WIDTH-1:POINTER_WIDTH-2], rd_ptr_gray_at_wr[POINTER_WIDTH-3:0]};
  assign full_after_write = wr_ptr_gray_step == full_gray;
  assign full_after_idle = wr_ptr_gray_q == full_gray;

  // Open word, one-hot, empty while full
  // A word is written only through this register, which a reset clears. The reset of the pointers and
  // of the full flag reaches their flops at different times, and a select decoded from them could open a
  // word that the read side has still to take.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      open_after_write[i] = !full_after_write && wr_ptr_bin_step[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i);
      open_after_idle[i] = !full_after_idle && wr_ptr_bin_q[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_bin_q <= '0;
      wr_ptr_gray_q <= '0;
      wr_full_q <= 1'b1;
      wr_open_q <= '0;
    end else if (write) begin
      wr_ptr_bin_q <= wr_ptr_bin_step;
      wr_ptr_gray_q <= wr_ptr_gray_step;
      wr_full_q <= full_after_write;
      wr_open_q <= open_after_write;
    end else begin
      wr_full_q <= full_after_idle;
      wr_open_q <= open_after_idle;
    end
  end

  assign wr_full = wr_full_q;

  // Storage
  // The open word takes the input in every cycle, so the late write strobe only moves the pointer. The
  // read side takes no word before the pointer has passed it. The words are cleared only by the read
  // domain's reset, released on the write clock, so a reset of the write domain alone changes no word
  // that the read side may still take.
  always_ff @(posedge wr_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (wr_open_q[i]) begin
          mem_q[i] <= wr_data;
        end
      end
    end
  end

  // Pointer crossings
  synchronizer #(
    .STAGES(3),
    .WIDTH(POINTER_WIDTH)
  ) u_rd_ptr_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_ptr_gray_q),
    .q(rd_ptr_gray_at_wr)
  );

  synchronizer #(
    .STAGES(3),
    .WIDTH(POINTER_WIDTH)
  ) u_wr_ptr_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_ptr_gray_q),
    .q(wr_ptr_gray_at_rd)
  );

  // Read pointer
  assign read = rd_en && !rd_empty_q;
  assign rd_ptr_bin_step = rd_ptr_bin_q + POINTER_WIDTH'(1);
  assign rd_ptr_gray_step = rd_ptr_bin_step ^ (rd_ptr_bin_step >> 1);
  assign empty_after_read = rd_ptr_gray_step == wr_ptr_gray_at_rd;
  assign empty_after_idle = rd_ptr_gray_q == wr_ptr_gray_at_rd;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_bin_q <= '0;
      rd_ptr_gray_q <= '0;
      rd_empty_q <= 1'b1;
    end else if (read) begin
      rd_ptr_bin_q <= rd_ptr_bin_step;
      rd_ptr_gray_q <= rd_ptr_gray_step;
      rd_empty_q <= empty_after_read;
    end else begin
      rd_empty_q <= empty_after_idle;
    end
  end

  assign rd_empty = rd_empty_q;
  assign rd_data = mem_q[rd_ptr_bin_q[ADDR_WIDTH-1:0]];

endmodule
