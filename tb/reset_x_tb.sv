// Four-state reset check of the netlist: no output is unknown once a reset of minimum length has ended

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real RX_CLK_PERIOD_NS = 8.0;
  // Minimum length of either reset
  localparam real RESET_NS = 32.0;
  // Past the bank sweep of 256 cycles
  localparam int SETTLE_CYCLES = 320;
  localparam int REPORT_LIMIT = 10;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic [63:0] rec0_tdata = '0;
  logic        rec0_tvalid = 1'b0;
  logic        rec0_tlast = 1'b0;
  logic        rec0_tready;
  logic [63:0] rec1_tdata = '0;
  logic        rec1_tvalid = 1'b0;
  logic        rec1_tlast = 1'b0;
  logic        rec1_tready;
  logic [63:0] rec2_tdata = '0;
  logic        rec2_tvalid = 1'b0;
  logic        rec2_tlast = 1'b0;
  logic        rec2_tready;
  logic [63:0] rec3_tdata = '0;
  logic        rec3_tvalid = 1'b0;
  logic        rec3_tlast = 1'b0;
  logic        rec3_tready;
  logic [63:0] rbk_tdata;
  logic        rbk_tvalid;
  logic        rbk_tlast;
  logic        rbk_tready = 1'b1;
  logic        tim_valid = 1'b0;
  logic [47:0] tim_pulse_id = '0;
  logic        veto_valid;
  logic [63:0] veto_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  monohull u_dut (.*);

  // Clocks
  // The receiver clock starts at an odd offset, since the two clocks are asynchronous.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(RX_CLK_PERIOD_NS / 2) rx_clk = ~rx_clk;
  end

  // Output check
  // Every output is checked, the data buses too, because the interface specification does not make
  // rbk_tdata or veto_data free while their valid is low. Both clocks' falling edges sample.
  bit checking;
  int checks;
  // Unknown ports summed over samples
  int errors;

  task automatic report(string name, string value);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%t: %s is %s", $realtime, name, value);
    end
  endtask

  `define CHECK(port) if ($isunknown(port)) report(`"port`", $sformatf("%h", port));

  task automatic check_outputs();
    checks++;
    `CHECK(rec0_tready)
    `CHECK(rec1_tready)
    `CHECK(rec2_tready)
    `CHECK(rec3_tready)
    `CHECK(rbk_tvalid)
    `CHECK(rbk_tlast)
    `CHECK(rbk_tdata)
    `CHECK(veto_valid)
    `CHECK(veto_data)
    `CHECK(scan_out)
  endtask

  always @(negedge clk or negedge rx_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  task automatic pulse(ref logic reset);
    reset = 1'b0;
    #(RESET_NS);
    reset = 1'b1;
  endtask

  // Sequence
  initial begin
    bit unknown_before;

    $timeformat(-9, 2, " ns", 10);

    // Start state
    // Every register starts unknown, so the outputs must be unknown before the first reset. Otherwise
    // the simulator has set them, and the check below would prove nothing.
    repeat (3) @(negedge clk);
    unknown_before = $isunknown({rec0_tready, rec1_tready, rec2_tready, rec3_tready, rbk_tvalid, veto_valid});
    $display("outputs unknown before reset: %s", unknown_before ? "yes" : "no");

    // Both resets
    // Each reset asserts between clock edges, since both are asynchronous. The check starts at the first
    // release and then runs through each later pulse, because the other domain must stay known.
    #0.7;
    fork
      pulse(rst_n);
      pulse(rx_rst_n);
    join
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Each reset alone
    #1.9;
    pulse(rst_n);
    repeat (SETTLE_CYCLES) @(negedge clk);
    #2.3;
    pulse(rx_rst_n);
    repeat (SETTLE_CYCLES / 4) @(negedge clk);

    // Result
    $display("%0d samples, %0d unknown ports", checks, errors);
    if (!unknown_before) begin
      $error("no output was unknown before reset");
      $display("BENCH FAIL");
    end else if (errors != 0) begin
      $error("%0d unknown ports after reset", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
