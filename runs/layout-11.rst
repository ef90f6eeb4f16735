Layout 11: strip above the block closed to wires along it
========================================================

Flow of commit 7638df1 on the netlist of layout 3 (commit b3957ee), run with ``make final grt pictures
THREADS=8``, then ``make signoff THREADS=8``, which ran the project's own checks and the whole ``signoff
run signoff/monohull.toml -j 8 --record`` in about 60 minutes and rewrote ``runs/signoff.csv``.
``runs/signoff-layout-11.txt`` is an excerpt of its report.

Changes
-------

Only the global route's capacity changed (``flow/capacity.tcl``), so the placement, the scan chains and
the netlist before the tree are layout 10's.

* The strip between the macro block and the notch is closed to wires along it on Metal1, Metal3 and
  Metal5, from the end of the veto rows to the die's east edge.
* The soft blockages west of the channel mouths keep the macro block's share of Metal1 instead of the
  10% that rows keep.

On layout 10 the global route took the read bus of channel 3's east banks up the column gap and along
the strip into the notch's inner corner, where 21 of the 53 overflowed gcell layers stood. The series
of runs in ``runs/floorplan-capacity.rst`` (section Layout 11 runs) found the cause. With the strip
closed, the corner kept at most 4 overflowed gcell layers in eight runs on this floorplan, and none on
layout 11. The series also records the fences that were tried for the registers of the mouths' pins
and not kept.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 10
     - Layout 11
   * - Sign-off verdict
     - PASS, 29 checks pass
     - PASS, 29 checks pass
   * - Global route overflow before the tree
     - 45 gcells (56 tracks)
     - 13 gcells (15 tracks)
   * - Global route before detailed routing (route stage)
     - 119 tracks
     - 74 tracks
   * - Setup and hold, all modes and corners
     - met, worst setup +0.245 ns, worst hold +0.044 ns
     - met, worst setup +0.197 ns, worst hold +0.105 ns (a scan path in bank 7 at fast)
   * - Recovery at slow (func)
     - +2.277 ns
     - +2.034 ns
   * - Router's own slack on extracted wires
     - 0.00 ns setup, +0.01 ns hold
     - 0.00 ns setup, +0.07 ns hold
   * - SRAM lead at slow
     - 1.153 to 1.437 ns
     - 1.195 to 1.435 ns
   * - SRAM lead at fast
     - 0.499 to 0.691 ns
     - 0.525 to 0.679 ns
   * - Power on the workload, clock trees
     - 151.8 mW, 37.0 mW
     - 152.0 mW, 37.2 mW
   * - Static drop, worst rail
     - 0.13% (1.56 mV, VSS)
     - 0.14% (1.69 mV, VSS)
   * - Clock slew at typical
     - 107.3 ps
     - 109.0 ps
   * - Spare cells
     - 1,506, 1.05% of 142,998
     - 1,506, 1.05% of 142,869
   * - Utilization of the L-shaped core
     - 62.2%
     - 62.2%

DRC (the kit's main rules), LVS, routing, antennas, crossings, equivalence, the bench, coverage and
mutants pass as before (coverage 100% of lines and branches, mutants 26 of 30 and 20 of 20). The own
checks passed or listed their items: floorplan check (overflow listed), route check (116 notch-pin
markers listed), spare check 5 of 5, clock report at both corners, scan shift 16 of 16. The layout
netlist that ``make equiv-layout`` proves equal to the RTL is the one before the tree, which did not
change, so its proof of layout 10 stands; sign-off's own equivalence check proved the final netlist.

What failed or is open
----------------------

* Global route overflow before the tree stays listed: 6 gcells on Metal2 across the source select band
  at the level of channel 2's mouth, 6 at the first row column of west channels 1 and 2, and 1 at east
  channel 3's mouth. The same flow with placer seeds 2 and 3 leaves 104 and 84 tracks, so the figure
  of this placement is the best of three draws and not a margin.
* The 116 router markers at the notch pins stay listed.
