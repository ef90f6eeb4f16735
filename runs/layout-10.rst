Layout 10: reset synchronizers at their trees, SRAM lead at 1.25 ns
====================================================================

Flow of commit 89d56f2 on the netlist of layout 3 (commit b3957ee), run with ``make final grt pictures
THREADS=8``, then ``make signoff THREADS=8``, which ran the project's own checks and the whole ``signoff
run signoff/monohull.toml -j 8 --record`` in 58 minutes (the sign-off run itself 51) and rewrote
``runs/signoff.csv``. ``runs/signoff-layout-10.txt`` is an excerpt of its report.

Changes
-------

* Reset synchronizers: once the reset trees are built, each tree's driver (the synchronizer's
  test-mode mux) and the registers behind it, with any buffers between, move to the middle of the
  tree's top buffers. The drivers of all six reset trees moved, and with them four synchronizers
  (eight registers) and one buffer.
* SRAM clock lead: the tree builds it at 1.25 ns in place of 1.1 ns (specification, SRAM clock lead).

On layout 9 the core reset's synchronizer stood beside ``rst_n`` at the west edge, and the repairs
strung 24 repeaters (3.5 ns) across the die from its mux to the tree's far top buffer. Sign-off's
recovery check at slow then missed by 0.022 ns on three of bank 7's capture registers::

    3.1300 ^ _09461_/X (sg13g2_mux2_1)
    ...    24 load_slew buffers
    6.6446 ^ reset_tree_07987_level4_2/X (sg13g2_buf_16)
    8.2692 ^ u_bank[7].u_bank_controller/capture_q[45]$_DFF_PP0_/RESET_B
    -0.0217   slack (VIOLATED)

The SRAM lead at fast was 17 ps under its bound on layout 9, since the built tree's lead at fast is
about 0.43 times the slow one. The specification's bounds (0.97 to 3.3 ns at slow) leave room to
raise it, and the read path gains what the path into the SRAM inputs loses.

Each change was tried first on its own copy of the flow: with the synchronizers moved, sign-off's slack
check passed with recovery at +0.865 ns (setup +0.192 ns, hold +0.081 ns); with the lead at 1.25 ns
as well, setup +0.245 ns and hold +0.044 ns. Layout 10 is the second of these, and its DEF is the same
as that trial's.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 9
     - Layout 10
   * - Sign-off verdict
     - FAIL, 28 checks pass (slack)
     - PASS, 29 checks pass
   * - Recovery at slow (func)
     - -0.022 ns, 3 ends
     - +2.277 ns
   * - Setup and hold, all modes and corners
     - met
     - met, worst setup +0.245 ns, worst hold +0.044 ns (an SRAM address pin at fast)
   * - Router's own slack on extracted wires
     - 0.00 ns setup, +0.08 ns hold
     - 0.00 ns setup, +0.01 ns hold
   * - SRAM lead at slow
     - 1.083 to 1.337 ns
     - 1.153 to 1.437 ns
   * - SRAM lead at fast
     - 0.462 to 0.567 ns (listed)
     - 0.499 to 0.691 ns
   * - Global route overflow before the tree
     - 42 gcells (44 tracks)
     - 45 gcells (56 tracks)
   * - Power on the workload, clock trees
     - 154.8 mW, 39.7 mW
     - 151.8 mW, 37.0 mW
   * - Static drop, worst rail
     - 0.27% (3.2 mV)
     - 0.13% (1.56 mV, VSS)
   * - Spare cells
     - 1,506, 1.03% of 145,739
     - 1,506, 1.05% of 142,998
   * - Utilization of the L-shaped core
     - 62.1%
     - 62.2%

DRC (the kit's main rules), LVS, routing, antennas, crossings, equivalence, the bench, coverage and
mutants pass as before (coverage 100% of lines and branches, mutants 26 of 30 and 20 of 20). The own checks passed or listed their items: floorplan check (overflow listed),
route check (116 notch-pin markers listed), spare check 5 of 5, clock report at both corners, scan
shift 16 of 16, and the layout netlist proved equal to the RTL.

What failed or is open
----------------------

* Global route overflow before the tree stays listed. The layout 10 series of runs
  (``runs/floorplan-capacity.rst``) found where the router's first phase stalls, at the first row
  column of the west channels, and that the final figure depends on how far its second phase gets.
  This layout's placement gave 56 tracks, layout 9's 44, and a trial of the first change alone 27.
* The 116 router markers at the notch pins stay listed.
* The worst hold is now at an SRAM address pin at fast, +0.044 ns (bank 11, whose lead is 0.527 ns),
  against +0.061 ns on layout 9. It passes. The clock report measures the lead against the mean clock
  of the bank's registers, so a register clocked earlier than that mean keeps less than the 0.1 ns
  margin in the lead's bound.
