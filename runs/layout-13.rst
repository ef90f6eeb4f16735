Layout 13: capacity model corrected, SRAM clock lead in the pre-tree global route
=================================================================================

Flow of commit c3a8a78 on the netlist of layout 3 (commit b3957ee), run with ``make final grt pictures
THREADS=8``, then ``make signoff THREADS=8``, which ran the project's own checks and the whole ``signoff
run signoff/monohull.toml -j 8 --record`` in about 27 minutes and rewrote ``runs/signoff.csv``.
``runs/signoff-layout-13.txt`` is an excerpt of its report. The commits after it (the placer seed
setting and the capacity probe) leave the layout as it was: the placement stage, run again with the
seed given as 1, wrote the same DEF byte for byte.

Changes
-------

* Pre-tree global route (``flow/grt.tcl``): the SRAM clock lead is applied, as in the placement and
  report stages. Without it the read data paths showed up to 0.91 ns of false setup misses, and the
  timing-driven route held their nets to their shortest ways through the channels.
* Global route capacity (``flow/capacity.tcl``). The router had inverted each region's cut in the
  gcells at its edges, which made walls of one track along the regions' edges (``make capacity-probe``
  finds 11 such lines on layout 12's model, none on this one). Boxes now start 1 nm before their first
  gcell, end on a gcell edge and are cut apart at the die's edges. The Metal1 row regions go, since the
  router already takes Metal1 over the rows by the cells' own shapes. Cell-free parts and Metal4 and
  Metal5 keep 10% back in place of 20% (15%), as the detailed route of layout 12 filled them to 97 to
  100%; the logic rows, the band and the channels' rows keep their earlier shares.
* The placement, the tree and the netlist before the tree are layout 11's. The route and ECO stages
  load the same capacity, so their global routes changed with it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 12
     - Layout 13
   * - Sign-off verdict
     - PASS, 29 checks pass
     - PASS, 29 checks pass
   * - Global route overflow before the tree
     - 10 gcells (10 tracks)
     - 5 gcells (5 tracks)
   * - Global route before detailed routing (route stage)
     - 77 tracks
     - 15 tracks
   * - Setup and hold, all modes and corners
     - met, worst setup +0.168 ns, worst hold +0.077 ns
     - met, worst setup +0.197 ns (``tim_pulse_id[27]`` into the shot controller), worst hold
       +0.103 ns (a scan path from bank 8 to bank 9 at fast)
   * - Recovery at slow (func)
     - +2.094 ns
     - +2.391 ns
   * - Router's own slack on extracted wires
     - 0.00 ns setup, +0.03 ns hold
     - 0.00 ns setup, +0.08 ns hold
   * - SRAM lead at slow
     - 1.174 to 1.395 ns
     - 1.212 to 1.447 ns
   * - SRAM lead at fast
     - 0.520 to 0.647 ns
     - 0.538 to 0.689 ns
   * - Power on the workload, clock trees
     - 152.0 mW, 37.2 mW
     - 151.9 mW, 37.0 mW
   * - Static drop, worst rail
     - 0.13% (1.59 mV, VSS)
     - 0.14% (1.66 mV, VSS)
   * - Clock slew at typical
     - 109.5 ps
     - 107.3 ps
   * - Spare cells
     - 1,506, 1.05% of 142,863
     - 1,506, 1.05% of 143,105
   * - Utilization of the L-shaped core
     - 62.2%
     - 62.2%

DRC (the kit's main rules), LVS, routing, antennas, crossings, equivalence, the bench, coverage and
mutants pass as before (coverage 100% of lines and branches, mutants 26 of 30 and 20 of 20). The own
checks passed or listed their items: floorplan check (overflow listed), capacity probe (no line),
route check (116 notch-pin markers listed), spare check, clock report at both corners, scan shift 16
of 16. The layout netlist that ``make equiv-layout`` proves is the one before the tree, which did not
change.

What failed or is open
----------------------

* Global route overflow before the tree stays listed: 5 gcells of one track each (Metal1 2, Metal3 2,
  Metal4 1), 4 at the first row column of channels 1, 2 and 3 and 1 at the east end of channel 2. The
  same flow on placer seeds 2 to 5 (``make grt SEED=N LAYOUT_DIR=build/seedN THREADS=3``) leaves the
  figures in ``runs/floorplan-capacity.rst``, section Layout 13 runs.
* The 116 router markers at the notch pins stay listed. The router says that they lie between ports
  and a notch of the die, which it counts as an obstruction, and that no wire mends them.
