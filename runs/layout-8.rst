Layout 8: first pass with every miss listed
===========================================

Flow of commit 82f2266, on the netlist of layout 3 (commit b3957ee, 117,656 cells in
the sign-off count), run with ``make final routed-pictures THREADS=8``. Then ``make spare-check
clock-report route-check``, ``make grt floorplan-check`` and the whole ``signoff run
signoff/monohull.toml -j 8 --record``, which rewrote ``runs/signoff.csv``.

Changes
-------

* Each SRAM pin that the netlist ties through inverters gets a tie cell of its own before the tie cells
  are shared. The mask pins' slew falls from 3.0 ns to within the limit.
* The scan inputs get their port buffer and a delay cell when the chains are stitched, both kept from
  the repairs. The port buffer check passes.
* The route stage repairs hold again after its second setup repair.

The flow is not yet stable from one small change to the next. A run of this flow before the last two
changes (names of the scan input nets and the repairs' hold on the scan input cells) met setup and
recovery in both modes at every corner in sign-off's timing; this one misses them on a few ends.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spare cells (``make spare-check``)
     - 1,506 cells, 1.00% of 149,932 instances; all 251 squares with a row piece of 36 um or more hold
       every type, 22 squares hold only slivers; 251 spare flops on ungated leaves of at most eight
       sinks, on scan_en and in their chains
   * - Clock trees at slow (``make clock-report``)
     - clk insertion 1.670 to 4.079 ns, rx_clk 0.910 to 0.945 ns; port registers within 0.089 ns of
       their mean; SRAM lead 1.035 to 1.511 ns (bounds 0.97 to 3.3 ns)
   * - Clock trees at fast
     - clk insertion 0.836 to 2.124 ns, rx_clk 0.431 to 0.455 ns; port registers within 0.060 ns; SRAM
       lead 0.354 to 0.829 ns against the specification's 0.479 ns (listed). Sign-off's worst hold at an
       SRAM pin is +0.108 ns (A_DIN of bank 5).
   * - Routed layout (``make route-check``)
     - no unrouted net; 116 router markers at the notch pins (listed); the router's own slack at slow
       -0.680 ns setup and -0.150 ns hold (listed)
   * - Floorplan (``make floorplan-check``)
     - passes with one item listed: 98 gcells over capacity before the tree; utilization 61.6%

Sign-off
--------

The whole run took 25 minutes and ended in SIGNOFF OPEN: 26 checks pass, and slack, clocks and
electrical are open, each miss a row of ``signoff/pending``. ``runs/signoff-layout-8.txt`` is an
excerpt of its report.

* Pass: lock, design, size, bench, coverage (100% of lines and branches), mutants, gatesim, equiv,
  rtl, structure, crossings, placement, macros, grid, routing, antenna, lvs, drc (main rules), power
  (158.2 mW on the workload, 42.7 mW in the clock trees), ir (0.20%, 2.4 mV), corners, parasitics,
  sdc, constrained, exceptions, goals.
* Open, func: recovery -0.681 ns at slow (39 ends), setup -0.277 ns at slow (4 ends), hold -0.116 ns
  at fast (15 ends).
* Open, shift: scan ports timed against both clocks, scan_out setup -4.883 ns at slow (3 ends) and
  scan_in hold -1.940 ns at slow (13 ends).
* Open, electrical: two SRAM data pins over their slew limit (0.788 ns against 0.595 ns), 23 repair
  buffers over their capacitance limit (worst 363 fF against 300 fF).
* Open, clocks: 107 clock pins over 150 ps of slew at the typical corner (worst 270 ps).

``make signoff`` holds this sequence as one target; this run was started by hand after ``make final``
and the own checks, not through that target.
