Layout 17 and C0 layout 6: every pSD strip closed at the row ends
=================================================================

Layout 17 and C0 layout 6 are layout 16 and C0 layout 5 with a new final stage. The stages up to the
routed ECO and their scripts are unchanged, and the sign-off figures of timing, power and drop are
those of layout 16 and C0 layout 5 digit for digit; only the fill cells, and the rows and blockages
that steer them, differ. ``runs/signoff-layout-17.txt`` holds an excerpt of the three sign-off
reports.

The fault
---------

The kit's maximal DRC deck holds its extra rules, those beyond the main deck. Sign-off's drc check runs
the main deck over the whole die, and each of the three sign-off configurations leaves the extra rules
out (``extra_rules = false``, as the command's release run does itself above 10,000 cells). The maximal
deck, run on a cut of layout 16's GDS and of its B0, found rule pSD.b (pSD space or notch, at least
0.31 um) broken at (2543.195, 192.780) um.

Every cell carries a pSD strip along its VSS rail that reaches past its edges: 0.07 um on most cells,
0.24 um on ``sg13g2_buf_8`` and 0.3 um on ``sg13g2_slgcp_1``. Cells side by side, fill cells included,
give one strip. Each channel mouth of the macro block has a row of tie cells whose end the floorplan
rounds down to the site grid, while the row piece that follows at the same height starts at the mouth's
end rounded up. One site was left between them, which no row holds and so no fill cell fills. At
(2543.195, 192.780) um the strip of the tie cell at the tie row's end stopped at x 2543.11 um, and that
of the clock buffer ``clkbuf_leaf_368_clk`` (``sg13g2_buf_8``) in the row across the rail started at
x 2543.28 um: 0.17 um apart. All 16 mouth ends on A0 and on C0 have such a site.

The check
---------

``make drc-tiles`` (``scripts/drc_tiles.py``) runs the maximal deck over the whole final GDS: the die is
cut into tiles of 400 um, each cut with a margin of 12 um, and each tile runs in a KLayout process of
one thread. A marker counts where its part more than 5.5 um inside the cut's border lies in the tile's
core; markers nearer the border come from the cut itself. The check fails on any marker, and on any
tile that could not be checked. ``make signoff`` and ``make signoff-b0`` run it on A0 and B0,
``make c0-checks`` on C0, and CI on A0 and C0.

It was seen to fail. Run on layout 16's GDS in the window (2370, 190) to (2546, 220) um (two tiles), it
counted 1 pSD.b marker, the one above, and 27 pSD.k markers. Over the whole die of a layout with the
first half of the change below (the rows alone), it counted 88 pSD.k markers (pSD area at least
0.25 um2), all at x 2373.05 to 2373.67 um: a repeater row of the column gap that holds no repeater
keeps its first site free of its blockage, and the ``sg13g2_fill_1`` standing there alone, with the
one of the row across the rail on the same spot, gives a pSD strip of 0.62 x 0.36 um.

The change
----------

The final stage (``flow/final.tcl``), before the fill cells go in:

* gives each gap narrower than two sites between two row pieces at one height a row piece of its
  own, so a fill cell closes it: 16 on A0 and 16 on C0;
* puts a hard placement blockage of one site on each free site that has no cell on either side in
  its row, so no ``sg13g2_fill_1`` stands alone: 177 sites on A0, 182 on C0.

Runs
----

All runs are at eight threads (``THREADS=8``) at commit 6317c18.

Local CI: ``.ci/run`` in a fresh clone with no ``build/`` and an empty ``HOME`` passed 31 of 31 steps
in 96 minutes, the A0 sign-off run below beside it for part of that time. Its ``drc-tiles`` step (14
jobs) took 1,707 s and its ``c0-checks`` step 2,407 s, of which the tiled DRC took 2,254 s. That
clone's build was then taken into the project's own folder, where make found A0's, B0's and C0's stages
up to date, ``make b0-checks DRC_JOBS=7`` added B0's synthesis, path reports and tiled DRC, and the
three sign-off runs ran with the lock copy beside the folder.

::

   A0 (layout 17)   drc_tiles: 63 of 63 tiles checked with sg13g2_maximal.drc, 0 markers counted,
                    54139 at cut borders left out, slowest tile 663 s, 1705 s in all
   C0 (layout 6)    drc_tiles: 63 of 63 tiles checked with sg13g2_maximal.drc, 0 markers counted,
                    54044 at cut borders left out, slowest tile 939 s, 2254 s in all
   B0               drc_tiles: 63 of 63 tiles checked with sg13g2_maximal.drc, 0 markers counted,
                    54139 at cut borders left out, slowest tile 787 s, 3422 s in all

A0, layout 17
~~~~~~~~~~~~~

The final stage gave 16 gaps rows of their own, blocked 177 lone sites and placed 192,284 fill cells.
The project's own checks passed: the floorplan check with its one listed item (3 tracks over in three
gcells), the route check, the spare check 5 of 5 (1,524 spare cells of 146,598 instances, 254 of 254
squares), the SRAM lead (at least 1.174 and at most 1.426 ns at slow, at least 0.517 and at most
0.742 ns at fast), 16 of 16 scan chains and the reset check (1,299 samples, none unknown).

``signoff run signoff/monohull.toml -j 8 --record`` ended in SIGNOFF PASS monohull with 29 checks passed
(2,198 s): worst setup +0.121 ns, worst hold +0.118 ns, 153.58 mW on the workload, drop 0.23%
(2.74 mV on VSS), lines and branches 100% (835 and 316), mutants 26 of 30 and 19 of 20 in control
logic. The figures it wrote to ``runs/signoff.csv`` are those of layout 16, digit for digit. Its drc
check ran the main deck, 590 rules, with no marker, and noted that the extra rules were not run.

B0 on layout 17
~~~~~~~~~~~~~~~

The ECO took the same four spare gates as on layout 16 (``spare_9_8_a21o``, ``spare_5_14_a21o`` and
``spare_6_4_a21o`` for change 1, ``spare_4_7_a21o`` for change 2), added, moved or resized no cell,
gave new wires to 21 nets and left no router marker. The base-layer XOR against A0 is empty, the B0
netlist was proved equal to the patched RTL, and the verdict registers' inputs read +0.283, +0.298 and
+0.320 ns at slow in the flow's extraction.

``signoff run signoff/monohull_b0.toml -j 8 --record`` ended in SIGNOFF PASS monohull_b0 with 30 checks
passed (1,874 s): frozen 6 of 6 with no change, worst setup +0.121 ns, worst hold +0.118 ns, 153.58 mW,
drop 0.23% (2.74 mV on VSS), lines and branches 100% (837 and 316), mutants 26 of 30 and 19 of 20 in
control logic. The figures it wrote to ``runs/signoff.csv`` are those of B0 on layout 16.

C0 layout 6
~~~~~~~~~~~

The final stage gave 16 gaps rows of their own and blocked 182 lone sites (192,856 fill cells). C0's own
checks passed, the floorplan check with its one listed item (2 tracks over in two gcells), the
footprint check 8 of 8, the spare check 5 of 5 (1,524 of 142,307 instances, 254 of 254 squares), and
the SRAM lead at least 1.229 and at most 1.572 ns at slow, at least 0.534 and at most 0.745 ns at
fast.

``signoff run signoff/monohull_c0.toml -j 8 --record`` ended in SIGNOFF PASS monohull_c0 with 30 checks
passed (1,918 s): worst setup +0.303 ns, worst hold +0.110 ns, 88.81 mW on the workload, drop 0.16%
(1.87 mV on VSS), lines and branches 100% (868 and 326), mutants 27 of 30 and 20 of 20 in control
logic. The figures it wrote to ``runs/signoff.csv`` are those of C0 layout 5.

``make handoff THREADS=8`` then wrote the hand-off views of A0, B0 and C0 from these runs: the LEF pin
check passed 7 of 7 on each, and C0's footprint check 8 of 8 against A0's.

.. image:: pictures/c0-layout-6-routed.png
   :width: 480
   :alt: C0 layout 6, routed

Not run
-------

The release bars (``--release``); the kit's extra rules inside sign-off's drc check (``extra_rules =
true``), which the sign-off command's help on decks puts at over an hour for a die of 3 x 3 mm; the
whole-die DRC in one piece rather than in tiles; the lockstep of C0 against B0, whose RTL did not
change.