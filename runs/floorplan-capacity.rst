Global-route capacity of the floorplan
======================================

Layout 8 accepted its floorplan with one item open: global route before the clock tree left 98 gcells
(127 tracks) over capacity. These runs looked for the cause on the congestion map and the route
guides, and tried fixes at global route, where a run from the netlist takes about two minutes at 8
threads. Figures are the router's total overflow in tracks and, where measured, the floorplan check's
count of gcells over capacity.

Causes found
------------

* Metal1 kept 60% of its tracks for pins and rails over the whole macro block, also over the first
  200 um of each channel, which hold no rows. The pins of the strips' first 18 data bits stand there,
  and their wires run along the channel wall to the first rows, so Metal1 overflowed in the last
  gcells before the rows.
* The router cuts every gcell that a capacity region touches. Where two regions met, a row or column
  of gcells was cut twice, which showed as a line of overflow on Metal3 at the source select band's
  west edge (x 1159 um) and on Metal2 across the band beside each channel mouth (y 770 um).
* The router stopped its rerouting after 50 rounds with gcells still over.
* The first rows of each west channel are 90% full, since the cells of the pins in the cleared
  mouth all stand there. About 370 nets cross the first row column of a channel (150 of them wires
  of those pins, the rest the read bus and the write lane), against about 385 horizontal tracks on
  Metal1, Metal3 and Metal5 after the cuts. Channel 1 also carries a few nets of channels 0 and 2.
* Bank 12 and 13 registers of the first data bits are placed north of the macro block, which is
  nearer to their pins than the first rows of channel 3, and their wires meet the veto traffic and
  the east column's top pair in the notch's inner corner.
* When its tracks cannot carry the wires, the router warns and routes the upper layers off their
  tracks at the least pitch their rules allow. It did so in every run of the flow that accepted the
  floorplan, which raises Metal4 from 1,111,224 to 1,323,512 tracks. With that forbidden, the same
  placement overflows by 133 tracks. The router also reports that every gcell edge over capacity
  still has free tracks before the layer cuts.

Runs
----

The first table is on the placement of layout 8, global route alone, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Change
     - Tracks over
     - Kept
   * - Layout 8
     - 127
     -
   * - Metal1 cut only over rows, free elsewhere
     - 73
     - yes
   * - and regions snapped to the gcells
     - 97
     -
   * - and each region a gcell short of the next
     - 67
     - yes
   * - and 200 rounds of rerouting
     - 55
     - yes
   * - Metal5 cut 0.10 or 0.05 in place of 0.15
     - 76, 106
     - no
   * - Upper layers kept to their tracks
     - 133
     - no

The second runs the flow from the netlist, with layout 8's capacity, the Metal1 change alone, or all
kept changes.

.. list-table::
   :header-rows: 1
   :widths: 52 12 10 14 12

   * - Change
     - Capacity
     - Threads
     - Tracks over
     - Kept
   * - Kept changes (commit eb04690)
     - kept
     - 8
     - 65 (46 gcells)
     - yes
   * - Three rows kept along each strip's pins in the cleared mouths
     - layout 8
     - 8
     - 1,317
     - no
   * - Same, from 100 um into the mouth
     - Metal1
     - 7
     - 552
     - no
   * - Rows from 160 um into the mouth, inner notch corner cleared
     - Metal1
     - 7
     - 129
     - no
   * - Rows from 100 um into the mouth
     - Metal1
     - 4
     - 1,127
     - no
   * - Row starts on a gcell boundary
     - Metal1
     - 4
     - 95
     - no
   * - Strip above the block fenced for the veto output buffers
     - Metal1
     - 3, 8
     - 224, 213
     - no
   * - Same
     - kept
     - 8
     - 417
     - no
   * - Mouth's middle rows from 260 um, three rows along the pins from 200 um
     - kept
     - 8
     - 395
     - no
   * - Strip rows cleared, soft blockage west of the inner corner
     - kept
     - 7
     - 519
     - no

Each change that moved cells near the mouths or the inner corner moved the overflow into the source
select band (Metal2 and Metal3) or back to the mouths. The fence over the strip cleared the corner
in each run but crowded the band, since the veto logic then stood west of it. Runs at other thread
counts place differently, so their figures compare only roughly.

Layout 10 runs
--------------

The router's congestion reports after its 9th and 18th rounds show where the first phase stalls. Of
about 1,160 tracks still over after 9 rounds, 875 lie at the first row column of the west channels,
on the layers along the channel, and the rest in the source select band. Those edges are short of
real tracks, not only of the adjusted ones. The router then routes the upper layers off their tracks
(Metal4 grows from 1.13 M to 1.35 M tracks in these runs) and works the rest down, and where that
second phase stops decides the final figure. From placements that differ only slightly it stopped
after 24 rounds at 377 tracks, or after 59 to 78 rounds at 19 to 56. So single runs compare only
roughly, and no change below was kept for its figure alone.

Global route alone, on the placement of each change, at 5 to 8 threads. The thread count seems not to
change the placement: the run that asked for swelling without the capacity loaded, at 7 threads, gave
exactly layout 9's figures from 8.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Change
     - Tracks over
     - Kept
   * - Layout 9 (42 gcells)
     - 44
     -
   * - Placement that swells cells in crowded gcells, with the capacity above loaded before it,
       at its default aim and at 0.9 and 0.8 of the capacity
     - 39, 47, 32
     - no
   * - Same, without the capacity loaded
     - 44
     - no
   * - Notch clearance 60 um in place of 40 (die 37.8 um taller, utilization about 61.2%)
     - 19
     - no
   * - Same, with the synchronizers moved (below), two placements
     - 21, 377
     - no
   * - Source select band at a density of 0.15, with 40 and 60 um of clearance
     - 1,092, 468
     - no
   * - Row starts on the gcell grid, 60 um clearance
     - 349
     - no
   * - Placement density held to 50% over the first 14.4 um of rows after each mouth
     - 646
     - no
   * - Global route weighting no net by its slack, on the placement that gave 21
     - 477
     - no
   * - Registers of the pins in the cleared mouths placed in the source select band
     - 533
     - no
   * - Reset synchronizers moved to their trees' middle (40 um)
     - 27
     - yes, for recovery
   * - And the SRAM clock lead at 1.25 ns (layout 10)
     - 56
     - yes, for the lead

The 60 um clearance emptied the notch's inner corner in both runs that converged (at most two gcell
layers over, against 5 to 21 with 40 um). It was not kept: it gives up 0.9 points of the 62% utilization
that the requirements set for die cost, and the overflow at the row starts and in the band remained.
Holding the mouth's registers in the band moved the crossing from the row start to the block's west face
(72 gcell layers over there on Metal3 and Metal5). A lower placement density at the row start pushed the
first cells deeper and crowded the next gcell column instead.

What is open
------------

The floorplan check on layout 10 counts 45 gcells over capacity (56 tracks), one or two tracks each.
Of the 53 layers of those gcells that are over, 21 lie at the notch's inner corner, 18 in the source
select band beside the channel mouths, 11 at the first rows of the west channels and the rest apart. It stays listed as
``floorplan_route_overflow``. The first row column of each west channel is where the router's first
phase runs out of real tracks, since the rows' Metal1 share leaves about 400 tracks along the channel
there against about 370 nets plus the cells' own hops. Every layout that keeps 62% utilization and
the planned outline therefore sits at the edge of what the router converges on. The next floorplan
needs either wider channels, which raises the die's height and puts utilization under the 61% that the
check wants, or fewer wires along the channel rows at their first column.
