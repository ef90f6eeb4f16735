C0 layouts 4 and 5, and the whole sign-off of A0 and B0 with the final bench
============================================================================

C0 layout 3 failed two checks of its whole sign-off (``runs/layout-16.rst``): the clock net ``clk``
broke the antenna rule on Metal5 at the tree's root buffer (ratio 264.94 against 200), and scan chain 0
ended on the middle stage of a read-pointer synchronizer, whose output then also fed ``scan_out[0]``.
The whole sign-off runs of A0 and B0 on layout 16 predated the two bench tests of commit 72ec549 that
bring their mutant checks over the bar. This record covers the flow changes for C0, C0 layouts 4 and 5,
one more bench check and the three whole sign-off runs.

Flow changes
------------

* Stitching (815d126): a chain no longer ends on a synchronizer stage that feeds a later stage. A
  stage is a flop whose data input comes straight from a flop of the other clock or from a tie cell
  (the first stage of a data or a reset synchronizer), or straight from an earlier stage. Last stages
  and spare flops may still end a chain. The old rule kept only first stages off a chain's end.
* Clock roots (815d126): the tree builder had put ``clk``'s root buffer at the middle of its sinks,
  879 um from the port on C0, and the port's wire, which no cell drives, carried the antenna. A root
  that is its port's only load and stands farther than 200 um from it is now moved beside the port.
  A0's roots stand 160 um (``clk``) and 175 um (``rx_clk``) from their ports and stay where they are.
  C0's ``rx_clk`` port drives two pins, and its root is not moved.
* Routed ECO (43dd702): with the root moved, the last electrical repair of C0's routed ECO put a
  buffer on two SRAM data outputs for the pin's 0.06 pF limit, and two capture registers ended at
  -0.083 ns in the flow's slow-corner timing. Each of those paths ran a 700 um wire from the SRAM's
  output buffer into a clump of seven ``buf_1`` in a row beside the register, about 0.1 ns each, which
  the setup repair does not take out on routed wires: two rounds of it left -0.013 ns. While setup
  misses after the last electrical repair, at most two rounds now remove such clumped buffers on the
  failing paths (driven alone by another buffer within 10 um, driving one pin within 20 um) and run
  the touch-up and the electrical repair again. On C0 one round removed 13 buffers, and the flow's
  worst setup slack came to zero or better.

All three changes leave A0 layout 16 as it was: run again at eight threads, its stitched and tree
databases were the same bytes as before, its routed ECO skips the new rounds (worst setup slack zero
or better after the last electrical repair), and its final DEF is unchanged.

Bench
-----

The interface specification states that ``recN_tready`` rises five or six ``rx_clk`` edges after both
reset pins are high again. The bench checked it only at the first two edges after ``rst_n`` rose. From
commit 1e69bf1 it checks every input low at the first five edges and high on every input at the
seventh, counted from the later pin's rise: 39 releases in ``reset_core`` and 49 in ``reset_min``. Both
runs fail with the write-side reset synchronizer at two stages (high at edge 4) or at six (low at edge
7). The whole bench passes in Verilator and in the four-state simulator.

A0 and B0 on layout 16
----------------------

The A0 part of ``make signoff THREADS=8`` (own checks, then ``signoff run signoff/monohull.toml
--record``) at commit 72a4a93, in the project's own folder with the lock copy beside it, ended in
SIGNOFF PASS monohull with 29 checks passed (the sign-off command's last check ended after
1,703 s). The mutant check caught 26 of 30 (86.7%, bar
85%) and 19 of 20 in control logic; the survivors are the four known from release 1.0.1 and the feature
gate's enable in control logic. The figures equal those of the run at f73384a: worst setup +0.121 ns,
worst hold +0.118 ns, 153.58 mW on the workload, since the layout is the same.

``make signoff-b0 THREADS=8`` right after, at commit 43dd702, made the ECO again on layout 16's
database with the same four spare gates (``spare_9_8_a21o``, ``spare_5_14_a21o`` and
``spare_6_4_a21o`` for change 1, ``spare_4_7_a21o`` for change 2) and an empty base-layer XOR, and ended in
SIGNOFF PASS monohull_b0 with 30 checks passed: mutants 26 of 30 and 19 of 20, worst setup +0.121 ns,
worst hold +0.118 ns, 153.58 mW. The proof's inputs (the patched RTL and the ECO's netlist) were the same
as at f73384a, so make kept that proof rather than run it again; sign-off's own equiv and rtl checks ran
in full.

C0 layouts 4 and 5
------------------

C0 layout 4 is the flow of 43dd702 at eight threads. Chain 0 now ends on the last stage of a read-pointer
synchronizer (``u_rec_fifo3.u_rd_ptr_sync.stage_q[2][3]``), and ``clk``'s root buffer stands beside its
port. A sign-off run of the antenna and crossing checks alone at 43dd702 (``--only antenna,crossings``, own
output folder) passed both, failing only on the two stale rows in ``signoff/pending``, which commit d6e88de
removes. Its whole sign-off run (``make signoff-c0`` at d6e88de, stopped once the slack check had
failed) missed setup by 0.0035 ns at slow on one endpoint of group 0's read data path:

::

   u_group[0].u_veto_group/_09157_/Y (sg13g2_nand4_1)      slew 1.0196   6.3071
   u_group[0].u_veto_group/_10720_/X (sg13g2_or4_1)                      6.8376
   u_group[0].u_veto_group/remap38849/Y (sg13g2_nor2_1)                  7.1377
   u_group[0].u_veto_group/_10740_/Y (sg13g2_nand2_2)      199.5 fF      8.0471
   u_group[0].u_veto_group/read_data_q[29]$_DFF_PP0_/D     slew 0.9847   8.1249
   library setup time                                                   -0.5600
   slack (VIOLATED)                                                     -0.0035

The flow's timer read the same endpoint at +0.243 ns, just under the touch-up's aim of 0.25 ns. Slow
edges into long wires stretch at sign-off's maximum RC, as on C0 layout 1, where the gap was 0.19 ns.
C0's aim is now 0.35 ns (c305786). C0 layout 5 is the same flow with that aim: the routed ECO removed
the same 13 clumped buffers, and the flow's worst setup and hold slacks are 0.00 and +0.06 ns. Its own
checks pass, the floorplan check with one listed item (the global route before the tree ends 2 tracks
over on Metal3 in two gcells of the macro block's channels, near (1796, 1127) and (1796, 1148) um, in
``c0/pending``), and the footprint check passes 8 of 8. C0's lockstep against B0 (``make c0-lockstep``,
with the bench of 1e69bf1) found no difference in 12 of 12 runs, 5,419 signals.

``make signoff-c0 THREADS=8`` at commit c305786 ended in SIGNOFF PASS monohull_c0 with 30 checks
passed (its last check ended after 1,768 s): 88.81 mW on the workload against the goal of 110 mW, worst setup +0.303 ns,
worst hold +0.110 ns, static drop 0.16% (1.87 mV on VSS), clock slew 115.5 ps at typical, mutants
27 of 30 (90%) and 20 of 20 in control logic.

.. image:: pictures/c0-layout-5-routed.png
   :width: 480
   :alt: C0 layout 5, routed

Hand-off views of all three revisions were written again (``make handoff-views`` for A0, B0 and C0,
then ``make c0-footprint``); the LEF pin check passes 7 of 7 on each.

Local CI: ``.ci/run`` in a fresh clone of c305786 with no ``build/`` and an empty ``HOME`` passed 30
of 30 steps (about 43 minutes, beside other runs). Its A0 and C0 final DEFs are byte for byte those of
layout 16 and C0 layout 5 in the project folder.

Not run: the release bars (``--release``) and a run from a fresh clone; placer seeds other than the
committed one.
