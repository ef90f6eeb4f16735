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

Layout 11 runs
--------------

These runs judged each change by two figures of the global route: the tracks still over after its
8th round of rerouting, before it starts to route the upper layers off their tracks, and the final
figure. The first is steadier between placements. Layout 10 stood at 1,650 tracks after 8 rounds,
with 196 gcell edges short of real tracks, and its largest overflows at the first row column of the
four west channels. Runs went from the netlist through global route at 3 to 8 threads, which take about four
minutes each, or global route alone on layout 10's placement.

Fences. A pin or capture register of an SRAM pin in a cleared mouth can stand anywhere on the line
from its pin to the band at the same wire length, and the placer put these registers in the first
rows, so their wires ran from there back to the pins and out again. We held them in fences (exclusive
regions) of rows along each strip's pin edge inside the mouth, cleared the rows between, and then
fenced more of the bank controllers to stop the next fault that each step showed.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Change, flow from the netlist
     - After 8 rounds
     - Tracks over
     - Kept
   * - Layout 10
     - 1,650
     - 56
     -
   * - Registers of the west mouths' pins fenced along the pins. A multiplier of a veto group
       (309 cells) moved into the strip above the block
     - 3,983
     - 897
     - no
   * - Same for the east mouths
     - 5,051
     - 1,051
     - no
   * - West mouth fences, and the veto output registers fenced in the strip's rows
     - 3,695
     - 183
     - no
   * - Same with the east mouths. A multiplier and shot controller registers moved into the
       rows of channel 3 that the fenced registers had left
     - 3,943
     - 427
     - no
   * - Every pin register fenced along its strip
     - 4,304
     - 609
     - no
   * - Each bank controller fenced whole in the rows along its pins, the channel's middle
       cleared, the repairs' and tree's cells joining the fence they stand in
     - 2,046
     - 1,091
     - no
   * - Mouth fences, each channel past its mouth a fence of its two bank controllers, and the
       veto fence, at three placement densities (target +0.10, +0.11, +0.09)
     - 2,045, 2,685, 2,200
     - 198, 210, 539
     - no
   * - Same with 60 um of notch clearance, two densities
     - 1,998, 2,266
     - 523, 107
     - no

With the mouths' registers at their pins, the final routes no longer overflowed at the first row
column of the west channels, and with whole bank controllers fenced the placed design's timing
improved (worst setup slack after global route 0.00 to -0.61 ns, against -0.90 ns on layout 10).
Yet every set of fences left more tracks over after 8 rounds than layout 10. The fence rows in the
mouth take Metal1 from the channel's cross-section where all its wires pass, so the first phase's
shortage moved into the mouths, and the placer spread the logic that the fences pushed out over the
band and the notch's inner corner. The tie cells that the repairs give the SRAM's
constant pins fell outside the fences at first (192,299 tracks over), since the legalizer pushed them
out; they join their bank's fence by name in the runs above.

Routing model. The detailed route of layout 10 shows how much of each layer the detailed router used
(``scripts/route_usage.py`` on its final DEF). In the rows outside the macro block it carried at most
51% of Metal2 and 65% of Metal3 in 99 of 100 gcells (69% and 85% at most), more than the 35% and 50%
that the global route's capacity gives those layers there. In the channels it used up to 75% of
Metal3 and 71% of Metal5 in 99 of 100 gcells, and up to 98% of Metal5 in the mouths, so the channels
are full in the detailed route too. Nets inside one gcell used under 5% of any layer. We did not lower
the cuts in the rows to what the detailed router used: on layout 10's placement that left 31 tracks
over, still at the row starts.

Two faults of the model were mended instead. The soft blockages west of the channel mouths hold rows
but only 14 logic cells in all four on layout 10, and were counted as rows, which keep 10% of Metal1.
They now keep the macro block's share, which adds Metal1 where every wire of a channel leaves the
block. And the global route took the read bus of channel 3's east banks (about 110 nets) up the
column gap and west along the strip above the block into the notch's inner corner, which overflowed
on Metal3 and Metal5 in every run, while the Metal5 over strips 12 and 13 beside it had room. The strip is the veto outputs' only way to their pins, so east of the veto
rows it is now closed to wires along it on Metal1, Metal3 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Change
     - After 8 rounds
     - Tracks over
     - Kept
   * - Layout 10's placement, strip above the block closed
     - 1,610
     - 23
     - yes
   * - and Metal1 kept in the soft blockages
     - 1,607
     - 20
     - yes
   * - Layout 11, the same as committed (the closed box a gcell further west and over the strip's
       top gcell row)
     - 1,607
     - 15
     -
   * - Rows' Metal2 and Metal3 cut to what the detailed route used (0.5, 0.35)
     - 1,562
     - 31
     - no
   * - Flow from the netlist with the strip closed, placer seeds 2 and 3
     - 2,158, 2,201
     - 91, 78
     -
   * - and Metal1 kept in the soft blockages, layout 11's flow, seeds 2 and 3
     - 2,213, 2,122
     - 104, 84
     -
   * - Registers of the west mouths' pins held in the source select band
     - 1,869
     - 360
     - no
   * - Channels 85 um in place of 80 (utilization about 61.5%), seeds 1 and 2
     - 1,585, 1,822
     - 272, 60
     - no

With the strip closed, the notch's inner corner kept at most 4 overflowed gcell layers in the eight
runs on this floorplan (21 on layout 10), and 8 with 85 um channels. The wider channels did not help. Their overflow stood in the source select band at the level of channel 2's
mouth, where Metal2 carries the source select's wires between the band's southern and northern
halves.

Layout 12 runs
--------------

Each change was judged by the final figure of the global route before the tree, on the same flow
with placer seeds 1 (the committed one) to 6 where given, since one placement moves the figure by
tens of tracks. Flow from the netlist to the global route takes about a minute at 2 to 4 threads,
and the global route alone about 10 seconds. Tracks over, by seed:

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Change
     - Tracks over, seeds 1, 2, 3 (4, 5)
     - Kept
   * - Layout 11's flow
     - 15, 104, 84
     -
   * - Band cut as one box west of the mouths (no uncut gcell rows at the mouths' edges)
     - 10, 79, 64 (13, 34); the route stage's first global route 77, 121, 109 against 74,
       161, 130
     - yes
   * - and timing-blind global route (-critical_nets_percentage 0) before the tree
     - 7, 52, 49; in the route stage 367 against 160 on seed 1
     - no
   * - Tie cells and pin buffers of the mouths' SRAM pins on a row kept along each pin edge in
       the mouths, under a soft blockage
     - 170, 51, 214
     - no
   * - Two such rows, with and without the soft blockage
     - 181, 280 and 91, 49 (seeds 1, 2)
     - no
   * - One row, mouths' soft blockages 100 um wide, with and without 14.4 um more above and below
     - 122, 214 and 143, 243 (seeds 1, 2)
     - no
   * - Rails' via stacks to TopMetal1 of two cuts in place of five
     - 23, 76 (seeds 1, 2)
     - no
   * - Source select band at a density of 0.15 (wider) and 0.25 (narrower)
     - 1,085, 557 (seeds 1, 2) and 218, 40, 28
     - no
   * - Shared tie cells of the SRAM pins held from the repairs
     - 115, 220, 220
     - no
   * - Soft blockage along the whole west face of the block, 50 um wide
     - 29, 27, 55 (28, 35)
     - no
   * - and shared tie cells held
     - 82, 168, 9
     - no

Findings:

* The tie cells of the SRAMs' constant pins are not shared. The placement stage merges them into
  shared ones, up to eight pins within 40 um, but the setup repair after it gives each pin its own tie
  cell again (2,736 added back), so every bank has over 190 tie cells in its channel, and in each west
  channel about 74 tie nets cross the first row column back to pins in the mouth. Holding the shared
  ones from the repairs worked (fanouts of 4 and 8), yet the global route then sent the east column's
  read bus through the west channels instead of over the strips (80 to 107 of its nets at the west
  channels' east ends, against 15 to 82) and overflowed more, at the row starts and across the band.
* In each west channel about 330 nets cross the first row column, over 40% of them pin and tie wires
  that go from the mouth's pins to registers and tie cells in the first rows and back. Rows along the
  pin edges in the mouths took the tie cells and pin buffers there and cut the first phase's shortage
  by half, but the final figure grew, as with the held ties.
* When the global route fails in the band, it fails at the band's box edges (x 1166 and 1598 um)
  beside the top channel, where wires cross the band between the block and the logic west of it.
  Moving the box edge a gcell moved the failure with it.
* The capacity cuts match the detailed route's use everywhere but the rows, where they are
  conservative: rows' Metal2 and Metal3 cut to what the detailed route used left 780 tracks over
  on seven placements against 721 (``flow/capacity.tcl`` unchanged).
* Before the tree the timing-blind global route gained on each seed, but in the route stage it left
  367 tracks against 160 on seed 1, so both keep the timing-driven default.

What is open
------------

Layout 12 is layout 11's placement with the band cut as one box. The floorplan check on it counts
10 gcells over capacity by one track each: 5 at the first row column of west channels 1 and 2, 1 at
east channel 3's mouth, 1 at the west face beside channel 2's mouth and 3 on Metal1 in logic rows.
It stays listed as ``floorplan_route_overflow``. Over five placer seeds the same flow leaves 10 to 79
tracks. What remains is the traffic through the west face of the block: the west channels' first row
columns, and the band's edges beside the top channel. The changes above that took wires out of one
cross-section moved the overflow into another, so a fix has to add capacity along the whole face or
take wires out of the channels and the band together.

Earlier, on layout 11:

Layout 11 is layout 10's placement with the two mended faults of the model. The floorplan check on it
counts 13 gcells over capacity by 15 tracks: six on Metal2 across the source select band at the level
of channel 2's mouth, six at the first row column of west channels 1 and 2 (Metal3 and Metal5), and
one at the mouth of east channel 3. It stays listed as ``floorplan_route_overflow``. The first row column
of each west channel still runs out of real tracks in the router's first phase, and the band's
crossing at channel 2 is near full in the detailed route as well. Placer seeds 2 and 3 on the same
flow leave 104 and 84 tracks over. What remains is to take wires out of those two cross-sections or
to widen them. Channels of 85 um cost 0.7 points of utilization and did not suffice, and the one
trial of a wider band (at a density of 0.15, before the strip was closed) overflowed elsewhere.
