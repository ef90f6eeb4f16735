Layout 16: the mended resets and mean update, with B0 and C0 made again
=======================================================================

Four faults in A0's RTL were mended after layout 15 (design review R30 to R33): the readback output
could send an answer queued before a core reset, ``recN_tready`` stayed high for up to three
``rx_clk`` edges after ``rst_n`` fell, a ``MEAN_i`` write between the deviations and the update gave
a mean that no order gives, and a write-side reset could open a FIFO word through the skew between
the pointer flops and the full flag. A review of the mend added R34 (the write side's reset is now
released after four ``rx_clk`` edges) and R35 (a beat offered as ``rst_n`` falls). The mend adds 360
feature flops, a one-hot open-word register of 8 bits in each of the five FIFOs, a packet tracker in
each input and two reset synchronizers: synthesis gives 117,667 cells with 24,265 registers and 168 clock gates, against
117,672, 23,855 and 165 at layout 15.

Layout 16 (A0)
--------------

Sized from the mended netlist, the floorplan script made the box 3,257.28 um wide, 8,618,763 um2 and
over the outline goal of 8,570,000 um2. A0 now keeps the die of RTL freeze through ``OUTLINE``, as C0
does, since the chip's floorplan, B0 and C0 share that footprint. The instances fill 62.36% of the kept
core at freeze and 64.95% once placed. The global route before the tree ends 3 tracks over (Metal2 1,
Metal3 2) in three single gcells at the macro block's channel mouths, near (1570, 742), (2398, 814)
and (2585, 785) um. The item is listed in ``signoff/pending``. The detailed route has no marker, and
sign-off's routing check passes.

The first B0 made on layout 16 missed setup by 0.009 ns at sign-off, on group 2's verdict input:

::

   u_group[2].u_veto_group/_10889_/Y (sg13g2_o21ai_1)        8.1473
   spare_6_4_a21o/X (sg13g2_a21o_1)                          8.4363
   u_group[2].u_veto_group/verdict_veto_q$_DFFE_PP0P_/D      8.4381
   slack (VIOLATED)                                         -0.0089

The spare gate, 89 um from the register, and the wires to it and back cost that input 0.44 ns in the
flow's extraction (+0.402 ns on A0, -0.042 ns on B0). A spare chosen for the least detour of the data
net instead of the least distance from the register was the same gate. The routed setup touch-up of
A0 now holds the inputs of the four registers that B0 changes 0.5 ns under the period for that round
(``RESPIN_RESERVE``), and B0's verdict inputs then read +0.28 to +0.32 ns at slow in the flow.

Sign-off
--------

``make signoff THREADS=8`` at commit f73384a, in the project's own folder with the lock copy beside it,
ran A0's own checks and the whole sign-off of A0 (38 min). Every check passed but the mutant check:

::

   FAIL  mutants      1 of 2 items passed, 2262 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 24 (all): rtl/async_fifo.sv:81: u_rec_fifo2.full_after_write inverted in
                 'end else if (write) begin', in the logic of u_rec_fifo2.wr_full_q
           note: survivor 28 (all): rtl/async_fifo.sv:70: u_rec_fifo1.full_after_write stuck at 1 in
                 '!full_after_write', in the logic of u_rec_fifo1.open_after_write
   SIGNOFF FAIL monohull (not signed off): 28 passed; failed: mutants

Besides the four survivors known from release 1.0.1, two new ones sit in the record FIFOs' full logic,
which only a FIFO filled up or written on back-to-back edges shows. Commit 72ec549 adds both cases to
the ``late_race`` run: every record FIFO is filled behind held records, and every input takes eight
rejected one-beat packets on consecutive edges. The first fails on mutant 24 (``rec0_tready fell
after 1 held records, the input must hold at least eight``), the second on mutant 28 (``REJECTED_0
grew by 1 after 8 back-to-back packets of unknown type, expected 8``). With them, ``signoff run signoff/monohull.toml --only lock,design,bench,coverage,mutants`` at commit
72ec549 catches 26 of 30 (the four known survivors remain) and 19 of 20 in control logic. The control
survivor forces the new feature gate's enable to ignore the group's enable, which changes only when the
features load. A whole A0 run with these tests was not made.

The ECO on layout 16's database (with the reserve) took the same four spare gates as on layout 15's,
added, moved or resized no cell, left no router marker and gave an empty base-layer XOR, and the B0
netlist was proved equal to the patched RTL. ``make signoff-b0 THREADS=8`` at commit f73384a then
passed every check of B0's whole sign-off but the mutant check, again 24 of 30 with the same two
survivors and one more (``u_status.counter_q[1]`` inverted in the saturation test). With the tests of 72ec549 (``make b0-source``, then ``signoff run signoff/monohull_b0.toml --only
lock,design,bench,coverage,mutants``) B0's bench passes and its mutant check catches 26 of 30 and 19 of
20 in control logic. A whole B0 run with these tests was not made.

C0 was laid out again from its patched sources (C0 layout 3) on A0's outline, with the same flow. Its own checks passed, the floorplan check with one listed item (1 track over in one gcell of the macro block's channels), and the footprint check 8 of 8. ``make signoff-c0 THREADS=8`` at commit f68d1de, with the tests of 72ec549, ended in SIGNOFF FAIL monohull_c0 (28 checks passed): 88.67 mW on the workload against the goal of 110 mW, worst setup +0.062 ns, worst hold +0.114 ns, mutants 27 of 30 and 20 of 20 in control logic. The lockstep against B0 was not run again. The two failed checks are new with layout 3:

::

   FAIL  antenna      0 of 1 items passed, 265 s
           fail nets: 1 nets break an antenna rule: clk on Metal5 at clkbuf_0_clk/A (ratio 264.94, at most 200.00)
   FAIL  crossings    5 of 6 items passed, 341 s
           fail synchroniser/u_rbk_fifo.rd_ptr_gray_q: u_rec_fifo3.rd_ptr_gray_q[2] to
           u_rec_fifo3.u_rd_ptr_sync.stage_q[0][2]: stage 2 of 3 (u_rec_fifo3.u_rd_ptr_sync.stage_q[1][2]) must feed
           one flip-flop of its own clock and nothing else, and feeds scan_out[0], u_rec_fifo3.u_rd_ptr_sync.stage_q[2][2]

Both are listed in ``signoff/pending``. The stitching's end of chain 0 and the root net's antenna
repair need a new C0 layout, which was not made.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A0, layout 16
     - B0 on layout 16
     - C0 layout 3
   * - Sign-off verdict
     - all passed but mutants (24 of 30)
     - all passed but mutants (24 of 30)
     - FAIL
   * - Worst setup, worst hold
     - +0.121 ns, +0.118 ns
     - +0.121 ns, +0.118 ns
     - +0.062 ns, +0.114 ns
   * - Power on the workload
     - 153.58 mW
     - 153.58 mW
     - 88.67 mW
   * - Static drop
     - 0.23% (2.74 mV)
     - 0.23% (2.74 mV)
     - 0.16% (1.86 mV)
   * - Clock slew at typical
     - 100.4 ps
     - 100.4 ps
     - 114.7 ps

Not run: the release bars (``--release``) and a run from a fresh clone; placer seeds other than the
committed one on layout 16 and C0 layout 3.

The whole runs of A0 and B0 with the tests of 72ec549, and C0's layouts after layout 3, are recorded in
``runs/c0-layout-5.rst``.
