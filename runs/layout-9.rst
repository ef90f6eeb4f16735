Layout 9: reset trees, routed ECO, scan ports by clock
======================================================

Flow of commit 07d11e4 on the netlist of layout 3 (commit b3957ee), run with ``make final
routed-pictures THREADS=8``, then ``make signoff THREADS=8``, which ran the project's own checks and
the whole ``signoff run signoff/monohull.toml -j 8 --record`` in 54 minutes and rewrote
``runs/signoff.csv``. ``runs/signoff-layout-9.txt`` is an excerpt of its report.

Changes
-------

* Global route: Metal1 keeps its pin share only over rows, capacity regions sit on the gcell grid
  without sharing a gcell, and the router reroutes for up to 200 rounds (``runs/floorplan-capacity.rst``).
* Scan chains by clock: the three ``rx_clk`` chains take ports 0 to 2, and shift mode times each
  scan port against its own chain's clock. Each scan input has three delay cells behind its buffer.
* Reset trees: each reset net of more than 64 loads is built as a balanced tree of clusters of at
  most eight right after global placement, 3,411 buffers in all, and kept from the repairs.
* Clock leaves: 169 leaf buffers that the tree builder left more than 100 um from their registers,
  most of the source select's, are moved beside them.
* Routed ECO (``flow/eco.tcl``, stage ``9_eco``): on extracted wires, slew and load are repaired with
  20% margins and then setup, and only the nets of changed cells are routed again (33 and 20 nets).

Before the reset trees, the route left the core reset's farthest registers behind 50 buffers in
series, and recovery missed by 0.68 ns (layout 8). Two earlier runs of this series, without the leaf
change and with a first version of it, read 7 clock pins at up to 154 and 159 ps at typical. In the
second, a source select leaf buffer had been moved beside its registers but left out of their group,
and the route stage's repairs moved it 200 um east into channel 2. The moved leaves now join the group
that most of their registers belong to.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 8
     - Layout 9
   * - Sign-off verdict
     - OPEN, 26 checks pass
     - FAIL, 28 checks pass (slack)
   * - Recovery at slow (func)
     - -0.681 ns, 39 ends
     - -0.022 ns, 3 ends (listed)
   * - Setup at slow, hold at fast (func)
     - -0.277 ns, -0.116 ns
     - met
   * - Shift mode, scan ports
     - -4.883 ns setup, -1.940 ns hold
     - met
   * - Electrical (slew, capacitance)
     - 2 and 23 pins over
     - none
   * - Clock slew at typical
     - 107 pins over 150 ps, worst 270 ps
     - none, worst 104.9 ps
   * - Router's own slack on extracted wires
     - -0.68 ns setup, -0.15 ns hold
     - 0.00 ns setup, +0.08 ns hold
   * - Global route overflow before the tree
     - 98 gcells (127 tracks)
     - 42 gcells (44 tracks)
   * - SRAM lead at fast, least
     - 0.354 ns
     - 0.462 ns (listed, 0.479 ns wanted)
   * - Power on the workload, clock trees
     - 158.2 mW, 42.7 mW
     - 154.8 mW, 39.7 mW
   * - Static drop, worst rail
     - 0.20%
     - 0.27% (3.2 mV, VSS)
   * - Spare cells
     - 1,506, 1.00% of 149,932
     - 1,506, 1.03% of 145,739
   * - Utilization of the L-shaped core
     - 61.6%
     - 62.1%

DRC (the kit's main rules), LVS, routing, antennas, equivalence, the bench, coverage and mutants pass as
before. The own checks passed or listed their items: floorplan check (overflow listed), route check
(116 notch-pin markers listed), spare check 5 of 5, clock report (fast SRAM lead listed), scan shift
16 of 16, and the layout netlist proved equal to the RTL.

What failed or is open
----------------------

* Recovery at slow misses by 0.022 ns on 3 ends of bank 7's capture registers. The path runs from the
  synchronizer's test-mode mux through the repeaters that the repairs put on the net up to the tree's
  top level (about 2.4 ns), then the tree's four levels. The flow's extraction meets it, and sign-off
  reads the slow corner at maximum RC. An ECO setup round aimed 0.1 ns past zero made it worse
  (-0.044 ns on 5 ends, sign-off slack alone) and was not kept. Building that top net as a tree too
  would gain about 1.5 ns at slow but take removal margin at fast, which was +0.38 ns in a trial run;
  it was not tried.
* The runs of this series still move the timing between small changes: with the same flow, the route
  before the leaf change met recovery and the one after it did not.
* Global route overflow, the SRAM lead at fast and the notch-pin markers stay listed.
