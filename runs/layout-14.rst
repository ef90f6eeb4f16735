Layout 14: east banks' read bus over the west strips, floorplan accepted
========================================================================

Flow of commit 465a50e on the netlist of layout 3 (commit b3957ee), run with ``make final grt pictures
THREADS=8``, then ``make signoff THREADS=8``, which ran the project's own checks and the whole ``signoff
run signoff/monohull.toml -j 8 --record`` in about 25 minutes and rewrote ``runs/signoff.csv``.
``runs/signoff-layout-14.txt`` is an excerpt of its report. The commits after it change documents and
records only.

Changes
-------

* Read bus repeaters in the column gap (``flow/floorplan.tcl``, ``flow/place.tcl``). The global route
  had sent about half of the east banks' read bus along the west channels, which overflowed at their
  first row column, while the Metal5 over the west strips stayed mostly free. Rows in the middle 60 um
  of the gap, at the level of each west strip, now take a repeater (``sg13g2_buf_4``) on each of the
  536 nets from an east bank controller into the source select, fixed at the level of its bank's strip
  and kept from the later repairs. The 375 source select registers behind them that stood outside
  that level move up or down into it, keeping their x.
* Tie rows in the mouths. The 624 tie cells of the SRAM pins in the mouths stand on a row along each
  pin edge, under their pins, instead of in the channels' first rows.
* Global route capacity (``flow/capacity.tcl``). The gap's middle gcell column keeps 30% of Metal1,
  Metal3 and Metal5 at each channel's level. The logic rows keep 50% of Metal2 and 60% of Metal3 (35%
  and 50% before), near what the detailed route of layout 10 used there. The soft blockage west of each
  mouth reaches 14.4 um above and below it.
* Spare cells (``flow/stitch.tcl``): clusters may stand on the repeater rows that hold no repeater, and
  the rows' blockage is cut around them. The spare check now takes hard placement blockages out of the
  row pieces, and the capacity line check counts only unbroken lines and lets the gap gate, which the
  capacity model declares, pass.
* Routed ECO (``flow/eco.tcl``). The electrical repair holds slews to 1.0 ns, and hold is repaired with
  0.05 ns of margin after the setup touch-up (351 buffers and 212 resized cells, then 833 hold buffers).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 13
     - Layout 14
   * - Sign-off verdict
     - PASS, 29 checks pass
     - PASS, 29 checks pass
   * - Global route overflow before the tree
     - 5 gcells (5 tracks)
     - none
   * - Same flow, placer seeds 2 to 5
     - 4, 8, 6, 5 tracks
     - 1, 3, 0, 1 tracks
   * - Setup and hold, all modes and corners
     - met, worst setup +0.197 ns, worst hold +0.103 ns
     - met, worst setup +0.069 ns (a veto group's read data register at slow), worst hold +0.076 ns
       (a scan hop from bank 13 to bank 12 at fast)
   * - Recovery at slow (func)
     - +2.391 ns
     - +0.866 ns
   * - Router's own slack on extracted wires
     - 0.00 ns setup, +0.08 ns hold
     - 0.00 ns setup, +0.05 ns hold
   * - SRAM lead at slow
     - 1.212 to 1.447 ns
     - 1.205 to 1.403 ns
   * - SRAM lead at fast
     - 0.538 to 0.689 ns
     - 0.525 to 0.683 ns
   * - Power on the workload
     - 151.9 mW
     - 153.7 mW
   * - Static drop, worst rail
     - 0.14% (1.66 mV, VSS)
     - 0.17% (2.03 mV, VSS)
   * - Clock slew at typical
     - 107.3 ps
     - 99.2 ps
   * - Spare cells
     - 1,506, 1.05% of 143,105, 251 squares
     - 1,524, 1.05% of 144,689, 254 squares
   * - Utilization of the L-shaped core
     - 62.2%
     - 62.3%

DRC (the kit's main rules), LVS, routing, antennas, crossings, equivalence, the bench, coverage and
mutants pass as before (coverage 100% of lines and branches, mutants 26 of 30 and 20 of 20). The own
checks passed or listed their items: floorplan check (route_overflow passes), capacity probe (no line,
8 declared walls of the gap gate), route check (116 notch-pin markers listed), spare check, clock
report at both corners, scan shift 16 of 16, layout netlist proved equal to the RTL.

What failed or is open
----------------------

* The first whole sign-off run of this layout, with the earlier routed ECO, failed one slack item:
  setup at slow missed by 0.003 ns on a veto group's read path
  (``u_group[0].u_veto_group/bus_offset_q[1]`` to ``read_data_q[7]``), through a ``nand4_1`` whose
  output slew was 1.26 ns. The flow's own extraction read that path at +0.27 ns. Holding slews to
  1.0 ns mended it, and the faster edges then left a scan hop 0.03 ns short of hold in the flow's
  timing, which the added hold repair mended. The run above is the one after both.
* Setup margin at slow fell from +0.197 to +0.069 ns and recovery from +2.391 to +0.866 ns. Both pass.
* Placer seeds 2, 3 and 5 still end 1 to 3 tracks over, in the band's last gcell column below channel
  2's mouth and once at the gap gate (``runs/floorplan-capacity.rst``), so the floorplan's margin
  there is small.
* The 116 router markers at the notch pins stay listed.
