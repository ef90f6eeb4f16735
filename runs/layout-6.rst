Layout 6: first pass to GDS and the first whole sign-off run
============================================================

Flow of commit 3dc6e03 on the netlist of layout 3 (commit b3957ee, 117,672 cells), run with
``make final routed-pictures THREADS=8``, then ``signoff run signoff/monohull.toml -j 8`` on its
final DEF and GDS (29.5 minutes). The own checks were ``make spare-check clock-report route-check``.

Flow
----

The stitch stage places 251 clusters of the six spare types (1,506 cells) on clk ahead of the tree
and stitches the spare flops into the chains. The tree stage builds clk and rx_clk with leaves of
eight and builds the SRAM clock pins' ideal latency of -1.1 ns as an early branch. Routing repairs at
both corners on global routes, routes in detail with antenna repair, and places fill cells.

Two earlier tries of the tree stage made the reset recovery paths worse, and neither was kept:

* Rebuilding each reset net as a tree of eight by halving its loads by location. The repairs on
  global routes strung the new levels with buffers again, and recovery missed by 0.92 ns.
* Clocking the clk reset synchronizers 1 ns early. Hold repair then padded the removal paths on the
  shared reset nets, and recovery missed by 4.0 ns.

The route stage now repairs setup a second time after hold repair. This run's routed slack on
extracted wires is -0.670 ns (TNS -67.4 ns), on recovery paths from the core reset synchronizer.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass; lines and branches 100%; mutants 26 of 30 and 20 of 20
   * - equiv, rtl, structure, crossings
     - pass; 6 crossing schemes listed
   * - placement, macros, grid, routing, antenna, lvs
     - pass; no router marker by the command's own checker
   * - power, ir
     - pass; 155.1 mW on the workload, static drop 0.21% (2.5 mV)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass
   * - electrical
     - fail: 129 SRAM mask pins over the slew limit (2.355 ns against 0.595 ns at slow), one net at
       343.5 fF against 300 fF, and 378 ports without a buffer
   * - slack
     - fail: func recovery at slow -0.697 ns (334 ends), func setup at slow -0.470 ns (36 ends), and
       shift-mode misses at scan_in and scan_out against the other chain's clock (-4.70 ns setup,
       -1.59 ns hold) and on rst_n in shift (-2.07 ns)
   * - drc
     - fail: 520 markers of NW.b1 in the 1 um gap between pair 1's upper strips and pair 2's lower
       strips
   * - record
     - error: no runs/signoff.csv yet

The verdict was SIGNOFF FAIL. Layout 7 takes up each miss.

Own checks
----------

* Spare cells: 1,506 cells, 1.01% of 149,362 instances; all 251 squares that hold a row piece of
  36 um or more hold every type; 22 squares hold only slivers; 251 spare flops on ungated leaves of at
  most eight sinks, on scan_en and in their chains.
* Clock trees on extracted wires: clk insertion 1.139 to 3.209 ns at slow (0.585 to 1.601 at fast),
  rx_clk 0.893 to 0.925 ns; port registers within 0.173 ns of their mean; SRAM lead 1.093 to 1.227 ns
  at slow and 0.470 to 0.569 ns at fast.
* Routed layout: 116 router markers where the notch pins touch the notch; no unrouted net.
