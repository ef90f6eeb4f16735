// Scan shift through every chain of the layout netlist

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  // Scan shift at 25 MHz on both clocks
  localparam real PERIOD_NS = 40.0;
  // Random bits beyond the chain's length
  localparam int RANDOM_EXTRA = 128;
  // Mismatches printed per chain
  localparam int REPORT_LIMIT = 5;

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
  logic        rbk_tready = 1'b0;
  logic        tim_valid = 1'b0;
  logic [47:0] tim_pulse_id = '0;
  logic        veto_valid;
  logic [63:0] veto_data;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Test mode bypasses the reset synchronizers, so the reset pins held high keep every flop out of reset.
  monohull u_dut (.*);

  // Clocks
  // The receiver clock runs a quarter period behind the core clock, since the two are asynchronous.
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) rx_clk = ~rx_clk;
  end

  // Chains
  // Each chain takes zeros and ones, one chain length of each, and then a random sequence longer than
  // the chain, which no other chain shares. After n rising edges of its clock, the chain's output must
  // show the bit that went in at edge n minus the chain's length.
  int errors [CHAINS];
  int compared [CHAINS];
  bit finished [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic shift_clock;
    logic scan_data = 1'b0;

    assign shift_clock = CHAIN_ON_RX_CLK[chain] ? rx_clk : clk;
    assign scan_in[chain] = scan_data;

    initial begin
      int length;
      int bits;
      bit pattern [];
      logic [30:0] lfsr;
      logic observed;

      length = CHAIN_LENGTH[chain];
      bits = 3 * length + RANDOM_EXTRA;
      pattern = new[bits];

      // Pattern
      lfsr = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0119_3A7B);
      for (int index = 0; index < bits; index++) begin
        if (index < length) begin
          pattern[index] = 1'b0;
        end else if (index < 2 * length) begin
          pattern[index] = 1'b1;
        end else begin
          pattern[index] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
      scan_data = pattern[0];

      // Shift and compare
      for (int edges = 1; edges < bits + length; edges++) begin
        @(negedge shift_clock);
        if (edges >= length) begin
          observed = scan_out[chain];
          compared[chain]++;
          if (observed !== pattern[edges - length]) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b", chain, edges - length,
                       observed, edges, pattern[edges - length]);
            end
          end
        end
        if (edges < bits) begin
          scan_data = pattern[edges];
        end
      end
      finished[chain] = 1'b1;
    end
  end

  // Results
  initial begin
    int failed;

    wait (finished.and());
    $display("chain  clock   length    bits  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %s  %6d  %6d  %6d  %s", chain, CHAIN_ON_RX_CLK[chain] ? "rx_clk" : "clk   ", CHAIN_LENGTH[chain],
               compared[chain], errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
