Layout 5: SRAM pin edges clear of the gcell boundaries
======================================================

Flow of commit cc245ba with the change below, on the netlist of layout 3 (commit b3957ee, 117,672
cells), run with ``make grt report pictures floorplan-check THREADS=4``.

Cause
-----

Layout 4 left 65 gcells over capacity, 30 of them in one row on Metal2 along the pin edge of the lower
strips of pair 3. The global router works on gcells of 7.2 um from the die's origin, and the strips sit
on rows of 3.78 um, so each pin edge falls somewhere inside a gcell. The congestion map shows how the
router treats that gcell:

.. list-table::
   :header-rows: 1

   * - Pin edge
     - Distance to the gcell boundary on the channel side, um
     - Gcell holding the pins
   * - Lower strips of pairs 0, 1, 2
     - 6.68, 2.18, 4.88
     - counted as channel, with two extra Metal2 tracks for pin access
   * - Lower strips of pair 3
     - 0.38
     - counted as blocked, one to five Metal2 tracks over in each gcell
   * - Upper strips of pairs 0, 2, 3
     - 2.88, 4.68, 1.98
     - blocked, pins reached from the channel gcell below it
   * - Upper strips of pair 1
     - 0.18
     - blocked, and Metal4 also blocked in the channel's first gcell row

A lower strip of pair 3 fills 6.8 um of the 7.2 um gcell that holds its pins. The router counts that
gcell as part of the strip, and the wires to the pins overflow it. The upper strips of pair 1 show the
same effect from the other side: the strip's obstruction reaches into the channel's first gcell row on
Metal4, and that row gets no extra tracks for pin access.

Fix
---

The floorplan keeps every pin edge at least 1 um from the gcell boundary on its channel side. A lower
strip that comes closer moves up past the boundary, and its upper strip with it, so that the channel
keeps its width. An upper strip that comes closer moves up, away from its channel. Pair 3 moves up by
1.38 um, which takes 1.38 um from the sliver below it and from the notch clearance (42.38 um against
40 um). The upper strips of pair 1 move up by 0.82 um, so channel 1 grows to 82.38 um. The strips of
these two pairs no longer sit on rows. The halo cuts the rows beside them as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 4
     - Layout 5
   * - Placed WNS clk, ns
     - +0.547
     - +0.614
   * - Placed WNS rx_clk, ns
     - +1.628
     - +1.634
   * - Global route overflow, gcells
     - 65
     - 68
   * - Tracks over by layer (Metal1, Metal2, Metal3, Metal5)
     - 26, 43, 14, 1
     - 33, 7, 26, 9
   * - Utilization of the L-shaped core
     - 61.1%
     - 61.1%

The row of Metal2 overflow at pair 3 is gone, and channel 1's first gcell row has Metal4 again. The
total hardly moves, because the overflow that is left depends on the placement more than on the
floorplan. To see that, we placed both floorplans with two further random seeds of the global
placement (a trial only, not kept in the flow):

.. list-table::
   :header-rows: 1

   * - Seed
     - Layout 4 floorplan, gcells (tracks)
     - Layout 5 floorplan, gcells (tracks)
   * - flow default
     - 65 (84)
     - 68 (75)
   * - 2
     - 55 (72)
     - 42 (54)
   * - 3
     - 144 (173)
     - 58 (67)

The Metal2 row at pair 3 appears in all three placements of the old floorplan (27 to 30 gcells) and in
none of the new one. What remains is one or two tracks over in most gcells, in three places:

* Metal1, Metal3 and Metal5 at the first sites of the channel rows, beside the cleared 200 um at the
  west mouths and the cleared 100 um in the east channels. Repair buffers of the read bus (about 60 in
  channel 1) and bank controller cells gather there, and every wire of the channel passes over them.
* Metal3 in the gcell column at x = 1,159 um, which holds the west edge of the source select band.
  That column takes a larger capacity cut than either side, in layout 4 as well, because two regions
  of the global route's capacity settings meet in it.
* Single gcells in the logic of the western half.

Tried and not kept
------------------

* Moving each strip into its channel instead (pair 3 lower up 1.38 um, pair 1 upper down 1.18 um)
  narrowed channels 3 and 1 to 80.18 and 80.38 um. It gave 147 gcells, most of them at the west end of
  channel 1's rows.
* Moving pair 3 alone, without the rule for upper strips, gave 322 gcells. The global route ended
  early there with channel 1 full from x = 1,730 to 1,940 um, where about 90 read bits of the east
  banks stayed in the channel instead of climbing in the gap.
* Snapping the capacity regions of the global route to the gcell grid made the cut heavier along
  every boundary between regions (148 gcells on the same placement).
* Removing every second row over the first 40 um of each channel's rows, to spread the cells at the
  row starts, gave 67, 40 and 54 gcells on the three seeds against 68, 42 and 58. That is within the
  spread between placements, so we kept the rows.

The item stays in the pending list as ``floorplan_route_overflow``. Detailed routing was not run.

Pictures: ``runs/pictures/layout-5-place.png`` and ``runs/pictures/layout-5-congestion.png``.
