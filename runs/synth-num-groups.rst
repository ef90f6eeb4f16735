Number of veto groups
=====================

The number of veto groups ``NUM_GROUPS`` sets the size of Monohull-SVC. The plan asked for about
115,000 cells and let us set the count anywhere from 3 to 8 after counting the first synthesis by unit.
We synthesized 3, 4, 5, 6 and 8 groups at commit b3957ee and chose three.

Results
-------

Cells include the 16 SRAMs, and the instance area is the standard-cell area plus 1,490,889 um2 of
SRAM. The slack is the synthesis estimate for the 6.25 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 8 12 11 8 13 14 14 10 10

   * - Groups
     - Cells
     - Registers
     - Clock gates
     - Veto groups, cells
     - Standard cells, um2
     - Instances, um2
     - Slack, ns
     - Over 115,000
   * - 3
     - 117,672
     - 23,855
     - 165
     - 71,293
     - 2,067,605
     - 3,558,493
     - 0.14
     - 2.3%
   * - 4
     - 143,452
     - 28,015
     - 220
     - 95,534
     - 2,478,474
     - 3,969,362
     - 0.13
     - 24.7%
   * - 5
     - 171,512
     - 32,175
     - 275
     - 119,463
     - 2,906,594
     - 4,397,482
     - 0.22
     - 49.1%
   * - 6
     - 197,131
     - 36,335
     - 330
     - 143,138
     - 3,312,887
     - 4,803,776
     - 0.27
     - 71.4%
   * - 8
     - 248,518
     - 44,655
     - 440
     - 190,498
     - 4,149,914
     - 5,640,802
     - 0.36
     - 116.1%

Each group adds about 26,000 cells, 4,160 registers and 55 clock gates. A group alone is about
23,800 cells, and the source select grows by about 2,000 cells a group because it registers two
sources for each one. The rest of the block is about 46,000 cells at three groups.

Choice
------

Three groups come nearest to 115,000, at 117,672 cells or 2.3% above it. Four already give 24.7% too
many, so ``NUM_GROUPS`` is 3, which is also the default of the RTL. Larger counts are ruled out on other
grounds as well. Five groups or more exceed 150,000 cells, about the most that this machine can sign
off as one flat level at 130 nm, and eight exceed the sign-off ceiling of 230,000 cells.

The plan's 115,000 cells at six groups rested on 15,000 cells a group. A group measures about 23,800,
so six groups come to 197,131 cells. The specification therefore plans the block at about 118,000
cells with three groups.

The synthesis estimate meets the clock at every count, with 0.13 to 0.36 ns to spare. It rests on an
estimate of wires, clock tree and port buffers rather than a placed design, and it gives one figure
for the core clock only. The run table therefore leaves the receiver clock, TNS and hold empty for
these runs. The ECO point script passes at every count, with change 1 taking one spare gate per group
and change 2 one gate. At four groups and above neither the testbench nor the layout was run.

Repeating the runs
------------------

Each count goes into a build folder of its own, so that the flow's own synthesis is left alone::

   make synth cells NUM_GROUPS=6 SYNTH_DIR=build/groups/synth_6 \
     CELL_TABLE=build/groups/synth_6/cells.txt THREADS=4

``make synth`` prints the count, area and slack line at the end of synthesis, and ``make cells``
prints the table by unit. Each run takes about 20 seconds.
