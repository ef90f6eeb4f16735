Layout 3: placed timing met, global route overflow cut to 216 gcells
======================================================================

Run on commit 5e823d2 with the three-group netlist of b3957ee (117,672 cells), with
``make grt report pictures floorplan-check THREADS=8``. Layout 2 is the same netlist on the flow of
commit b3957ee, before the changes below.

Cause
-----

Layout 2 placed the block without setup repair and with ideal SRAM clocks. Its worst clk paths ran
through the veto groups' covariance update (399 endpoints from ``update_shift_q``), the multipliers'
final adders and the SRAM read into the capture registers (185 endpoints, -0.42 ns), which the planned
1.1 ns SRAM clock lead covers. Its global route overflowed at the mouths of the four west channels,
at the column gap and in the strip between the block and the notch.

::

  setup "clk"          worst slack   -1.312 ns  TNS   -144.141 ns  failing endpoints 630
  FAIL route_overflow: 1950 gcells over capacity

The congestion map and the overflow by gcell showed the mouths full on Metal1, Metal3 and Metal5. Each
west channel carries the read bus of its own two banks and of the two east banks beside it, the write
lane and the bank commands, about 330 wires against about 330 usable horizontal tracks in 80 um. The
bank controllers' cells at the channel's west end and the source select cells at the block's face
took the rest. Taller channels (90 and 100 um) did not help, because the wires still met packed cells
at the mouth, and they dropped the L-shaped core's utilization to 59%.

Fix
---

* Placement sees the SRAM clock lead as an ideal latency of -1.1 ns on the SRAM clock pins, and
  ``repair_timing`` runs after the electrical repair.
* The column gap, the strip above the block east of the veto pins and the first 200 um inside each
  channel hold no rows. The source select band is sized for a density of 0.25.
* Bank controller cells are padded by two sites, and up to eight tied SRAM pins share a tie cell.
  That took 2,640 tie cells out of the channels.
* Global route keeps the block's small cut in the cell-free mouths and gives the source select band
  and the channels their own cuts (``flow/grt.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 2
     - Layout 3
   * - Placed WNS clk, ns
     - -1.312
     - +0.652
   * - Placed TNS clk, ns
     - -144.141
     - 0
   * - Placed WNS rx_clk, ns
     - +0.459
     - +1.649
   * - Global route overflow, gcells
     - 1,950
     - 216
   * - Global route overflow, tracks
     - 6,561
     - 265
   * - Utilization of the L-shaped core
     - 61.8%
     - 61.1%

The 216 gcells that remain are mostly on Metal2 (138) inside the source select band west of the
mouths, where each group's source multiplexers gather one bit from all sixteen banks over the height
of the block. They stand in the pending list as ``floorplan_route_overflow``. The placed report also
lists five slew misses at SRAM ``A_DIN`` pins (up to 1.14 ns against 0.60 ns) and one fanout of 9,
which the electrical repair after the clock tree must clear. Hold, the clock tree and detailed routing
were not run.

Its pictures were replaced by those of layout 4.
