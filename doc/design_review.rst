Monohull-SVC design review
==========================

Faults found in the plan of Monohull-SVC, each shown by a failing case, with the fix we adopted and the
test or run that covers it. R1 to R12 were found before design work, R13 to R18 later, R19 to R22 in a review of the floorplan
at the outline goal (layout 15), whose channel widths and block place changed, R23 to R29 in a review of the C0
clock-gating plan, and R30 to R35 after layout 15, in the resets and the mean update, and in a review of their fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - An entry of {``pulse_id[11:8]``, features} has no empty value. After a train gap or the sweep, a
       shot whose tag equals the written-back one takes an absent source as present and scores stale
       features, so it is not vetoed.
     - The entry is {present, ``pulse_id[10:8]``, features}. The close and the sweep write zeros, and
       the bit mask is tied high.
     - ``case=absent``, ``case=jump``
   * - R2
     - serious
     - A record that passes the late test a few cycles before its close reaches the bank after the
       close read. The shot vetoes for a missing source and the record is counted neither as late nor
       as used, so B0 change 2 misses it.
     - The late test is made after arbitration at a fixed distance before the bank write, and the
       closing notice leads the read by at least that distance. ``record_late`` is the one late event.
     - ``test=late_race``
   * - R3
     - serious
     - L, threshold, shift and selects take about ten writes. Applied one by one, several shots are
       scored with a mix of old and new values, and each waiting write holds input 0 so its records
       go late.
     - Shadow registers, one commit per group at the idle point, and a freeze bit for consistent reads
       of mean and covariance.
     - ``case=reload``
   * - R4
     - serious
     - With ``rbk_tready`` low the readback queue fills, the next read blocks input 0 and every record
       on link 0 goes late. A host that waits for ``rec0_tready`` before draining readback deadlocks.
     - The configuration port never holds back input 0. A read without room for its answer is dropped
       and counted in ``READ_DROPS``.
     - ``test=readback_stall``
   * - R5
     - serious
     - ``rst_n`` alone during a readback answer withdraws ``rbk_tvalid`` and loses ``tlast``.
       ``rx_rst_n`` alone leaves the configuration port with a write header whose data beat was
       flushed, so the next record header is taken as data.
     - Every packet crosses as one whole FIFO entry, header and second beat together, so no packet can
       be split or spliced. This replaces the plan's first-beat flag and gives the same guarantee.
       Answers cross whole, and ``rbk_tvalid`` falls only with ``rx_rst_n``.
     - ``test=reset_core``, ``test=reset_rx``, ``test=reset_min``
   * - R6
     - serious
     - With a free-running 32-cycle slot grid, shots at 4.5 MHz fall due every 35.56 cycles and wait 0
       to 31 cycles for a slot, so the veto latency is not constant. A test at exactly 32-cycle spacing
       hides it.
     - A close starts in the cycle its shot falls due unless the previous close is under 32 cycles old.
       The backlog after a jump closes 32 cycles apart, as the interface specification, section Shots,
       states.
     - ``case=workload`` at 4.5 MHz and at 32-cycle spacing with one latency, ``case=jump``
   * - R7
     - moderate
     - A wrapping accumulator has no carry-out net in A0. A held carry built from spares takes about
       four cells a group, 32 at eight groups, over the limit of 30, and loads the one unpipelined
       adder.
     - A0 registers the carry-out in ``overflow_held_q``, holds it for the shot and reports it in
       ``STATUS.OVERFLOW``. Change 1 is one gate per group.
     - ECO dry-run count, ``case=saturation`` on the B0 patch
   * - R8
     - moderate
     - Narrowing to 16 bits wraps. d = 32,000 with L = 8,192 and shift 12 gives 64,000, which wraps to
       -1,536, so a large outlier passes in A0 and B0.
     - Every narrowed value saturates at the 16-bit limits.
     - Model tests, ``case=saturation``
   * - R9
     - serious
     - A wire from a channel cannot reach the Metal5 over a strip inside a column. With 55 um channels
       and a 40 um gap one channel cut carries about 245 wires on about 182 usable tracks (135%).
     - Channels sized by their traffic (74.0, 81.56, 81.56 and 74.0 um on rows), an 80 um gap, the
       tag compare in the channel and each cut budgeted on its own. The first 200 um of each channel
       and the mouths hold no cells but the mouths' tie cells. The east pair's read bits get repeaters
       in the gap at their strip's level, so that they cross over the west strips. The floorplan is
       accepted only without global-route overflow, which layouts 14 and 15 meet.
     - Global route overflow by layer, with the congestion map, in the floorplan check
   * - R10
     - serious
     - 25,000 scan flops and 1.49 mm2 of SRAM do not fit 3.4 mm2. A 3.1 x 2.4 mm box is 68 to 71% full,
       and the 1,210 um macro block does not fit under the notch of a 2.4 mm box.
     - Size from about 3.9 mm2. Half the box height must hold the macro block, the 40 um clearance
       and the core margin, checked on its own. The block may reach west past the notch's corner, and
       utilization is checked at the frozen instance area (62.00% on layout 15).
     - First synthesis area report, floorplan check
   * - R11
     - moderate
     - A 0.5 ns SRAM clock lead leaves ``A_DIN`` hold at -0.27 to -0.32 ns at slow and -0.09 to -0.11 ns
       at fast, which takes about 1,150 delay cells in the channels.
     - A lead of 1.25 ns at slow, derived from the hold tables at both corners in the specification,
       section Derived sizes and margins.
     - Hold after clock tree synthesis at both corners, SRAM pins listed
   * - R12
     - moderate
     - A spare flop hung on an existing leaf breaks the fanout limit of 8, and one behind the L gate,
       which opens only on host writes, can never capture change 1's bit.
     - Spare flops are placed before clock tree synthesis on ungated clocks, and the spare-cell map
       records each leaf.
     - Spare-cell script after clock tree synthesis, electrical check
   * - R13
     - serious
     - The plan squares L d, which is not the Mahalanobis distance for P = L L\ :sup:`T`. With
       P = [[1, 1], [1, 2]] and L = [[1, 0], [1, 1]], d = (0, 1) must score 2 but L d gives 1, and
       d = (1, 0) must score 1 but gives 2.
     - We compute L\ :sup:`T` d. P = L L\ :sup:`T` and the element order are stated in the interface
       specification, section Scoring.
     - Model tests with a direct d\ :sup:`T` P d check, ``case=workload`` and ``case=config`` with a
       non-diagonal L
   * - R14
     - serious
     - After a jump in pulse ID the window is measured from overdue old shots, so on-time records for
       the new shots are dropped as out of window and those shots veto.
     - Such records are held in their input FIFO until the old shots have closed, then tested again.
     - ``case=jump``
   * - R15
     - serious
     - A shot with a missing source still updates the running mean and covariance, with d near -16,000
       from a cleared entry, and spoils later scores.
     - A group makes no update for a shot in which either of its sources is missing.
     - ``case=config`` with the statistics read back, model tests
   * - R16
     - serious
     - A record for a pulse ID that is never announced (an early record, then a jump) leaves a present
       entry. A later shot with the same address and tag, 1 in 8 after an arbitrary jump, scores it as
       its own.
     - Only records for announced, open shots are written, after a full 48-bit test against the shot
       queue. A record ahead of the last announced ID is held until it is announced or passed over, and
       one passed over is dropped as late. Every written entry is read and cleared by its own close.
     - ``case=jump``
   * - R17
     - serious
     - A reset carried asynchronously into the other domain changes live FIFO pointers between that
       domain's clock edges, which gives metastable and mixed words, and ``recN_tready`` falls near an
       ``rx_clk`` edge.
     - The read sides, whose own domain goes on through the other reset, get it through a synchronizer
       on both edges. FIFO pointers cross through three stages, one more than that carried reset, so a
       read side is in reset before a cleared pointer arrives. The write sides stop at once (R30, R31).
     - ``test=reset_core``, ``test=reset_rx``, ``test=reset_min``
   * - R18
     - serious
     - The shadow registers sit inside the group's clock gate, so writes to a disabled group are lost
       and the group later scores with the old set.
     - Shadow, active set, control and commit registers and the mean, covariance and L gates are
       outside the group's datapath gate.
     - ``case=config``
   * - R19
     - moderate
     - Channel 3 was narrowed on an undercount. Its busiest cross-section on layout 14 carried 251
       wires on Metal3 and Metal5, not 238. At 74.0 um that is 71% of its 352 tracks, and layout 15
       puts 265 wires (75%) there, above the 70% that the routing-tracks budget counts as usable.
     - Counted again along each whole channel (``scripts/route_usage.py --channels``). Channel 3 at
       81.56 um as well makes the box 1.210:1, and the narrower western half then overflowed in the
       veto groups' logic on every seed (4 to 19 tracks). Channel 3 stays at 74.0 um.
     - layout 15 detailed route (no marker), global route before the tree on seeds 1 to 5
   * - R20
     - minor
     - The routing-tracks table had no row for a 74.0 um channel, and its text gave every channel as
       80 um.
     - Row added (219 wires planned on 246 usable tracks, 89%) and the text corrected.
     - specification, Routing tracks
   * - R21
     - minor
     - The floorplan check held only the block's middle east of the notch's corner, so a block from
       x 800 um, 819 um into the western half, would pass.
     - The block may reach at most 80 um west of the corner. The check fails on a die whose corner
       moved 100 um east (140.32 um).
     - ``make floorplan-check``
   * - R22
     - minor
     - The router's last overflow line of the committed seed reads 2 tracks on 2 gcell edges, while
       its final congestion report and the map show none, so the acceptance figure depends on which
       one is read.
     - Acceptance reads the final congestion report and the map, which the floorplan check reads, on
       the committed seed, with seeds 2 to 5 reported.
     - ``make floorplan-check``, ``make grt SEED=N``
   * - R23
     - moderate
     - The clock report takes each bank's SRAM lead from the mean arrival of all 153 of the bank's
       registers. In C0, 77 of them (the command copies, ``tag_q`` and ``capture_q``) sit on gated
       branches, which the tree builder balances against the free tree only coarsely. If the gated
       branches of a bank arrive 0.12 ns after its pin registers at fast, a lead of 0.475 ns to the pin
       registers, under the bound of 0.479 ns, reads as 0.536 ns (the least of layout 15) and passes.
     - The lower bound is checked on the lead to the pin registers alone and the upper bound (DOUT hold)
       on the lead to the capture registers alone, bank by bank at both corners. The report also prints
       the offset between each bank's gated and free branches.
     - ``make c0-checks`` clock report on C0 layout 2: at fast at least 0.495 ns to the pin registers
       and at most 0.720 ns to the capture registers, offsets between the branches of -0.194 to +0.196 ns
       at slow
   * - R24
     - moderate
     - Each ``u_command_gate`` holds exactly 10 flops, and the tree builder can leave a clock net of ten
       registers or fewer without a tree. The ``sg13g2_slgcp_1`` then drives 10 clock pins directly in
       all 16 banks, over the fanout limit of 8 that binds clocks too, and the sign-off clock check finds
       16 nets without a built tree.
     - ``tag_q`` joins ``u_command_gate`` (13 flops). It changes only at the end of close cycle 1, the
       cycle in which the shot controller's ``command_enable_q`` has just fallen, so ``command_changed``
       is high. The capture gate keeps ``capture_q`` alone with ``read_pending_q || !sweep_done``. Groups
       of ten flops or fewer stay on the free tree, and the tree step buffers any gated net left without
       a leaf buffer.
     - C0 RTL patch (``tag_q`` in the command gate, 13 flops); sign-off clocks and electrical
       checks on C0 layout 2
   * - R25
     - moderate
     - An induction over matched registers fails on states that reset never reaches. With
       ``queue_valid_q[5]`` at 0, ``tim_changed_q`` at 0, ``queue_q[5]`` at 1 and ``tim_pulse_id_q`` at 2,
       B0 loads 2 into ``queue_q[5]`` while C0 keeps 1. Every gate whose reason is not its own load
       condition fails in the same way. The DOUT fact cannot be proved on a unit either, because the SRAM
       is a macro compared at its pins.
     - C0 is not proved against B0. C0's netlist is proved equal to C0's RTL, and C0's function against
       B0 rests on B0's bench passing on C0 in both simulators and on a lockstep simulation, which runs the
       C0 bench with B0's RTL beside the design and compares every output, every register of the same
       name and every SRAM word after each clock edge. The lemmas stand in the specification as the
       facts that the gates' reasons rest on.
     - ``make c0-lockstep``: 12 of 12 runs, 5,384 signals, no difference; it fails on a capture
       gate without its sweep term in two runs that the bench alone passes. No proof
   * - R26
     - moderate
     - Without the ``|lane_write_q`` term of ``u_lane_gate`` the lane keeps its last record while the
       test stage is empty. A record of shot P accepted in close cycle -2, with the stage empty in close
       cycles -1 and 0, is still on the lane in close cycle 1, so the clearing write puts it back at
       P[7:0]. Shot P + 2048 has the same address and tag and, lacking its own record from that source,
       scores P's features. No bench run reaches such a shot, so a mutant that drops the term survives.
     - The planned enable is right. A copy of C0's RTL without the term fails ``case=absent`` and
       ``case=config`` of the bench and every run of the lockstep, so no test was added for it.
     - ``case=absent``, ``case=config``, ``make c0-lockstep`` on the copy without the term
   * - R27
     - minor
     - The crossing bounds take their sources from ``u_rec_fifo*/mem_q*`` and ``u_rbk_fifo/mem_q*``, and
       the crossing entries name ``u_rec_fifo*.mem_q``. If the storage words become registers of their
       own inside ``g_word[i]``, the bounds match only the pointers, and the paths from 4,704 storage
       flops are timed as synchronous between ``clk`` and ``rx_clk`` and fail.
     - The words keep the register name ``mem_q``, with the array declared in the FIFO and each word
       loaded in its own block under its gate.
     - C0 RTL patch (the array keeps the name ``mem_q``); sign-off crossings, constrained and slack checks
       on C0 layout 2
   * - R28
     - minor
     - The plan keeps the testbench as it is, but B0's bench already has the 12 runs that sign-off
       allows, so a test that C0 needs (R26) cannot be a run of its own.
     - C0 has a bench patch that adds its tests to existing runs, as B0 did with the late race and the
       minimum resets, and keeps all runs within 40 seconds together.
     - ``c0/bench.patch`` adds ``bank_reuse`` to the ``reset_core`` run and ``reject_saturation`` to
       the ``readback_stall`` run, for two mutants that survived B0's bench on C0; ``make c0-bench``, bench
       and design checks of sign-off on C0
   * - R29
     - minor
     - The power estimate shares each free-tree buffer among the clock pins below it. The 254 spare
       flops stand on a grid of at most 150 um over every row, also where hardly any other free flop
       remains (7 in the source select band, none among the storage words), so many free leaves carry one
       or two spares and still take a whole leaf buffer and its feed. At A0's 8.7 uW a buffer, some 200
       such leaves take about 2 mW that the estimate leaves out.
     - The estimate counts a leaf for every spare cluster without a free neighbour, and C0's measured
       power by unit is compared with the estimate row by row.
     - ``scripts/power_units.py`` on sign-off's power table of C0 layout 2 against A0's
       (runs/c0-layout-2.rst)
   * - R30
     - serious
     - After ``rst_n`` alone the readback FIFO's read side shows its entries for two to three ``rx_clk``
       edges, until the carried core reset arrives. With ``rbk_tready`` high, ten reads of THRESHOLD
       queued and ``rst_n`` falling 7 ns after ``rbk_tvalid`` rises, ``rbk`` sends the first answer and
       then a second one, group 1's threshold as it stood before the reset cleared it.
     - ``readback_egress`` loads ``tvalid_q`` from the core reset that asserts at once on ``rx_clk``
       (``u_rec_mem_rst_sync``), so answers taken from the FIFO after the fall are read out and dropped.
       The answer under way finishes.
     - ``test=reset_core`` (ten queued reads, rst_n at 14 delays after the first answer rises)
   * - R31
     - serious
     - ``recN_tready`` stays high for two to three ``rx_clk`` edges after ``rst_n`` falls, and the beats
       taken then go into storage that the core reset already holds cleared, against the requirement that
       no port accepts a transfer in reset. After ``rx_rst_n`` falls, the readback FIFO's write side
       likewise takes answers for two ``clk`` edges, which are neither sent nor counted in READ_DROPS.
     - Every FIFO write side, and the input framing, is reset at once by either pin (``u_rec_write_rst_sync``
       and ``u_rbk_write_rst_sync``). ``recN_tready`` is the inverse of the full flag, which that reset
       sets, and an answer made in the reset finds the FIFO full and is counted. A one-bit packet tracker,
       cleared only by ``rx_rst_n``, keeps the rest of a half-taken packet discarded after a core reset.
     - ``test=reset_core`` (rst_n at 16 phases of ``rx_clk`` with all four inputs in mid-packet), ``test=reset_rx`` (one read with ``rx_rst_n`` at 30 delays after it, whose outcomes must come in order and must not be lost after the answer for longer than an answer takes to leave), ``test=reset_min``
   * - R32
     - moderate
     - A MEAN_i write that lands after the deviations are formed (phase 1) and before the update reads
       MEAN_i gives a mean from no order. The update forms 256 x - m as 256 d minus the fraction of the
       new mean, so the integer part of the written value is never subtracted. With MEAN_0 at 0x2908bf,
       x = 19422, u = 1 and a write of 0x736638 in that window, MEAN_0 ends at 0x04d11c.
     - Each veto group keeps its features beside the deviations, and the update forms 256 x - m from
       the mean as it stands when it is read. The case above now ends at 0x5fa21c, the update from the
       written value.
     - ``test=readback_stall`` (MEAN_0 written with the close stepped one cycle a trial, whose outcomes must be the update from the written value, then from the old mean, then the written value)
   * - R33
     - moderate
     - A write-side reset alone reaches the pointer flops before ``wr_full_q``. With write pointer 10
       and read pointer 8, the word select then decodes pointer 0 as not full, opens word 0, which the
       read side has still to take, and word 0 takes the current input.
     - Words are written through a one-hot register of the open word (``wr_open_q``), which a reset can
       only clear. In C0 it drives each word's clock gate.
     - ``make fifo-reset``, on A0's FIFO and on C0's (``FIFO_SOURCE``)
   * - R34
     - minor
     - With the write side's reset released through two stages, an input takes a beat after ``rst_n``
       rises while its FIFO's read side, which leaves reset through ``u_rst_sync`` and ``u_rx_rst_carry``
       after up to five ``clk`` edges, is still in reset. In a sweep of both clock phases a beat was taken
       0.13 ns before the read side's release.
     - ``u_rec_write_rst_sync`` has four stages. ``recN_tready`` then rises five or six ``rx_clk`` edges
       after the pins, which covers the read side while ``clk`` runs at least as fast as ``rx_clk``.
     - A sweep of both clock phases in a simulation of the reset wiring made for the review, which is not
       kept. The bench checks ``recN_tready`` at the first seven ``rx_clk`` edges after both pins rise
       (low at the first five, high on every input at the seventh), over 39 releases in ``reset_core`` and
       49 in ``reset_min``; with two stages or six it fails
   * - R35
     - minor
     - A source that offers a beat at the ``rx_clk`` edge at which ``rst_n`` falls sees ``recN_tready``
       fall at that edge, and it and the block can disagree on whether the beat was taken. The framing
       then discards the source's next packet, or takes a repeated beat as a header.
     - None in the RTL, since ``recN_tready`` must be low at every edge in reset. The interface
       specification, section Resets, states both outcomes.
     - Interface specification, section Resets
