Layout 15: outline at the goal, no router markers
=================================================

The sign-off limits now hold the die to at most 8,570,000 um2, the box whose L-shaped core the frozen
instances fill to 62%. Layout 14's die was 8,886,830 um2, 3.7% over. Layout 15 is the RTL of commit
b3957ee on the flow of commit f92720b, built from a fresh clone with an empty ``build/`` by ``make
signoff THREADS=8``, which synthesizes, lays out, runs the project's own checks and the whole sign-off
of A0 and then makes and signs off B0. A0 ended in SIGNOFF PASS. B0's first sign-off in that build
stopped when the disk filled, and B0's design check in CI then failed on 14 bench runs against the
limit of 12. Commit 20b0015 pairs four B0 tests into two runs, which changes only B0's bench patch, and
``make signoff-b0 THREADS=8`` in the same build then gave SIGNOFF PASS for B0. ``runs/signoff-layout-15.txt``
is an excerpt of both reports. The later commits change documents and records only.

Changes
-------

* Outline (``flow/floorplan.tcl``). The box is as tall as the macro block needs, snapped up to two
  rows, and as wide as the core's area at 62% gives, snapped to two sites. The block may reach west
  past the notch's inner corner, which the old width rule forbade. Channels are sized by their traffic:
  74.0, 81.56, 81.56 and 74.0 um on rows. Three sets of channels were compared at the goal
  (runs/floorplan-capacity.rst, Outline at the goal), and a fourth after the floorplan's review (R19).
* Router markers. The database covers the notch with an obstruction on every layer whose edges lie
  exactly on the notch's edges. Every pin on those edges touches it, and the router reported each as a
  short (116 on layout 14, 65 on Metal2 and 51 on Metal3). A die of 60 x 60 um with its northeast
  quarter notched, one buffer and one pin on each notch edge gives the same two markers, a square die
  none, and the same L with the obstructions redrawn one spacing back from the notch's edges none. The
  floorplan script now redraws them so on Metal1 to Metal5. No wire fits into the sliver, and in the
  routed DEF no wire lies within 0.25 um of the notch.
* Floorplan check. Utilization is judged at RTL freeze, 3,905,595 um2 of instances against the core,
  at 62% within 0.2 points. The placed cells' utilization is printed beside it. On layout 14's placed
  DEF the check fails at 59.75%.
* Routed ECO (``flow/eco.tcl``). The first sign-off of layout 15 (flow of commit c7380c7) passed with
  the worst setup at +0.023 ns, the shot controller's query compare, which the flow's own timing had
  left at 0.000 ns. The setup touch-up on extracted wires now aims 0.1 ns past zero, which resized one
  cell. The worst setup then moved to a veto group's read path.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 14
     - Layout 15
   * - Sign-off verdict, A0
     - PASS, 29 checks pass
     - PASS, 28 checks pass (the lock check does not apply outside the project's own folder)
   * - Die, aspect
     - 3,320.64 x 2,676.24 um, 8,886,830 um2, 1.241:1
     - 3,238.08 x 2,646.00 um, 8,567,960 um2, 1.224:1
   * - Utilization at RTL freeze, and placed
     - 59.75%, and 62.27%
     - 62.00%, and 64.61%
   * - Global route overflow before the tree
     - none
     - none
   * - Same flow, placer seeds 2 to 5
     - 1, 3, 0, 1 tracks
     - 0, 3, 0, 1 tracks
   * - Router markers
     - 116 at the notch pins
     - none
   * - Setup and hold, all modes and corners
     - met, worst setup +0.069 ns, worst hold +0.076 ns
     - met, worst setup +0.041 ns (``u_group[2]`` ``bus_offset_q`` to ``read_data_q`` at slow), worst
       hold +0.068 ns (a scan hop in bank 9 at fast)
   * - Recovery and removal at slow (func)
     - +0.866 ns recovery
     - +1.289 ns recovery, +1.162 ns removal
   * - Hold buffers of the routed ECO
     - 833
     - 2,154
   * - SRAM lead at slow and at fast
     - 1.205 to 1.403 ns, 0.525 to 0.683 ns
     - 1.292 to 1.433 ns, 0.536 to 0.715 ns
   * - Power on the workload
     - 153.7 mW
     - 157.4 mW (42.0 mW in the clock trees)
   * - Static drop, worst rail
     - 0.17% (2.03 mV, VSS)
     - 0.19% (2.31 mV, VSS)
   * - Clock slew at typical
     - 99.2 ps
     - 104.2 ps
   * - Spare cells
     - 1,524, 1.05% of 144,689, 254 squares
     - 1,524, 1.03% of 147,847, 254 squares

The first sign-off of layout 15, before the setup margin, gave the same verdict with the worst setup at
+0.023 ns and hold at +0.068 ns. A rerun of the same flow at 8 threads wrote a byte-identical
``final.def``.

Revision B0
-----------

``make eco-b0`` took the nearest unused ``sg13g2_a21o_1`` for each change point from the spare-cell
map and rerouted the 16 nets it touched, and one neighbour. Change 1 used ``spare_8_10_a21o``,
``spare_6_4_a21o`` and ``spare_3_14_a21o`` (groups 0 to 2, 60 to 92 um from their verdict
registers), change 2 ``spare_3_10_a21o`` (101 um from ``late_flag_q``). No cell was added, removed,
moved or resized, the router left no marker, and the XOR of the A0 and B0 GDS on Activ, GatPoly, Cont,
pSD and NWell is empty. The B0 netlist is proved equal to the patched RTL. B0's sign-off passed 29
checks, with the same worst setup (+0.041 ns) and hold (+0.068 ns) as A0, since the changed paths keep
far more.

Paths that B0 changes
---------------------

``make b0-paths`` on A0 and ``make b0-eco-paths`` on B0 give the slack on extracted wires at the flow's
nominal extraction (ns). The verdict registers lose 0.25 to 0.43 ns of setup to the added gate and its
wires, and keep at least 0.19 ns. Sign-off judges them in B0's run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - A0 setup, slow
     - B0 setup, slow
     - A0 hold, fast
     - B0 hold, fast
   * - Into ``verdict_veto_q``, groups 0 to 2
     - 0.529, 0.620, 0.634
     - 0.277, 0.191, 0.224
     - 0.289, 0.299, 0.284
     - 0.284, 0.314, 0.303
   * - Out of ``overflow_held_q``, groups 0 to 2
     - 4.660, 4.642, 3.990
     - 4.593, 4.525, 3.895
     - 0.187, 0.145, 0.159
     - 0.206, 0.175, 0.186
   * - Out of ``record_late_q``
     - 5.293
     - 4.809
     - 0.174
     - 0.202
   * - Into ``late_flag_q``
     - 2.996
     - 2.477
     - 0.232
     - 0.288
   * - Out of ``late_flag_q`` (status read)
     - 4.878
     - 4.489
     - 0.182
     - 0.180

Release runs
------------

``signoff run signoff/monohull.toml --release -j 8`` and the same for ``monohull_b0.toml`` ran in the
project's own folder on the same layout, whose ``final.def`` equals the clean build's. A0 passed 30
checks and B0 31, the lock and record checks among them, with the figures of the runs above.

Not run or open
---------------

The kit's extra DRC rules are left out, as at every sign-off run of this block. Fill for density is a
separate target (runs/fill.rst). The margin at global route stays small: seed 3 ends 3 tracks over
below channel 2's mouth. Channel 3 is the fullest at 75% of its Metal3 and Metal5 tracks (R19).
