Layout 7: fixes from the first sign-off run
===========================================

Flow of commit 4c7f737, run with ``make final routed-pictures THREADS=8``, then ``signoff run
signoff/monohull.toml -j 8 --record`` (26 minutes), which wrote the first ``runs/signoff.csv``.

Changes
-------

* Every switching port has a buffer (``buffer_ports``), and the route stage repairs slew and load with
  margins.
* Pair 1's upper strips move 0.38 um into their channel. Raised by 0.82 um in layout 5, they had
  left a P-well of 1 um between pairs 1 and 2, which broke rule NW.b1 in 520 places.
* In shift mode the resets are held released.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 24 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, antenna, grid, macros, placement
     - pass; no DRC marker (the kit's main rules; its extra rules are left out above 10,000 cells)
   * - power, ir
     - pass; 156.4 mW on the workload, 41.4 mW of it in the clock trees; static drop 0.26% (3.1 mV)
   * - electrical
     - fail: 105 SRAM mask pins over the slew limit (3.0 ns at slow), 3 pins over 300 fF, and the 16
       scan inputs without a buffer, since they had no load when the ports were buffered
   * - slack
     - fail: func recovery at slow -0.372 ns (40 ends), func setup at slow -0.196 ns (6 ends), shift
       hold from scan_in -0.442 ns at slow and -0.215 ns at fast
   * - clocks
     - fail: 71 of 24,106 clock pins over 150 ps of slew at the typical corner (worst 210 ps)
   * - constrained, exceptions
     - fail, on false paths that layout 7 added at the scan ports of shift mode against the other
       chain's clock: they matched no path and left crossings without a bound. They were taken out.

Causes found
------------

* The mask pins are tied high through an inverter in the netlist, and the placement's repairs grew
  that constant into trees of small inverters across the block. Layout 8 gives each such pin its
  own tie cell before the tie cells are shared.
* The scan inputs get their buffer, and a delay cell behind it for the shift-mode hold at the first
  flop of a chain, when the chains are stitched.
