Layout 12: source select band cut as one box, second electrical repair in the routed ECO
======================================================================================

Flow of commit a9bc51a on the netlist of layout 3 (commit b3957ee), run with ``make final grt pictures
THREADS=8``, then ``make signoff THREADS=8``, which ran the project's own checks and the whole ``signoff
run signoff/monohull.toml -j 8 --record`` in about 35 minutes and rewrote ``runs/signoff.csv``.
``runs/signoff-layout-12.txt`` is an excerpt of its report.

Changes
-------

* Global route capacity (``flow/capacity.tcl``): the source select band is cut as one box west of the
  mouths' soft blockages, and as boxes only in the 50 um column beside the strips. Before, it was cut
  as a box at each mouth's level, each a gcell short of its top, which kept one uncut gcell row across
  the whole band at each mouth's edges. On layout 11 the rows beside that uncut row (y 756 and 770 um)
  were full on every layer, and 6 of its 13 overflowed gcells stood on them.
* Routed ECO (``flow/eco.tcl``): a second electrical repair with the same margins after the setup
  touch-up. The placement, the tree and the netlist before the tree are layout 11's.

The first whole sign-off run on this layout, with the capacity change alone, ended in SIGNOFF FAIL on
the electrical check, one pin over at the slow corner in both modes: ``rebuffer30913/X`` drove 604 fF
against the limit of 600 fF. The flow's own check at nominal RC had passed it; sign-off takes the
extraction rules' capacitance times 1.12 at slow. The nets that the ECO's first round rerouted are
extracted only after it, and on this layout some still broke the margins. The added round repaired 4
nets, and the second whole run passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 11
     - Layout 12
   * - Sign-off verdict
     - PASS, 29 checks pass
     - PASS, 29 checks pass
   * - Global route overflow before the tree
     - 13 gcells (15 tracks)
     - 10 gcells (10 tracks)
   * - Global route before detailed routing (route stage)
     - 74 tracks
     - 77 tracks
   * - Setup and hold, all modes and corners
     - met, worst setup +0.197 ns, worst hold +0.105 ns
     - met, worst setup +0.168 ns, worst hold +0.077 ns (a scan path from bank 6 to bank 4 at fast)
   * - Recovery at slow (func)
     - +2.034 ns
     - +2.094 ns
   * - Router's own slack on extracted wires
     - 0.00 ns setup, +0.07 ns hold
     - 0.00 ns setup, +0.03 ns hold
   * - SRAM lead at slow
     - 1.195 to 1.435 ns
     - 1.174 to 1.395 ns
   * - SRAM lead at fast
     - 0.525 to 0.679 ns
     - 0.520 to 0.647 ns
   * - Power on the workload, clock trees
     - 152.0 mW, 37.2 mW
     - 152.0 mW, 37.2 mW
   * - Static drop, worst rail
     - 0.14% (1.69 mV, VSS)
     - 0.13% (1.59 mV, VSS)
   * - Clock slew at typical
     - 109.0 ps
     - 109.5 ps
   * - Spare cells
     - 1,506, 1.05% of 142,869
     - 1,506, 1.05% of 142,863
   * - Utilization of the L-shaped core
     - 62.2%
     - 62.2%

DRC (the kit's main rules), LVS, routing, antennas, crossings, equivalence, the bench, coverage and
mutants pass as before (coverage 100% of lines and branches, mutants 26 of 30 and 20 of 20). The own
checks passed or listed their items: floorplan check (overflow listed), route check (116 notch-pin
markers listed), spare check, clock report at both corners, scan shift 16 of 16. The layout netlist
that ``make equiv-layout`` proves is the one before the tree, which did not change.

What failed or is open
----------------------

* Global route overflow before the tree stays listed: 10 gcells of one track each, 5 at the first row
  column of west channels 1 and 2, 1 at east channel 3's mouth, 1 at the west face beside channel 2's
  mouth and 3 on Metal1 in logic rows. Other placer seeds leave 13 to 79 tracks
  (``runs/floorplan-capacity.rst``, section Layout 12 runs).
* The 116 router markers at the notch pins stay listed. The router says that they lie between ports
  and a notch of the die, which it counts as an obstruction, and that no wire mends them.
