Layout 4: wider source select band and cleared east channel ends
=================================================================

Flow of commit 594d60a on the netlist of layout 3 (commit b3957ee, 117,672 cells), run with
``make grt report pictures floorplan-check``. Two changes follow the overflow map of layout 3.

Cause
-----

Layout 3 left 216 gcells over capacity. Most (138) were on Metal2 inside the source select band west
of the channel mouths. Each group's source multiplexers take one bit from all sixteen banks, so their
wires run the full height of the block inside the band, and at a density of 0.25 the band was about
390 um wide. A smaller group sat at the west ends of the east column's channels, beside the column
gap, on Metal1, Metal3 and Metal5, where the east banks' wires leave the channels.

Fix
---

* The band is sized for a density of 0.2, which makes it about 490 um wide.
* The first 100 um of each east channel hold no rows, as the first 200 um of each west channel already
  do.

A band sized for 0.15 was also run. It overflowed far more (2,970 tracks), at the west channel ends,
because the select cells then stood far from the block and pulled the bank controllers' cells to the
channel mouths. We kept 0.2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 3
     - Layout 4
   * - Placed WNS clk, ns
     - +0.652
     - +0.547
   * - Placed WNS rx_clk, ns
     - +1.649
     - +1.628
   * - Global route overflow, gcells
     - 216
     - 65
   * - Global route overflow, tracks
     - 265
     - 43
   * - Utilization of the L-shaped core
     - 61.1%
     - 61.1%

What remains is spread thin, one track over in most gcells. Thirty gcells on Metal2 lie along the top
edge of the lowest strip of pair 3 (y = 1,094 um), where the strips' pins share a gcell with the
SRAM's own Metal2. That pin edge sits 6.8 um into its 7.2 um gcell, against 0.5 to 5.0 um for the
other pairs. The rest are single gcells of Metal1 at the west channel ends and Metal3 in the logic
north of the band. The item stays in the pending list as ``floorplan_route_overflow``. Detailed
routing, which decides whether these gcells matter, was not run.

Its pictures were replaced by those of layout 5.
