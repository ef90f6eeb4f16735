Monohull-SVC design review
==========================

Faults found in the plan of Monohull-SVC, each shown by a failing case, with the fix we adopted and the
test or run that covers it. R1 to R12 were found before design work, R13 to R18 later, and R19 to R22 in a review of the floorplan
at the outline goal (layout 15), whose channel widths and block place changed.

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
     - Carried resets are synchronized on both edges in the receiving domain. FIFO pointers cross
       through three stages, one more than the carried reset, so a side is in reset before a cleared
       pointer arrives.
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
