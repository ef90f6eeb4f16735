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

Layout 13 runs
--------------

These runs looked at the capacity model itself before changing the floorplan again. ``make
capacity-probe`` (``scripts/capacity_probe.tcl``) routes one two-pin net alone under the flow's cuts,
so that the congestion map shows what the cuts, the macros, the grid and the cells take from each
gcell and layer, and ``scripts/capacity_lines.py`` looks in that map for columns or rows of gcells
that keep at least 4 tracks fewer than both their neighbours. On layout 12's model it found 11 such
lines and fails; on the model below it finds none.

Findings:

* The router inverts a region's cut in the gcells at its edges. A gcell that a box covers from its
  lower or left edge keeps the region's share instead of losing it, and a box that reaches the die's
  top or bottom edge does the same along its far side. Small boxes (10 by 10 gcells) showed it only
  by a track; a region of 0.375 over a layer cut of 0.2 left Metal3 1 track of 17 at its edge where
  its inside kept 8, and a cut of 0.9 left its edge nearly open. On layout 12's model this made a
  Metal3 wall of 1 track along x 1166 um over the whole height of the die (the west edge of the rows'
  box north of the block and of the band), another at x 1598 um (the band's east box edge), and Metal2
  walls beside each channel mouth and along the band's top row, where earlier layouts kept
  overflowing ("band edges", "uncut gcell rows at the mouths' edges" above). Boxes now start 1 nm
  before their first gcell, end on a gcell edge and are cut into pieces at the die's edges.
* The router takes Metal1 over the rows away by itself: with one net routed, 16 to 17 of 17 Metal1
  tracks were used over the logic rows and all 17 over the channels' rows, with or without a cut of
  the flow's own. The Metal1 row regions of layout 12 only counted the cells twice and go.
* The pre-tree global route ran without the SRAM clock lead, so the read data paths showed up to
  0.91 ns of false setup misses and the timing-driven route held their nets to their shortest ways.
  ``flow/grt.tcl`` now applies the lead, as the placement and the report stages did.
* When its first phase ends under a few hundred tracks over, the router does not route the upper
  layers off their tracks, and Metal4 keeps 1.20 M tracks instead of 1.41 M. Changes that helped the
  first phase a lot therefore ended worse (one tie cell for each bit's mask and BIST pins, rows along
  the pin edges in the mouths), which explains part of the scatter of the earlier tables. Later runs
  (Further runs on layout 13, below) held the upper layers to their tracks and ended as before, so
  this mode is not what sets the final figure.

The remaining cuts were set from what the detailed route of layout 12 used (``scripts/route_usage.py``
on its routed DEF): in the channels up to 97% of Metal3 and 100% of Metal5, in the mouths up to 100%
of both (88% in 99 of 100 gcells), in the column gap up to 100% of Metal2 and 96% of Metal4, with no
marker there. Where no cell stands, and on Metal4 and Metal5 everywhere, 10% is now kept back in place
of 20% (15% on Metal4 and Metal5). The channels' rows keep 80% of Metal2 and Metal3 as before, and
the logic rows and the band their earlier shares.

Tracks over before the tree, global route alone on the five placements of layout 12's flow (placer
seeds 1, the committed one, to 5):

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - Model
     - Seeds 1 to 5
     - Kept
   * - Layout 12
     - 10, 79, 64, 13, 34
     -
   * - SRAM clock lead in the global route
     - 16, 77, 54, 9, 24
     - yes
   * - and boxes started 1 nm early (die edges not yet apart)
     - 28, 71, 67, 11, 13
     -
   * - and boxes cut apart at the die's edges (no line left)
     - 30, 49, 71, 16, 16
     - yes
   * - and 10% kept back where no cell stands and on Metal4 and Metal5, channel rows too
     - 10, 6, 8, 8, 10
     -
   * - the same with the channels' rows at 80% of Metal2 and Metal3
     - 5, 8, 16, 7, 10
     - yes
   * - and no Metal1 row regions (layout 13)
     - 5, 4, 8, 6, 5
     - yes
   * - Channels' rows at 90%, 85%, 75% or 70% of Metal2 and Metal3 instead of 80%
     - 17, 15, 9, 11, 10; 10, 9, 15, 9, 17; 3, 6, 6, 9, 16; 2, 19, 10, 6, 4
     - no

Each other change was judged with a fresh placement on placer seeds 1 to 3 or 1 to 5. Rows marked
(new) ran on layout 13's model. The others ran before the findings above, on layout 12's capacity or
an intermediate one, and some together with the tie and band changes of the rows above them.

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - Change
     - Tracks over
     - Kept
   * - Routability-driven global placement with the capacity loaded
     - 14, 65, 58
     - no
   * - Placement annealed after legalization (improve_placement)
     - 27, 63, 65
     - no
   * - One tie cell for each data bit's mask pin and its two BIST pins, held from the repairs, with
       the BIST pins taken high; then also the band's cells padded by 4 sites; by 8 sites; by 4
       sites with the band cut as the rows; (new) the ties alone
     - 184, 27, 236; 27, 32, 261; 57, 87, 67; 31, 21, 70, 48, 69; (new) 27, 14, 13, 62, 27
     - no
   * - Band's cells padded by 4 sites alone
     - 93, 53, 56
     - no
   * - Column gap closed to wires along the channels (90% or 60% cut on Metal1, Metal3, Metal5)
     - 335, 220, 311, 369, 301; 80, 54, 94, 128, 137
     - no
   * - East channels' cleared mouths 50 or 25 um long in place of 100
     - 49, 51, 48; 102, 130, 147
     - no
   * - West channels' cleared mouths 150 or 250 um long in place of 200
     - 62, 73, 38; 39, 28, 29
     - no
   * - Channels of 85 um (utilization 61.5%); (new) the same
     - 45, 41, 52; (new) 18, 8, 22
     - no
   * - Corridors of 6 or 8 cleared rows along the middle of each channel
     - 415 to 554, hundreds of them at the west face
     - no
   * - (new) Column gap of 100 um in place of 80 (die 39 um wider, utilization at the floorplan
       59.0% against 59.8%)
     - 35, 25, 26, all but a few at the first row columns
     - no
   * - (new) Channels' rows starting on a gcell edge (1864.8 um)
     - 13, 10, 12, 20, 34
     - no
   * - (new) One row kept along each pin edge in the west mouths; and Metal4 not cut
     - 16, 12, 10, 11, 21; 10, 9, 12, 13, 13
     - no
   * - More rounds of rerouting (400, 1000, or without the early end)
     - the router stops at the same round with the same routes
     - no
   * - The nets of the overflowed gcells rerouted incrementally
     - the same routes
     - no

Metal4 tracks at the kit's least pitch (0.42 um) changed the router's gcell size, so the capacity
boxes no longer fell on the gcells, and that run (423 to 528 tracks) does not compare.

Further runs on layout 13
-------------------------

These runs read the router's rounds one by one. Its rounds stall at some hundreds of tracks over,
then the router relaxes the rules that held the nets, the figure drops to some tens, and a few more
rounds end the route. The figures below give the tracks over in the last round before that drop,
the gcell edges then short of real tracks (not only of the adjusted ones), and the final figure.
Each ran the global route alone at 3 threads on placer seeds 1 to 5 (the placements of layout 13's
flow in ``build/flow`` and ``build/seedN``, or fresh placements of the changed flow).

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Run
     - Before the drop (edges short)
     - Final
     - Kept
   * - Layout 13's placements, upper layers held to their tracks (the router's option for it)
     - 507 (59), 927 (145), 815 (43), 591 (71), 575 (29)
     - 4, 12, 4, 5, 7
     - no
   * - Tie rows: the row along each pin edge of each mouth kept for the tie cells of the mouth's
       pins alone, with a hard placement blockage over it; after the placement's repairs the 624
       tie cells of mouth pins are fixed on the sites under their pins and the blockage is cut
       around them; held to their tracks, as the line above
     - 281 (5), 284 (0), 153 (0), 218 (0), 185 (0)
     - 17, 13, 4, 22, 29
     - no
   * - The first row along each pin edge taken out over the whole length of every channel
     - not read
     - 28, 10, 61, 40, 70
     - no
   * - Layout 13's own placements with only the 624 tie cells of mouth pins moved onto the sites
       beside their pins (global route alone, no other change)
     - not read
     - 18, 10, 7, 24, 17
     - no
   * - A gate in the column gap: its middle gcell column keeps 30% of Metal1, Metal3 and Metal5 at
       each channel's level, so that the east column's wires take the way over the west strips that
       the plan gives them; on layout 13's placements
     - not read
     - 10, 22, 8, 5, 10
     - no
   * - The same gate with the tie rows, on the tie rows' placements
     - not read
     - 23, 9, 2, 25, 6
     - no
   * - The gate and the tie rows, with the veto groups' lane cells (multipliers included) padded by
       a site on each side, against the overflow left in the veto groups' nets; seeds 1 and 2
     - not read
     - 417 (north of the block and at its west face, with edges short of real tracks), 21
     - no

Findings:

* Held to their tracks, layout 13's five placements end at 4, 12, 4, 5 and 7 tracks, against 5, 4, 8,
  6 and 5 when the router may route the upper layers off their tracks. That mode does not set the final
  figure. The rounds after the router relaxes its rules set it, and they stop after 1 to 18 rounds.
* The placement gives each constant SRAM pin its own tie cell, and its repairs split shared ones
  again. The tie cells of the pins in a mouth therefore stood in the channel's first rows: 353 of them
  within 30 um of where the west channels' rows start. Their wires crossed the first row column, 77 of
  the 370 nets that cross it in channel 1. The tie rows took them out of the channel, and the tracks
  over before the drop fell to between a fifth and a little over a half, with no edge short of real
  tracks on four placements. The final figures were worse, with new overflow in the veto groups' logic
  and north of the block, and the rounds after the drop stopped after 1 to 4 rounds. The freed tracks
  at the first row column were refilled: the nets that cross it in channel 1 went from 370 to 352 on
  seed 1, and the read bus among them from 117 to 164 nets, which had gone
  another way before.
* The same tie cells moved beside their pins on layout 13's own placements, with nothing else
  changed, ended at 18, 10, 7, 24 and 17 tracks, with overflow in the veto groups' logic on all five.
  So the worse figures of the tie rows do not come from a new placement. Where the first row columns
  hold fewer tracks over, the router stops 1 to 4 rounds after it relaxes its rules and leaves
  overflow that the longer last phases of layout 13's runs cleared. The gate in the column gap
  together with the tie rows left 2, 0, 1, 3 and 0 tracks at the first row columns, and 2 to 25 in
  all, in the logic, north of the block and in the gap. Every track over in the logic and north of the
  block in these runs lies on nets of the veto groups.
* With the first row along each pin edge taken out, the channels kept more Metal1 and uncut Metal3,
  and the overflow moved to the block's west face at the mouths' entrance (x 1656 to 1663 um). It
  moved there in an earlier run too, which held the mouth's registers in the band (Layout 10 runs).
* The router takes all Metal1 tracks of a gcell that holds any part of a row: in the gcell of the first
  row column of channel 1, where the rows take 3.4 of its 7.2 um, the probe map shows 17 of 17 Metal1
  tracks used against 2 of 17 one gcell west. The detailed route of layout 13 used 11 to 24% of Metal1
  there.
* Metal4 tracks at 0.42 um with the capacity boxes on the gcells of 6.3 um that they give, on layout
  13's placement: 328 tracks over, all at the first row columns. The macros stand for gcells of 7.2 um,
  so this does not compare either.

Grid, row start and routing guidance on layout 13
-------------------------------------------------

These runs went back to the first row columns, where layout 13 keeps 0 to 4 tracks to spare per
channel on Metal1, Metal3 and Metal5 together (congestion map of ``make grt``). Each ran the flow
from the netlist to the global route on placer seeds 1 to 5, at 3 threads, or the global route alone
on layout 13's five placements where marked. The changed scripts were working copies outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 64 22 14

   * - Change
     - Tracks over, seeds 1 to 5
     - Kept
   * - Channels one row taller (85.3 um; die 30.2 um taller, utilization at the floorplan 59.1%
       against 59.8%)
     - 18, 8, 22, 28, 18; 13 to 17 at the first row columns on four seeds
     - no
   * - No core Metal5 straps over the west channels from x 1830 to 1945 um (the straps cut and their
       TopMetal1 vias taken out after the grid is built; 8 straps, 12 vias)
     - 7, 10, 4, 6, 10
     - no
   * - TopMetal1 straps moved 15.92 um east (offset 29.52 um for 13.6), so that one stands in each
       mouth just before the rows and the next 30 um into the rows, instead of 14 um into them
     - 33, 21, 9, 9, 26
     - no
   * - Rows along both pin edges (30% of the channel's height each) starting 25 um later than the
       middle rows
     - 4, 7, 19, 20, 17; 2 to 11 at the block's west face
     - no
   * - Routability-driven global placement, with the tie rows and the gap gate above
     - 23, 9, 2, 25, 6, the same as without
     - no
   * - Timing-blind global route (``-critical_nets_percentage 0``), layout 13's placements
     - 5, 8, 9, 8, 9
     - no
   * - An entry gate: the gap's first gcell column beside each west channel keeps 10%, 20% or 30% of
       Metal1, Metal3 and Metal5, so that the east banks' read bus takes the Metal5 over the west
       strips; layout 13's placements
     - 405, 412, 325, 340, 349; 194, 166, 121, 117, 152; 73, 106, 67, 48, 59
     - no

Findings:

* The probe map shows each TopMetal1 strap's rail via stacks taking about 17 Metal3 and 23 Metal5
  tracks per channel in the gcell columns beside it (x 1864.8 to 1879.2 um in channel 1, against
  the strap at 1875.88 um). With the straps moved out of the first rows, those columns kept 35 to 49
  tracks to spare on seed 1, and the first row column, which holds the first 3.4 um of the rows and
  no strap, took 2 to 8 tracks more than its capacity in every channel. The wires that the freed
  columns drew in all cross that one column too.
* The east banks put 20 to 77 nets per channel through the west channels' first row columns
  (layout 13, seed 1: 56, 49, 41 and 77 in channels 0 to 3), although the Metal5 over the west strips
  keeps about 90 tracks free per strip pair at that x, and the gap's vertical layers are 55 to 65%
  used. The gap gate of the earlier runs, in the gap's middle column, did not change that count (57,
  56, 39 and 77 on the same placement): the wires step round it in the gap. The entry gate blocks
  the way itself, but about 200 nets cross each west channel's east end, most of them the channel's
  write lane and bank controls, which the plan routes along the channel. It overflowed at the gate
  and at the first row columns on every placement.
* The router relaxes its rules at round 21 of its last pass in every run of this section and of the
  gate and tie-row runs above. It then either stops 4 rounds later (13 runs, 2 to 33 tracks over, 9
  of them 17 to 28) or goes on for 14 to 36 rounds until its figure stops falling (22 runs, 4 to 26
  tracks, median 8). Layout 13's flow takes the longer way on all five seeds (21 to 36 rounds after
  the relaxation). No run of either kind ended at 0.
* Congestion reports every 5 rounds (``-congestion_report_iter_step 5``) show where the figure stands
  before and after the relaxation. On layout 13 (seed 1), 414 of the 453 tracks over at round 20 lie
  in the first row columns (x 1850 to 1890 um), and 20 of 32 at round 25. With the tie rows and the
  gap gate (seed 1), 237 of 307 lie there at round 20, and 2 of 23 at round 25. The relaxation clears
  nearly all of the first row columns there, but not the 16 tracks in the veto groups' logic, which
  stood at 18 before it. Those are left because the route stops at round 25. So a change that
  relieves the first row columns reaches 0 only if the rest of the die is also clean by round 20.

Reserve, mouth registers and channel corridors
-----------------------------------------------

These runs asked whether the residue comes from the capacity model, from one place on the die, or from
the router's last rounds. Each ran the flow from the netlist to the global route on placer seeds 1 to 5
(6 to 10 where marked) at 3 threads, with the tie rows of the earlier runs and the gap gate keeping 30%
unless the line says otherwise. An asterisk marks a run in which the router restarted with the upper
layers off their tracks. The changed scripts were working copies outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 64 22 14

   * - Change
     - Tracks over
     - Kept
   * - Tie rows and gap gate, seeds 6 to 10 (seeds 1 to 5 above: 23, 9, 2, 25, 6)
     - 5, 9, 11, 35*, 6
     - no
   * - The placer judging congestion on the router's capacity model, aiming at 0.85 of capacity,
       with and without routability-driven placement (no gate)
     - 15, 18*, 9, 11, 10, the same placements both ways
     - no
   * - Channel rows keeping 90% of Metal3 instead of 80%
     - 23, 11, 17, 21, 12
     - no
   * - Placement density target 0.04 over the cells' share instead of 0.10
     - 44, 26*, 32*, 63*, 34*
     - no
   * - Logic rows keeping 50% of Metal2 and 60% of Metal3 (35% and 50% before), the band 60% and 70%
       as before
     - 6, 14, 5, 6, 4
     - no
   * - The same without the gap gate, and with the gate keeping 40%
     - 18, 8, 3, 10, 12, and 19, 12, 8, 8, 7
     - no
   * - Logic rows as above, with the gap gate keeping 5% and 15%
     - 213, 200, 15*, 223, 22*, and 128, 107, 91, 118, 14*, nearly all at the gate
     - no
   * - Logic rows as above, the block keeping 95% of every layer and the channel rows 95% of
       Metal3 (the stock flow's platform for this kit keeps 95% of every layer)
     - 9*, 26, 2, 1, 11
     - no
   * - Logic rows as above, signal routes from Metal2 up (Metal1 left to the pins, as that
       platform does), with the block at 90% and at 95%
     - 8*, 7*, 6*, 8*, 5*, and 5*, 3*, 11*, 6*, 8*
     - no
   * - A corridor in each channel: the rows of the three middle gcell rows taken out along its
       whole length, and also 50 um west of each mouth and 20 um above and below it
     - 26, 68*, 138, 92*, 57*, and 17, 28*, 18, 18, 19
     - no
   * - Channels of 100 um and of 120 um, the die taller to match (utilization at the floorplan 56.5%
       and 53.1%, under the floor, run only as a probe), logic rows as above
     - 69, 17, 5, 150, 50, and 113, 1152*, 24, 17, 26
     - no
   * - Mouth registers: the 280 pin and capture registers of the SRAM pins in the west mouths
       fixed before global placement on four rows along their pin edges, beside the tie row
     - 43, 209, 87, 13, 22
     - no
   * - The same with the logic rows as above
     - 19, 130, 28, 9, 18
     - no
   * - The placement of seed 6 in the first line routed again up to seven times, each time with a
       further 10% held back on each layer of each gcell over capacity in the route before
     - 5 in the first route, then 12, 18, 25, 46, 77, 101, 152
     - no

Findings:

* On layout 13 (seed 1), 373 nets cross channel 1's first row column: 128 to or from the source select
  (the read bus), 77 tie nets, 36 DIN and 33 DOUT wires of pins in the mouth, 25 branches of scan_en,
  12 reset nets and 61 others. Channel 0 has 361, in nearly the same shares.
* The last rounds after the router relaxes its rules ran on past the fourth round in 15 of the 21 runs
  of this section that had restarted with the upper layers off their tracks, and in 4 of the 40 that
  had not. The others stopped within 4 rounds of the relaxation, whatever the figure still was.
* With the logic rows keeping about the shares that the detailed route of layout 10 used in 99 of 100
  logic gcells (51% of Metal2, 65% of Metal3), no track was over in the logic or north of the block on
  any seed. The residue then lies only in the macro block: the first row columns, channel 3 near x 1910
  um and the gap gate's gcells.
* More capacity in the block did not lower the residue. With every layer at 95% there, or with Metal1
  left out, the first row columns still end one track over in a few gcells on every seed. In most
  gcells over capacity no other layer of the same direction has a spare track.
* The corridor, the mouth registers and the taller channels cleared the first row columns, but the
  overflow moved to the block's west face and to the notch's inner corner (x 1600 to 1700 um, y 1250 to
  1350 um), up to 121 tracks there. The tracks that a change frees inside a channel are taken by wires
  that had gone over the strips or round the block.
* With the gap gate at 5% or 15%, 100 to 220 wires still cross the gap's middle at each channel's
  level. On seed 1 at 5%, 173 of the nets in the gate's gcells are the east banks' read bus and about
  100 are buffered nets into the banks. Even against the gate, the router does not send the east
  banks' read bus over the Metal5 of the west strips, which the plan gives it.
* The router leaves the Metal5 over the west strips mostly free. On seed 5 with the lower logic
  reserve and the gate at 30%, 249 of the east banks' 475 read bus nets pass x 2000 um in a west
  channel and 202 over a strip. Over strip 3 Metal5 shows 112 of 274 tracks used along the whole
  column, power straps included. These nets have no repeaters (the capture register drives the
  source select register directly), so the way they take is the router's own choice.
* With the mouth registers, the first row column of channel 1 still ended 16 tracks over on seed 1 (on
  Metal3 and Metal5), and on seed 2 the notch's inner corner overflowed on the nets of the veto group
  that the placer had put there and on veto_data.
* Holding back a track where the last route overflowed made the next route worse each time. The residue
  at the first row columns is on Metal1, where the wires from the mouth meet the rows.

Repeaters for the east banks' read bus (layout 14)
---------------------------------------------------

The runs above left the Metal5 over the west strips mostly free while the west channels' first row
columns overflowed. These runs make the east banks' read bus take the way that the plan gives it.
Each net from an east bank controller into the source select gets a repeater (``sg13g2_buf_4``) on
rows in the middle of the column gap at the level of its bank's strip, fixed after the placement's
repairs. All runs have the tie rows, the gap gate at 30% and the logic rows at 50% of Metal2 and 60%
of Metal3. Flow from the netlist to the global route at 3 threads, working copies outside the
repository, and last the committed flow.

.. list-table::
   :header-rows: 1
   :widths: 60 26 14

   * - Change
     - Tracks over
     - Kept
   * - Repeaters on rows 40 um wide in the gap
     - 1, 6, 1, 11, 14
     - no
   * - and the source select registers behind them packed at the band's east edge at the strip's
       level, 12 or 26 rows high
     - 1, 7, 10, 12, 5, and 1, 3, 8, 13, 12
     - no
   * - and instead each of those registers moved up or down into its strip's level only, keeping its
       x, with and without the gap gate
     - 0, 3, 4, 2, 6, and 0, 6, 4, 4, 5
     - no
   * - Repeater rows 60 um wide, registers moved into their strip's level, seeds 1 to 10
     - 3, 0, 2, 1, 1, 5, 6, 0, 2, 7
     - no
   * - and the west banks' source select registers within 40 um of their mouths
     - 3, 2, 8, 3, 3, 3, 3, 0, 1, 5
     - no
   * - and the registers spread evenly over their strip's level instead
     - 3, 3, 0, 2, 3, 3, 6, 1, 3, 2
     - no
   * - Rows 60 um wide, registers moved into their strip's level, and the soft blockage west of each
       mouth reaching two gcells (14.4 um) above and below it, seeds 1 to 10
     - 0, 0, 0, 0, 0, 0, 0, 2, 3, 0
     - yes
   * - The same in the committed flow, seeds 1 to 5
     - 0, 0, 0, 0, 0
     - yes
   * - and spare clusters on the repeater rows that hold no repeater (layout 14)
     - 0, 1, 3, 0, 1
     - yes
   * - and the rows in the mouths' soft blockages taken out, seeds 2 and 3
     - 18, 2
     - no

Findings:

* With the repeaters, 411 of the 480 repeated nets pass x 2000 um over a west strip on layout 14, and
  38 in a west channel. Without them (seed 5 with the lower logic reserve, section above), 249 of 475
  passed in a west channel.
* The registers packed at the band's edge made their own congestion there. Moved only in y, they
  left the rest of the band's placement as it was.
* What remains on seeds 2, 3 and 5 of layout 14 is one track on Metal2 or Metal4 in the band's last
  gcell column (x 1648.8 um), which holds a TopMetal1 strap with its rails' via stacks, at the level
  of strip 4 just below channel 2's mouth, and once one track at the gap gate. The spare clusters in
  the gap moved the placement enough to bring these back, which the earlier five seeds had not shown.
* The soft blockages west of the mouths leave the mouths' wires room to turn into the band. Taller
  by two gcells, they cleared the overflow below channel 2's mouth that every earlier run of this
  table had.

What is open
------------

Layout 14's global route before the tree leaves no gcell over capacity, and the floorplan check
passes its route_overflow item, so the floorplan is accepted under R9. Placer seeds 2 to 5 of the same
flow (``make grt SEED=N LAYOUT_DIR=build/seedN THREADS=3``) end at 1, 3, 0 and 1 tracks, in the band's
last gcell column below channel 2's mouth and once at the gap gate, so the margin there is small.

Earlier, on layout 13:

Layout 13 is layout 11's placement under the corrected capacity, with the SRAM clock lead in the
pre-tree global route. The floorplan check on it counts 5 gcells over capacity by one track each
(Metal1 2, Metal3 2, Metal4 1): 4 at the first row column of channels 1, 2 and 3, in the gcell that
holds the first 3.4 um of the rows, and 1 on Metal4 at the east end of channel 2. It stays listed as
``floorplan_route_overflow``. The same flow on placer seeds 2 to 5 (``make grt SEED=N
LAYOUT_DIR=build/seedN THREADS=3``) leaves 4, 8, 6 and 5 tracks, almost all at the same first row
columns. There the cells beside the mouths' pins stand closest, their shapes take Metal1, and Metal3
and Metal5 are full: the detailed route of layout 13 used up to 99 to 100% of Metal3 and 98 to 102% of
Metal5 in those gcells, and 11 to 24% of Metal1 on average, which the global route's model of the
rows does not offer. What remains is to take wires out of that one cross-section of each channel. The
changes above that tried it on the corrected model (rows from a gcell edge, rows along the pin edges in
the mouths, one tie cell per bit, wider channels) each left more. So did the later ones: tie rows in
the mouths, and channels without their rows along the pin edges (Further runs on layout 13). Each
change that freed tracks at the first row column was refilled by nets that had gone another way, or
moved the overflow to the next narrow place on the way from the channels to the source select band.
The runs on the grid, the row starts and routing guidance (section above) add one more cause. Where
a change relieves the first row columns, the router tends to stop 4 rounds after it relaxes its
rules, and it then leaves the overflow that other parts of the die still had at that point, most of
it in the veto groups' logic. The runs on the reserve, the mouth registers and the corridors (section
above) took the logic out of it: with the logic rows' reserve near what the detailed route used, all
that remains lies in the macro block, 3 to 18 tracks on five seeds. More capacity in the block, fewer
wires at the first row column, a second way along each channel, or taller channels did not lower it.
Where they cleared the first row columns, the overflow moved to where the block's wires enter the
west half, at the block's west face and the notch's inner corner. None of the changes reached 0, and
none is kept. The plan's fallback, rows of strips interleaved with logic, is the change not yet
tried. It moves strips out of the quarter under the notch and so redraws the floorplan, the pins and
the placement of every unit. The probe with taller channels shows that it must also widen the way
from the block into the west half, not the channels alone. Layout 14 took the east banks' read bus out
of the west channels instead (section above).

Earlier, on layout 12:

Layout 12 is layout 11's placement with the band cut as one box. The floorplan check on it counts
10 gcells over capacity by one track each: 5 at the first row column of west channels 1 and 2, 1 at
east channel 3's mouth, 1 at the west face beside channel 2's mouth and 3 on Metal1 in logic rows.
Over five placer seeds the same flow leaves 10 to 79 tracks. Those figures were taken on the model
with inverted region edges (Layout 13 runs).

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
