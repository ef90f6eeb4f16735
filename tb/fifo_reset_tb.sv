// Unit testbench of async_fifo: a write-side reset that reaches the write registers one group at a time

module fifo_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 16;
  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;

  // Registers that the reset reaches before the clock edge
  localparam int EARLY_POINTERS = 1;
  localparam int EARLY_FULL = 2;
  localparam int EARLY_OPEN = 4;

  // Clocks
  // The write clock has the core clock's period and the read clock the receiver clock's, started
  // 1.3 ns late so that no two edges meet.
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  always #3.125 wr_clk = ~wr_clk;

  initial begin
    #1.3;
    forever #4.0 rd_clk = ~rd_clk;
  end

  // FIFO
  // Connected by name, so that a form of the FIFO with a scan_en port takes it and one without leaves it.
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  wire  wr_full;
  logic rd_en = 1'b0;
  wire  [WIDTH-1:0] rd_data;
  wire  rd_empty;

  async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u (.*);

  int errors = 0;
  int cases = 0;
  logic [WIDTH-1:0] written[int];
  int write_pointer = 0;
  int read_pointer = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR t=%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray(int value);
    logic [POINTER_WIDTH-1:0] binary;
    binary = POINTER_WIDTH'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] word_value(int pointer);
    return WIDTH'(16'hA000 + pointer);
  endfunction

  // Both sides in reset, then released on their own clocks
  task automatic reset_all();
    wr_en = 1'b0;
    rd_en = 1'b0;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    repeat (2) @(posedge rd_clk);
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    repeat (4) @(posedge wr_clk);
    written.delete();
    write_pointer = 0;
    read_pointer = 0;
  endtask

  // Writes at the write clock's falling edges, taken at the next rising edge unless full
  task automatic write_words(int count);
    int done;
    done = 0;
    while (done < count) begin
      @(negedge wr_clk);
      wr_en = 1'b1;
      wr_data = word_value(write_pointer);
      @(posedge wr_clk);
      if (wr_full === 1'b0) begin
        written[write_pointer] = word_value(write_pointer);
        write_pointer = write_pointer + 1;
        done = done + 1;
      end
    end
    @(negedge wr_clk);
    wr_en = 1'b0;
  endtask

  // Reads with first-word fall-through: the word on rd_data is checked before the edge that takes it
  task automatic read_words(int count, string what);
    int done;
    done = 0;
    while (done < count) begin
      @(negedge rd_clk);
      rd_en = 1'b1;
      @(posedge rd_clk);
      if (rd_empty === 1'b0) begin
        if (rd_data !== written[read_pointer])
          fail($sformatf("%s: word %0d reads %h, written %h", what, read_pointer, rd_data, written[read_pointer]));
        read_pointer = read_pointer + 1;
        done = done + 1;
      end
    end
    @(negedge rd_clk);
    rd_en = 1'b0;
  endtask

  task automatic settle();
    repeat (8) @(posedge rd_clk);
    repeat (8) @(posedge wr_clk);
  endtask

  // One case
  // The FIFO is brought to write_target words written and read_target read, both past a wrap. Then
  // the write reset reaches the registers in early 50 ps before a write clock edge, at which wr_en is
  // high with new data, and everything else 50 ps after it. The pointers in early take early_pointer
  // in binary and 0 in Gray, and the open-word register keeps only the bits in open_kept. Every word
  // that the read side has still to take must hold what was written, in the storage and at rd_data for
  // the two read edges before the read side gets its own carried reset.
  task automatic run_case(string name, int write_target, int read_target, int early, int early_pointer, int open_kept);
    real edge_time;
    logic [WIDTH-1:0] stored;
    logic [DEPTH-1:0] open_forced;
    int case_errors;
    cases = cases + 1;
    case_errors = errors;
    reset_all();
    write_words(DEPTH);
    settle();
    read_words(read_target, name);
    settle();
    write_words(write_target - DEPTH);
    settle();
    if (wr_full !== 1'b0 || rd_empty !== 1'b0)
      fail($sformatf("%s: full %b and empty %b before the reset, expected both 0", name, wr_full, rd_empty));

    @(negedge wr_clk);
    wr_en = 1'b1;
    wr_data = 16'h5EED;
    edge_time = $realtime + 3.125;
    #3.075;
    if ((early & EARLY_POINTERS) != 0) begin
      force u.wr_ptr_bin_q = POINTER_WIDTH'(early_pointer);
      force u.wr_ptr_gray_q = '0;
    end
    if ((early & EARLY_FULL) != 0) force u.wr_full_q = 1'b1;
`ifdef FIFO_OPEN_WORDS
    open_forced = u.wr_open_q & DEPTH'(open_kept);
    if ((early & EARLY_OPEN) != 0) force u.wr_open_q = open_forced;
`endif
    @(posedge wr_clk);
    if ($realtime != edge_time) fail($sformatf("%s: write clock edge at %0.3f ns, expected %0.3f ns", name, $realtime, edge_time));
    #0.05;
    release u.wr_ptr_bin_q;
    release u.wr_ptr_gray_q;
    release u.wr_full_q;
`ifdef FIFO_OPEN_WORDS
    release u.wr_open_q;
`endif
    wr_rst_n = 1'b0;
    wr_en = 1'b0;

    // Storage
    #0.1;
    for (int pointer = read_pointer; pointer < write_pointer; pointer++) begin
      stored = u.mem_q[pointer % DEPTH];
      if (stored !== written[pointer])
        fail($sformatf("%s: word %0d (address %0d), which the read side has still to take, holds %h after the write reset, written %h",
                       name, pointer, pointer % DEPTH, stored, written[pointer]));
    end

    // Read side, two edges before its carried reset
    for (int taken = 0; taken < 2 && read_pointer < write_pointer; taken++) begin
      @(negedge rd_clk);
      rd_en = 1'b1;
      @(posedge rd_clk);
      if (rd_empty === 1'b0) begin
        if (rd_data !== written[read_pointer])
          fail($sformatf("%s: the read side took %h for word %0d after the write reset, written %h", name, rd_data, read_pointer, written[read_pointer]));
        read_pointer = read_pointer + 1;
      end
    end
    @(negedge rd_clk);
    rd_en = 1'b0;
    rd_rst_n = 1'b0;

    // Both sides out of reset again, and a few words through
    repeat (2) @(posedge wr_clk);
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    settle();
    written.delete();
    write_pointer = 0;
    read_pointer = 0;
    write_words(3);
    settle();
    read_words(3, {name, ", after the reset"});
    settle();
    if (rd_empty !== 1'b1) fail($sformatf("%s: not empty after the words written since the reset were read", name));

    $display("case %-58s %s", name, errors == case_errors ? "pass" : "FAIL");
  endtask

  initial begin
    // Pointers at 10 and 8, so words 0 and 1 are unread
    run_case("pointers first, then the full flag", 10, 8, EARLY_POINTERS, 0, 0);
    run_case("full flag first, then the pointers", 10, 8, EARLY_FULL, 0, 0);
    for (int pointer = 0; pointer < 14; pointer++) begin
      // Pointers at 14 and 8, so words 0 to 5 are unread. In early the write pointer has lost some of
      // its ones, so it may address any unread word whose address is a sub-mask of 6.
      if ((pointer & ~14) != 0) continue;
      run_case($sformatf("pointer 14 cleared to %0d first, then the full flag", pointer), 14, 8, EARLY_POINTERS, pointer, 0);
    end
`ifdef FIFO_OPEN_WORDS
    run_case("pointers and full flag first, then the open word", 10, 8, EARLY_POINTERS | EARLY_FULL, 0, '1);
    run_case("open word first, then the pointers and the full flag", 10, 8, EARLY_OPEN, 0, 0);
    run_case("open word and pointers first, then the full flag", 10, 8, EARLY_OPEN | EARLY_POINTERS, 0, 0);
    run_case("open word and full flag first, then the pointers", 10, 8, EARLY_OPEN | EARLY_FULL, 0, 0);
    for (int kept = 0; kept < 256; kept += 37) begin
      run_case($sformatf("open word bits %b kept, pointers first", 8'(kept)), 10, 8, EARLY_OPEN | EARLY_POINTERS, 0, kept);
    end
`endif

    if (errors == 0) $display("FIFO RESET PASS: %0d cases", cases);
    else $display("FIFO RESET FAIL: %0d errors in %0d cases", errors, cases);
    $finish;
  end
endmodule
