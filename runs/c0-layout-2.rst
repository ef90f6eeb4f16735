C0 layouts 1 and 2: clock gating on A0's outline
=================================================

C0 is A0's RTL with B0's two changes and 150 more clock gates (specification, section Revision C0 clock
gating). Its netlist has 106,198 cells and 315 clock gates, against A0's 117,672 and 165, because the
gated registers lose their hold multiplexers (the record FIFOs alone go from 13,744 to 4,991 cells). The
same flow scripts lay it out into ``build/c0/flow`` with ``OUTLINE=3238.08,2646.00``, A0's die, so the
notch, the SRAMs and every pin land where A0 has them. At C0's own freeze the instances fill 60.47% of
the L-shaped core, against A0's 62.00%, and 63.05% once placed.

Layout 1
--------

Layout 1 is the flow of commit c25dfa5 at eight threads. Every own check passed except one item of the
floorplan check: the global route before the tree ended 2 tracks over (Metal1 1, Metal3 1) in one gcell
pair at (1440, 750) um, below channel 2's mouth, where 275 cells of the source select's multiplexers
stood. Placer seeds 2 to 5 of the same netlist end 0, 0, 1 and 0 tracks over, which matches A0's
0, 3, 0 and 1, whose seed 3 also overflows there. We left the floorplan as it is and list the item in
``c0/pending``. Detailed routing has no marker.

Sign-off run in parts (``--only``) on layout 1 found three faults.

* Setup missed by 0.013 ns at slow on a veto group's path from ``phase_q[0]`` to ``operand_a_q[5]``
  through a ``nand4_1`` with a 1.07 ns edge, which the flow's timer read at +0.18 ns. Such slow edges
  stretch with the load at sign-off's maximum RC, as on layout 14. C0 sets the routed setup touch-up's
  aim to 0.25 ns past zero (``SETUP_MARGIN``), against A0's 0.1 ns.
* ``rx_rst_n`` drove a mux, a synchronizer's reset pin and a buffer with no port buffer, since the
  port buffers skip a net that a reset tree holds. A0 got one from a later repair by chance. The routed
  ECO now puts a buffer in front of the loads of any switching input that drives anything but buffers.
  On A0 it finds none, and A0's final DEF stays byte for byte the same.
* Mutants: 25 of 30 caught against the bar of 26. Two survivors were gaps of the bench: bank 3's
  clearing write lost (a stale entry then reads as present 2048 pulses on) and the ``REJECTED_3``
  counter stopping at 0xFFFD. ``c0/bench.patch`` adds ``bank_reuse`` and ``reject_saturation`` to
  existing runs, and both fail on copies of C0's RTL with these faults planted.

The power on layout 1 was 92.09 mW.

Layout 2
--------

Layout 2 has the same placement and tree as layout 1. The routed ECO buffered ``rx_rst_n`` and, with
the wider aim, repaired 34 endpoints. ``make signoff-c0 THREADS=8`` at commit 4771e66 then ran
C0's own checks and the whole sign-off of ``signoff/monohull_c0.toml``, which ended in SIGNOFF PASS with
30 checks passed, the goal of at most 110 mW among them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 (release 1.0.1)
     - C0 layout 2
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 30 checks (frozen pins, pin order and outline on A0's DEF, and the power goal)
   * - Power on the workload
     - 157.43 mW
     - 92.08 mW
   * - Worst setup, worst hold
     - +0.041 ns, +0.068 ns
     - +0.023 ns, +0.081 ns
   * - Static drop
     - 0.19% (2.32 mV)
     - 0.12% (1.47 mV)
   * - Clock slew at typical
     - 104.2 ps
     - 108.4 ps
   * - Mutants caught, control logic
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Cells placed, with spares (the spare check's count)
     - 147,847
     - 138,130
   * - Clock tree buffers and inverters, clock gates
     - 4,800 and 165
     - 5,169 and 315
   * - ``clk`` insertion at slow, min / mean / max
     - 0.929 / 2.360 / 3.093 ns
     - 1.194 / 2.642 / 3.550 ns
   * - ``rx_clk`` insertion at slow, min / mean / max
     - 1.074 / 1.120 / 1.163 ns
     - 1.459 / 1.496 / 1.544 ns
   * - SRAM lead at fast, least to pin registers and most to capture registers
     - 0.537 and 0.712 ns
     - 0.495 and 0.720 ns
   * - Footprint against A0
     - 
     - 8 of 8 (size, outline, 489 pins, die, 16 SRAM places)

The three mutants that survive are those that A0's bench leaves too: the configuration port's answer
register, a record FIFO's pointer synchronizer and a multiplier's carry register, each without its
reset and each loaded before it is used. The lockstep against B0 ran again with C0's bench patch: 12 of
12 runs, no difference. ``make handoff-views`` wrote C0's views into ``build/handoff/c0`` from this
sign-off, and their LEF pin check passed 7 of 7 and the footprint check 8 of 8. A whole ``make handoff``
of the three revisions was not run in one build: A0's and B0's views come from the release 1.0.1 run.

Power
-----

The table comes from sign-off's per-instance power of both runs, summed by unit and cell kind by
``scripts/power_units.py``. The clock column counts clock gates and the tree's buffers and inverters.

.. code-block:: text

   unit                                       A0 mW       C0 mW    A0 flops    A0 clock    C0 flops    C0 clock
   veto groups                                36.25       32.35       12102         165       12105         174
   bank controllers                           16.22        9.85        2432           0        2448          32
   record FIFOs                               18.74        5.29        3848           0        3848          32
   readback FIFO                               6.98        1.11        1066           0        1066           8
   shot controller                            11.78        1.54        1800           0        1802          33
   source select                               7.73        0.58        1349           0        1349          19
   write crossbar                              2.78        1.88         352           0         352           3
   status registers                            1.84        0.22         273           0         274          12
   configuration port                          1.29        0.28         197           0         197           2
   record ingress                              1.33        1.34         224           0         224           0
   readback egress                             0.68        0.69         130           0         130           0
   veto output                                 0.47        0.47          70           0          70           0
   spare cells                                 1.77        1.78         254           0         254           0
   clock tree                                 41.58       26.58           0        4800           0        5169
   SRAMs                                       4.70        4.70           0           0           0           0
   top-level buffers and synchronizers         3.29        3.42          12           0          12           0
   (clock: clock gates, and the buffers and inverters of the clock tree)

   kind                                       A0 mW       C0 mW
   flops                                      95.54       45.35
   clock gates                                 0.45        0.85
   logic                                      15.16       14.59
   SRAMs                                       4.70        4.70
   clock tree                                 41.58       26.58
   total                                     157.43       92.08

The flops take 50.2 mW less and the clock tree 15.0 mW less, although the tree has 369 more buffers,
since a branch below a closed gate does not switch. The shot controller, readback FIFO and source select
fell to a sixth or less of their power and the record FIFOs to 28%. The bank controllers keep their
1,200 pin registers on the free tree for the SRAM lead, so they fell by only 39%. The specification's
estimate was 86 mW with 16 mW for the tree. The tree came out at 26.6 mW, and we have not split it by
level to see where the estimate went wrong.

What was not done
-----------------

C0 is not proved against B0. Its function against B0 rests on B0's bench, which passes on C0 in both
simulators, and on the lockstep simulation (``make c0-lockstep``), which found no difference in any of
the 12 runs. C0 was not released: the release run of three configurations from a fresh clone is still
to be made.
