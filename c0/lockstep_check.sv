// Lockstep check of C0 against B0, bound into the bench. A renamed copy of B0's RTL runs beside dut on
// dut's own inputs, and after each clock edge every output port and every register that both have under
// one name must be equal. The pairs come from lockstep_pairs.svh, which c0/lockstep.py writes.
module monohull_lockstep;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 20;

  longint clk_edges = 0;
  longint rx_clk_edges = 0;
  longint compares = 0;
  int differences = 0;

  // Counts a difference and tells whether it is still to be reported
  function automatic bit counted();
    differences++;
    return differences <= REPORT_LIMIT;
  endfunction

  function automatic void differ(string name, string clock_name, longint cycle, string revision_value,
                                 string reference_value);
    $error("lockstep: %s differs after %s edge %0d (t=%0.3f ns): C0 %s, B0 %s", name, clock_name, cycle,
           $realtime, revision_value, reference_value);
  endfunction

  `include "lockstep_pairs.svh"

  // Compares run 1 ps after the edge, once both designs have settled. The bench drives no input of dut at
  // that time, since its own delays are tenths of a nanosecond.
  always @(posedge monohull_tb.dut.clk) begin
    #1ps;
    clk_edges++;
    compare_outputs("clk", clk_edges);
    compare_registers("clk", clk_edges);
    compare_macros("clk", clk_edges);
    compares += longint'(OUTPUTS + REGISTERS + MACRO_WORDS);
  end

  always @(posedge monohull_tb.dut.rx_clk) begin
    #1ps;
    rx_clk_edges++;
    compare_outputs("rx_clk", rx_clk_edges);
    compare_registers("rx_clk", rx_clk_edges);
    compares += longint'(OUTPUTS + REGISTERS);
  end

  // Outputs also after falling edges, where the bench changes some inputs
  always @(negedge monohull_tb.dut.clk) begin
    #1ps;
    compare_outputs("falling clk", clk_edges);
    compares += longint'(OUTPUTS);
  end

  always @(negedge monohull_tb.dut.rx_clk) begin
    #1ps;
    compare_outputs("falling rx_clk", rx_clk_edges);
    compares += longint'(OUTPUTS);
  end

  // The summary follows the bench's verdict, so it starts with "- " like the simulator's closing lines,
  // which tb/run.sh skips when it looks for BENCH PASS.
  final begin
    $display("- lockstep: %0d signals compared after %0d clk and %0d rx_clk edges, %0d differences",
             OUTPUTS + REGISTERS + MACRO_WORDS, clk_edges, rx_clk_edges, differences);
    $display("- lockstep: %0d outputs, %0d registers, %0d SRAM words and registers, %0d compares in all",
             OUTPUTS, REGISTERS, MACRO_WORDS, compares);
  end
endmodule

bind monohull_tb monohull_lockstep u_lockstep ();
