Monohull-SVC specification
==========================

Monohull-SVC is the shot-tagging and veto correlator of the XFEL timing and event ASIC on IHP SG13G2.
It takes per-shot diagnostic records from four receiver links, files them by pulse ID in sixteen
reorder banks, scores every shot in each veto group against that group's running statistics, and
sends one veto word per shot to the detector front ends at a fixed latency. It is one flat block,
``monohull``, with sixteen 256x64 SRAMs. The core clock ``clk`` runs at 160 MHz at the slow corner
and the block accepts one shot every 32 cycles (5.0 MHz). The number of veto groups ``NUM_GROUPS``
sets the size, from 3 to 8. We build 3, which at about 118,000 cells comes nearest to the 115,000 cells
that the plan asked for.

This document describes how we build the block. What is seen at the ports and registers is given in
the interface specification, and we refer to it by section rather than repeat it.

Overview and data flow
----------------------

Records arrive on four AXI4-Stream inputs on the receiver clock ``rx_clk``. Each input has a
``record_ingress`` unit that checks the framing and writes every packet as one entry of its
asynchronous FIFO. An entry holds the packet's kind, its header beat and its second beat, so a packet
always crosses to ``clk`` whole. Input 0 also carries configuration packets. On the ``clk`` side the
write crossbar hands them to ``config_port``, which drives a register bus to every unit and puts read
answers into the readback FIFO. ``readback_egress`` sends them out on ``rx_clk``.

The write crossbar takes one record per cycle from the four FIFOs, round robin, and the shot
controller tests its pulse ID against the queue of open shots, with the outcomes listed in the
interface specification, section Records. An accepted record goes on the write lane to the bank
controller of its source, which writes it into its SRAM at address ``pulse_id[7:0]``. A record that
cannot be written yet stays at the head of its FIFO and stalls only its own input.

The shot controller queues the pulse IDs announced on the timing input and closes the oldest open
shot when it falls due, with closes at least 32 cycles apart. A close reads the same address in all
sixteen banks and clears it. The source select gives each veto group its two chosen sources. Each
group forms the deviation from its running mean, scores it with the host-loaded Cholesky factor,
compares the score with its threshold and then updates its mean and covariance. ``veto_output``
collects the verdicts of all groups with the pulse ID into the veto word at a fixed cycle.

As an example, take shot 0x12345 with ``DEADLINE`` 8. It falls due when pulse 0x1234D is announced.
Its close reads address 0x45 of every bank, and an entry there counts as present when its present bit
is set and its tag equals bits [10:8] of the pulse ID, which is 3.

Units
-----

The measured column comes from synthesis at three groups (``make synth cells`` at commit b3957ee).

.. list-table::
   :header-rows: 1
   :widths: 16 6 44 14 20

   * - Unit
     - Count
     - Function
     - Cells, planned
     - Cells, measured
   * - ``record_ingress``
     - 4
     - AXI4-Stream slave, framing check, one FIFO entry per packet, rejected packets counted
     - 500 each
     - About 190 each, 759 in all
   * - ``async_fifo``
     - 5
     - Eight entries with Gray pointers. Four of 130 bits from ``rx_clk`` to ``clk``, one of 128 bits
       from ``clk`` to ``rx_clk`` for readback
     - 2,000 each
     - 3,436 each for records, 3,213 for readback
   * - ``config_port``
     - 1
     - Decodes configuration packets, drives the register bus, queues read answers
     - 2,000
     - 637
   * - ``write_crossbar``
     - 1
     - Round-robin choice of one record per cycle among the four inputs, query to the shot
       controller, outcome and FIFO pop, one write lane to all sixteen banks
     - 3,000
     - 2,333
   * - ``bank_controller``
     - 16
     - Command registers, record write, close read and clearing write, capture registers and tag
       compare at the SRAM pins
     - 600 each
     - About 205 each, 3,285 in all
   * - ``shot_controller``
     - 1
     - Timing input, queue of 32 open shots, deadline, close spacing, bank commands and sweep, test of
       the crossbar's records, idle point
     - 1,500
     - 11,393
   * - ``source_select``
     - 1
     - Registers the 976-bit read bus and gives each group two sources of 61 bits
     - 6,000
     - 7,079
   * - ``veto_group``
     - 3
     - Mean, covariance, active and shadow configuration, four pipelined 16x16 multipliers, score
       accumulator, threshold compare
     - 15,000 each
     - About 23,760 each, 71,293 in all
   * - ``veto_output``
     - 1
     - Veto word at a fixed cycle
     - 500
     - 225
   * - ``status_registers``
     - 1
     - ``ID``, ``DEADLINE``, ``STATUS`` and the counters
     - 1,000
     - 861
   * - ``readback_egress``
     - 1
     - AXI4-Stream master of the read answers
     -
     - 1,332
   * - wrappers
     -
     - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``, ``bank_sram``
     -
     - 12 in the six synchronizers at the top, the others in their units

The plan came to about 126,000 cells at six groups and about 81,000 at three. Synthesis at three
groups gives 117,672 cells, which include the 16 SRAMs and 1,490 cells of glue logic at the top level.
They hold 23,855 registers, against about 28,500 planned, and 165 clock gates. The standard cells
take 2,067,605 um2 and the SRAMs 1,490,889 um2. These are the figures of RTL freeze, as is the table
above. The mended resets and mean update (commit f73384a, ``make synth cells``) give 117,667 cells
with 24,265 registers and 168 clock gates in 2,084,569 um2: the veto groups hold 71,718 cells with
their kept features, and the four record FIFOs 13,621.

Two units grew far beyond their plan. A veto group is about 60% larger than planned. The shot
controller is about seven times larger, because it holds 32 pulse IDs of 48 bits, shifts them on
every close and compares each queried pulse ID with every entry. The five FIFOs hold 4,914 registers,
a little under the 5,184 flops of their planned storage (four times 8 x 130 and 8 x 128).

The plan asked for about 115,000 cells. We synthesized every group count from 3 to 6 and 8, and three
groups come nearest, while four already give 143,452 cells. We therefore set ``NUM_GROUPS`` to 3, and
the planned size of the block becomes about 118,000 cells with three groups, in place of about
115,000 with six. The run record Number of veto groups gives the figures for every count.

Pipeline of a shot
------------------

We number a shot's cycles from the ``tim_valid`` cycle that makes it due (port cycle 0). The close
strobe is close cycle 0 and falls in port cycle 3 when the shot does not wait. The group's phase
counter starts at 0 with ``src_valid``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Port cycle
     - Close cycle
     - Step
   * - 0
     - -3
     - ``tim_valid`` at the port announces the pulse ID that makes shot P due. It is compared with the
       head's deadline and registered together with the result
   * - 1
     - -2
     - Announcement and due test (last announced at least P + ``DEADLINE``). The close is decided
       unless the previous close strobe is less than 30 cycles old, and from this cycle on the record
       test finds P closed
   * - 2
     - -1
     - Decision and bank read command registered in the shot controller
   * - 3
     - 0
     - Close strobe (``shot_closed``). The read command and the address P[7:0] are in the command
       registers of every bank controller
   * - 4
     - 1
     - Read command at the SRAM pins, from the pin registers. P has left the shot queue
   * - 5
     - 2
     - SRAM read, 5.2 ns clock to data at the slow corner, on the early SRAM clock. The clearing
       write is at the pins
   * - 6
     - 3
     - Entry in the capture registers at the DOUT pins, with no logic in between. Tag compare with
       P[10:8] and present flag, in the channel
   * - 7
     - 4
     - The 976-bit read bus registered at the macro block's west face
   * - 8
     - 5
     - Two sources registered at each group, ``src_valid`` high (phase 0)
   * - 9
     - 6
     - Features in the deviation register, d = x - floor(m / 256) formed (phase 1). The features are
       also kept, for the mean update
   * - 10 to 29
     - 7 to 26
     - Phases 2 to 21. Operand selection, the 36 products L(i,j) d\ :sub:`i`, y = L\ :sup:`T` d
       shifted and saturated, the eight squares into the accumulator in phases 14 to 21, and the
       covariance products
   * - 30
     - 27
     - Score final, verdict formed (phase 22)
   * - 31
     - 28
     - Verdict registered (``verdict_veto_q``), close cycle 5 + ``GROUP_LATENCY`` (23)
   * - 32
     - 29
     - Veto word registered at the output, ``veto_valid`` high

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Measured
   * - ``VETO_LATENCY``, port cycle of ``veto_valid``
     - 30, at most 32
     - 32
   * - Shot interval at full rate
     - 32
     - 32

The measured figures come from the workload run of the testbench (``make bench`` at commit b3957ee),
which prints ``FIGURE veto_latency_cycles 32`` and ``FIGURE shot_interval_cycles 32`` in Verilator
and in the four-state simulator. ``VETO_LATENCY`` is the same for every group count, because the
groups run in parallel and the veto word waits for the fixed cycle.

The latency is two cycles longer than planned. The close decision is registered before the strobe,
and each bank registers its command a cycle ahead of the SRAM pins, both for timing. That leaves the
latency at its limit of 32 with no cycle to spare, so any stage added between the port and the veto
word must be paid for elsewhere in the pipeline.

A close is decided in the cycle in which its shot falls due, unless its strobe would then come less
than 32 cycles after the previous one. At one announcement every 32 cycles or slower no close waits,
so the veto word follows the deadline by a constant count. After a jump in pulse ID the shots that
fall due together close 32 cycles apart, as the interface specification, section Shots, states. The
first cycle in which the last close strobe is at least 32 cycles old is the group's idle point, where
commits, enables and freezes take effect.

After the squares the same four multipliers compute the 36 products d\ :sub:`i` d\ :sub:`j` of the
covariance update. The mean update is a shift and an add. So each group issues 80 products (36 + 8 + 36)
in 20 of every 32 cycles. Every multiplier has at least two internal stages, and the operand selection
from the 36 stored entries is a registered stage of its own. The score accumulator adds one product per
cycle to itself, so its 32-bit adder is the one feedback path that cannot be pipelined. Every narrowed
value saturates at the 16-bit limits, so that a large deviation cannot wrap to a small score.

Records and the close
^^^^^^^^^^^^^^^^^^^^^

A record and the close of its shot can meet, and fixed distances keep them apart. The write crossbar
grants one FIFO head per cycle and sends its pulse ID to the shot controller. The shot controller
registers it and tests it in the next cycle (cycle t below) against the shot queue as it stands after
that cycle's close decision.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Record step
   * - t - 1
     - Round-robin grant, pulse ID to the shot controller
   * - t
     - Test against the shot queue (open, in the window, late, beyond the window)
   * - t + 1
     - Outcome in the crossbar's test stage, FIFO pop. A late record sets ``record_late_q`` for the
       next cycle
   * - t + 2
     - Write lane register, entry on its way to the macro block
   * - t + 3
     - Write at the SRAM pins

A record therefore reaches the SRAM pins 3 cycles after its test. The closing notice is the close
decision itself, in close cycle -2. From that cycle on the test finds the shot closed, and the read
command reaches the SRAM pins in close cycle 1, 3 cycles after the notice. The notice thus leads the
read by exactly the test-to-write distance. The last record that passes is tested in close cycle -3
and is at the pins in close cycle 0, one cycle ahead of the read, and a record tested in close cycle
-2 or later is dropped as late. ``record_late_q`` of the write crossbar is the one late event. It is
high for one cycle per late record, and it feeds both ``LATE_RECORDS`` and B0 change 2.

The test also accepts a record only when no bank command will be at the pins in its write cycle. A
writable record that would meet the close read, the clearing write or the sweep is tried again from
the grant.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 18 44

   * - Clock
     - Functional
     - Shift
     - Uncertainty, setup and hold
     - Clocks
   * - ``clk``
     - 160 MHz
     - 25 MHz
     - 0.1875 ns, 0.05 ns
     - The 16 SRAMs, every unit from the record FIFOs' read sides to the readback FIFO's write side,
       and that FIFO's storage
   * - ``rx_clk``
     - 125 MHz
     - 25 MHz
     - 0.24 ns, 0.05 ns
     - ``record_ingress``, the record FIFOs' storage and write sides, the readback FIFO's read side,
       ``readback_egress``

The two clocks are asynchronous. Data crosses between them only through the five FIFOs, and the only
other crossings are the carried resets.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 20 20

   * - FIFO
     - Width
     - Depth
     - Write clock
     - Read clock
   * - ``u_rec_fifo0`` to ``u_rec_fifo3``
     - 130
     - 8
     - ``rx_clk``
     - ``clk``
   * - ``u_rbk_fifo``
     - 128
     - 8
     - ``clk``
     - ``rx_clk``

Each FIFO is first-word fall-through. Its storage is clocked by the write clock and read directly by
the read side once the write pointer has crossed. Both pointers cross in Gray code through synchronizers
of three stages. The paths from a Gray pointer or a storage word into the other clock are bounded to one
``clk`` period (6.25 ns) instead of being timed, and have no hold relation. With that bound the pointer
bits arrive within one write-clock period of each other, so a synchronizer sees at most one bit
changing, and a storage word has settled long before the pointer that covers it has passed the three
stages.

Each reset asserts asynchronously and is released through a two-stage reset synchronizer in its own
domain (``u_rst_sync`` for ``rst_n``, ``u_rx_rst_sync`` for ``rx_rst_n``). A FIFO side that either pin
stops must stop at once, so that no transfer is made against the other side while that side is in
reset. Where the side's own domain goes on, though, its logic must not sample a signal that the other
domain's reset changes between two of its edges. The sides are reset as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Side
     - Reset
     - Why
   * - Record FIFOs' write sides and ``record_ingress``
     - ``u_rec_write_rst_sync``, on ``rx_clk``, cleared at once by either pin and released after four
       edges
     - The full flag sits at 1 in reset and ``recN_tready`` is its inverse, so no input takes a beat
       while either side of its FIFO is in reset. The four stages cover the read side's release after
       ``rst_n``, which takes up to five ``clk`` edges. Nothing that goes on reads these registers
   * - Readback FIFO's write side
     - ``u_rbk_write_rst_sync``, on ``clk``, cleared at once by either pin
     - An answer made while ``rx_rst_n`` is low finds the FIFO full and is counted in ``READ_DROPS``
       through the counters' event register. After ``rx_rst_n`` this side can leave reset a few edges
       before the read side, and an answer queued then waits in the FIFO until the read side has taken
       the pointer
   * - Record FIFOs' read sides
     - ``core_rst_n`` and ``rx_rst_n`` carried into ``clk`` by ``u_rx_rst_carry``
     - The core goes on through ``rx_rst_n`` and reads the FIFO flags, so the carried reset asserts and
       releases on ``clk`` edges. For up to three edges the core can still take whole records that were
       written before ``rx_rst_n`` fell
   * - Readback FIFO's read side
     - ``receiver_rst_n`` and ``rst_n`` carried into ``rx_clk`` by ``u_rst_carry``
     - ``readback_egress`` goes on through ``rst_n``. It drops the answers that this side still shows in
       the first edges, because it loads ``rbk_tvalid`` from the core reset that asserts at once on
       ``rx_clk`` (``u_rec_mem_rst_sync``)

The pointers cross through one stage more than a carried reset, so a side that gets the other's reset
through two stages is already in reset when the cleared pointer arrives, and both sides leave reset
with equal pointers. A word is written only through the one-hot register ``wr_open_q``, which a reset
can only clear, so a write-side reset opens no word even where it reaches the pointer flops before the
full flag. Three single-bit registers outside a reset see it change between their edges:
``tvalid_q`` in ``readback_egress``, the packet tracker ``packet_open_q`` in each ``record_ingress``,
which keeps the rest of a half-taken packet discarded after a core reset, and the ``READ_DROPS`` bit of
the counters' event register. Each takes one bit, so no word can be mixed, and each has at least the
rest of its clock period to settle before anything reads it. A source that offers a beat at the edge
at which ``rst_n`` falls can see ``recN_tready`` change at that edge, which the requirement that no
port accepts a transfer in reset cannot avoid. ``readback_egress`` is reset only by ``rx_rst_n``, so an
answer that is being sent finishes. What each reset alone does, and
its minimum length, are given in the interface specification, section Resets.

The released reset must reach every register within one period, since recovery is timed like setup.
The core reset has 18,578 loads over the whole die and the receiver reset 3,680. The layout builds
each reset net of more than 64 loads as a balanced tree right after global placement, in clusters of
at most eight loads with a buffer at each cluster's centre, four levels for the core reset, and keeps
the repairs off it. Left to the repairs, the net was buffered along its Steiner tree, and the farthest
registers sat behind 50 buffers in series and missed recovery by 0.68 ns (layout 8). The synchronizer
that drives a tree, with its test-mode mux, then moves to the middle of the tree's top buffers. Left
beside the reset input, its root net ran 24 repeaters (3.5 ns) across the die to the far top buffer,
and recovery missed by 0.022 ns on three registers (layout 9). The reset input's own wire to the
synchronizer is bounded only by its maximum delay.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - Normal operation
   * - shift
     - 1
     - 1
     - Every flop shifts at 25 MHz on both clocks. Every clock gate is open, and every reset
       synchronizer, own or carried, passes its pin

Each veto group has 55 clock gates (``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``). One is in
front of its datapath, one in front of each of its 8 mean registers, 36 covariance entries and 9 shadow
L words, and one in front of its active set. That makes 165 at three groups, as synthesis counts them.
The datapath gate is closed while the group is disabled. The others open only in their update, write or
commit cycles. The test enable of every gate is ``scan_en``. The shadow, active set, control and commit
registers and the mean, covariance and L gates themselves are outside the datapath gate, so writes and
commits work in a disabled group.

Memories
--------

Each bank is one ``RM_IHPSG13_1P_256x64_c2_bm_bist``, a single-port SRAM of 256 words of 64 bits,
784.48 x 118.78 um (0.0932 mm2), behind the wrapper ``bank_sram``. Bank n holds source n. The bit
mask is tied high, since we write only whole words, ``A_DLY`` is tied high, and the BIST inputs are
tied low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry bits
     - Content
   * - ``[63]``
     - Present
   * - ``[62:60]``
     - ``pulse_id[10:8]`` of the record
   * - ``[59:0]``
     - Features 0 to 3, feature n in ``[15n+14:15n]`` as on the record's second beat

The address is ``pulse_id[7:0]``. An all-zero entry is absent, which is why the entry has a present bit
rather than a fourth tag bit. The crossbar writes only records for announced, open shots that are at
most 255 pulses after the oldest open shot, so the only entry that can be at an address is that of the
one open shot with that address. The tag compare at the close is a second check, and an entry with the
wrong tag counts as absent.

Every close has its read at the SRAM pins in close cycle 1 and a write of zeros to the same address in
close cycle 2, which clears the entry. A record for the shot 256 pulses later enters the window only
when the closing shot leaves the queue in close cycle 1. Tested then at the earliest, it reaches the
pins in close cycle 4, after the clearing write. After ``rst_n`` is released, every bank writes zeros
to all 256 addresses, which takes 256 cycles. No record is written and no shot closes before this
sweep ends. The close read, the clearing write and the sweep take priority over record writes, as
described in section Records and the close.

The write lane carries one record per cycle to any of the sixteen banks, and each channel takes its
own copy of it. We size it for the sustained rate of 16 records per 32 cycles, not for four writes in
one cycle, because the input FIFOs absorb bursts.

Floorplan
---------

The outline is an L, a box of about 1.3:1 with its northeast quarter notched out for the event-link
decoder. The core keeps a margin of about 10 um inside the outline and is filled to 62% at RTL freeze.

The SRAMs form one macro block in the southeast quarter, under the notch, against the south and east
edges of the core. It has two columns of eight strips with an 80 um gap between the columns. The strips
are placed only R0 or MX, so that the horizontal Metal5 straps of the grid cross their upright Metal4
supply pins and the Metal5 over them runs east and west with the data. They are mirrored in pairs. The
lower strip of a pair is MX with its pins on top, the upper one is R0 with its pins below, and both face
a shared channel. Each of the four channels runs across both columns, holds the four bank controllers
of its row and opens westward.

Each channel is sized for its own traffic. On layout 14, where every channel was 81.56 um, the busiest
cross-section of channels 0 to 3 (a line across the channel, at the first rows inside the west mouth
or the gap) carried 216, 278, 258 and 251 wires on Metal3 and Metal5 (``scripts/route_usage.py
--channels`` on its routed DEF). Channels 1 and 2 keep 80 um (81.56 um once the strips sit on rows)
and channels 0 and 3 get 72 um (74.0 um). On layout 15 the busiest cross-sections carry 235, 272, 288
and 265 wires, 67%, 70%, 74% and 75% of the tracks that Metal3 and Metal5 give, and the detailed route
leaves no marker. Two other sets were tried at global route before the tree on five placer seeds
(runs/floorplan-capacity.rst, Outline at the goal). With all four channels at 77.78 um, east channel
2's first rows overflowed on four seeds. With channel 3 at 81.56 um as well the box becomes 1.210:1,
and the narrower western half overflowed in the veto groups' logic on every seed.

The global router works on gcells of 7.2 um, and every pin edge keeps at least 1 um from the gcell
boundary on its channel side. Otherwise the router counts the pins in a gcell that the strip nearly
fills, and their wires overflow it (runs, layout 5). The floorplan script moves a strip that comes
closer up, or down for an upper strip, by the least amount that clears the boundary. Raised instead, an
upper strip came within 1 um of the next pair, and the P-well between the two N-wells broke rule NW.b1
(runs, layout 6). The block is 1,648.96 x 1,269.64 um and stays at least 40 um below the notch's south
edge, where the veto pins and their buffers sit. It only has to lie below the notch, so its west 40.32 um
reach past the notch's inner corner into the western half, where the floorplan check allows up to
80 um, the width of the column gap. Each strip has a placement halo of 4 um.

The database covers the notch with an obstruction on every layer whose edges lie on the notch's edges,
and the router counts each pin that touches one as a short. The floorplan script therefore redraws
those obstructions on Metal1 to Metal5 one minimum spacing back from the notch's edges, where no wire
fits (runs, layout 15).

The western half holds the logic in the order of the data flow. The four ingress units, their FIFOs,
the configuration port and the readback FIFO stand along the west edge beside their pins. The write
crossbar sits east of them. The source select stands at the macro block's west face, and the three
groups surround it in the southwest and northwest quarters. The shot controller and ``veto_output``
sit at the inner corner of the notch.

.. list-table::
   :header-rows: 1
   :widths: 24 20 12 44

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``rec0_*`` to ``rec3_*``, ``rbk_*``, ``rx_clk``, ``rx_rst_n``
     - West
     - Metal3
     - Five equal stretches, from north ``rec0``, ``rec1``, readback with ``rx_clk`` and ``rx_rst_n``,
       ``rec2``, ``rec3``
   * - ``clk``, ``rst_n``, ``tim_*``
     - Notch, west inner edge
     - Metal3
     - Within 255 um above the inner corner, ``clk`` nearest to it
   * - ``veto_*``
     - Notch, south inner edge
     - Metal2
     - Within 150 um east of the inner corner
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, western half
     - Metal2
     - Spread over the edge, ``scan_in`` and ``scan_out`` of each chain side by side

The power grid uses Metal5 (horizontal) and TopMetal1 (vertical). Each strip gets Metal5 straps across
it. In the strip's own frame most of its VDD pins cover only the lower 39 um, its VDDARRAY pins the upper
73 um and its VSS pins the full height, so each strip needs straps of both rails over both parts. The straps
over one strip may take at most 60 of its 282 Metal5 tracks, which the routing budget below assumes.
The block's supply pins are its TopMetal1 straps, and TopMetal2 is left to the chip. Signals route on
Metal1 to Metal5. Static drop stays under 3% of the supply on each rail.

Derived sizes and margins
-------------------------

SRAM clock lead
^^^^^^^^^^^^^^^

The SRAM inputs need a long hold time at the slow corner, while the read takes 5.2 ns of the 6.25 ns
period. We meet both by clocking the SRAMs early. Their clock pins sit on a branch of the tree of their
own, which reaches them earlier than the bank controllers' registers by a time we call the lead. The
lead adds to the hold margin of every SRAM input and to the time of the read path, and it takes time
from the path into the SRAM inputs.

We read the kit's Liberty tables of the SRAM at a clock slew of 0.15 ns and a data slew of 0.06 ns at
the slow corner (1.08 V, 125 C), and 0.08 ns and 0.025 ns at the fast corner. These are the slews of a
clock tree leaf with few loads and of a scan flop placed beside the pin. Hold grows with the clock slew
and shrinks with the data slew, so these values sit on the unfavourable side. Each figure is the larger
of the rise and fall tables. The kit has no SRAM model at -40 C, so at the fast corner we pair the
SRAM's 1.32 V, -55 C tables with the standard cells' 1.32 V, -40 C tables.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SRAM pin, ns
     - Hold, slow
     - Setup, slow
     - Hold, fast
     - Setup, fast
   * - ``A_ADDR``
     - 0.933
     - -0.642
     - 0.383
     - -0.213
   * - ``A_DIN``
     - 1.044
     - -0.786
     - 0.407
     - -0.247
   * - ``A_MEN``
     - 0.460
     - 0.399
     - 0.223
     - 0.174
   * - ``A_WEN``
     - 0.460
     - 0.393
     - 0.221
     - 0.170
   * - ``A_REN``
     - 0.495
     - 0.076
     - 0.233
     - 0.052
   * - Clock to ``A_DOUT``, max and min
     - 5.223
     - 5.096
     - 1.909
     - 1.869

The setup figures are read at a data slew of 0.10 ns at slow and 0.04 ns at fast. The launching flops
are ``sg13g2_sdfrbpq_1`` with about 6 fF of load. Their clock to Q is at least 0.344 ns at slow and
0.141 ns at fast. We take no wire delay on the short hop to the pins. The on-chip variation of 5% acts
on the two clock branches below the point where they part. We estimate those branches at 1.6 ns and
0.5 ns at slow and half that at fast, which costs 0.105 ns and 0.056 ns. We keep 0.1 ns of margin for
the spread of the built tree. A lead at slow becomes about 0.53 times as long at fast, which is the
ratio of the kit's buffer delays at the two corners.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Lower bound from SRAM input hold, ns
     - Slow
     - Fast
   * - Hold of the worst pin (``A_DIN``)
     - 1.044
     - 0.407
   * - Hold uncertainty
     - 0.050
     - 0.050
   * - Variation on the clock branches
     - 0.105
     - 0.056
   * - Margin
     - 0.100
     - 0.100
   * - Less clock to Q of the launching flop, early by 5%
     - -0.327
     - -0.134
   * - Lead needed at that corner
     - 0.972
     - 0.479
   * - The same as a lead at slow
     - 0.97
     - 0.90

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Upper bound, ns
     - Arithmetic
   * - Path into the SRAM inputs at slow
     - 6.25 - (1.05 x 0.403 + 0.492 + 0.1875 + 0.105) gives a lead of at most 5.04
   * - Read path at slow, clock to DOUT and capture setup
     - 1.05 x 5.223 + 0.325 + 0.1875 + 0.105 = 6.10, which fits 6.25 ns plus any lead
   * - DOUT hold at the capture flops at fast
     - 0.95 x 1.869 + 0.092 - 0.05 - 0.056 gives at most 1.76 at fast, or 3.3 at slow

The lead therefore lies between 0.97 and 3.3 ns at slow. We build it at 1.25 ns. The built tree's lead
at fast is only about 0.43 times the one at slow, not the 0.53 of the buffer delays. Built at 1.1 ns,
the least lead was 1.083 ns at slow and 0.462 ns at fast, 17 ps under the bound (layout 9). At 1.25 ns
the least lead at fast is 0.499 ns on layout 10, 0.525 ns on layout 11 and 0.520 ns on layout 12, and every lead stays far under the upper bounds. The
read path then has 1.40 ns of slack. It would fit even without the lead, by 0.15 ns. In the path into
the SRAM inputs, 0.492 ns is the setup of ``A_MEN`` at the fastest clock slew, and 0.403 ns is the
flop's clock to Q at 12 fF. The capture flops at the DOUT pins have a setup of 0.325 ns at slow and a
hold of -0.092 ns at fast. The branch delays are estimates until the clock tree is built. The hold
report after clock tree synthesis lists every SRAM pin at both corners and decides.

Routing tracks
^^^^^^^^^^^^^^

Inside a column Metal1 to Metal4 are blocked over the strips, so a wire that starts in a channel can
reach the Metal5 over a strip only where vertical layers are free, in the column gap or west of the
block. We therefore budget each cut on its own. The pitches come from the kit's technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - Layer
     - Direction
     - Pitch, um
     - Use
   * - Metal1
     - Horizontal
     - 0.42
     - Cell pins and rails
   * - Metal2
     - Vertical
     - 0.48
     - Gap and local hops
   * - Metal3
     - Horizontal
     - 0.42
     - Channels
   * - Metal4
     - Vertical
     - 0.48
     - Gap and local hops
   * - Metal5
     - Horizontal
     - 0.42
     - Channels, over the strips, grid straps
   * - TopMetal1
     - Vertical
     - 3.28
     - Grid
   * - TopMetal2
     - Horizontal
     - 4.00
     - Chip

We count 70% of the tracks as usable, which leaves room for the pin access of the channel cells, the
grid and the router's layer adjustment. Over a strip there are no cells, so there we count every Metal5
track that the straps leave. Per channel the demand is four banks of 61 read bits (60 features and
present), one write lane of about 77 wires (64 bits of entry, 8 of address and the bank enables) and
about 20 control lines. The east pair's read bits leave the channel in the gap and continue west on the
Metal5 over the west column's strip beside the channel. The write lane and the control lines run the
full length of the channel.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 12 16 10

   * - Cut
     - Tracks
     - Total
     - Usable
     - Demand
     - Use
   * - Channel 1 or 2, west or east segment
     - 81.56 / 0.42 = 194 on Metal3 and Metal5
     - 388
     - 272
     - 122 + 77 + 20 = 219
     - 81%
   * - Channel 0 or 3, west or east segment
     - 74.0 / 0.42 = 176 on Metal3 and Metal5
     - 352
     - 246
     - 122 + 77 + 20 = 219
     - 89%
   * - Column gap, across
     - 80 / 0.48 = 166 on Metal2 and Metal4
     - 332
     - 232
     - 122
     - 53%
   * - Metal5 over one west strip
     - 118.78 / 0.42 = 282, less 60 for straps
     - 222
     - 222
     - 122
     - 55%
   * - Channel, with every bank's bits inside
     - as above
     - 388
     - 272
     - 244 + 77 + 20 = 341
     - 125%

The last row shows why the east pair's traffic must climb in the gap. Each strip borders exactly one
channel, so no strip carries the traffic of two. The plan had 70 um channels, which left only 6% to spare. The
global route of the first three-group layouts overflowed at every channel mouth, so the channels became
80 um, and the first 200 um inside each channel and the 50 um west of each mouth hold no cells but the
mouths' tie cells (runs, layout 3). The outline goal then took two rows from channels 0 and 3, which
carry the least (Floorplan). The detailed route uses more than the planned demand, since the bank
controllers' local wires and the tie wires run along the channel too: on layout 15 the busiest
cross-sections fill 67% to 75% of the Metal3 and Metal5 tracks, above the 70% counted as usable in
channels 1 to 3, and route without a marker. The floorplan is accepted only when global route shows no
overflow. The plan's fallback, interleaved rows of strips with the logic between them, was not needed.

The table leaves out the pins of the first 18 data bits of each strip, which stand in the cleared
mouth. Each bit has three pins held constant, and the tie cells of the mouth's pins stand on a row
kept along each pin edge of the mouth, beside their pins, so that their wires stay out of the
channel's first row column.

The global route does not send the east pair's read bits over the strips by itself. On layout 13
about half of them ran along the west channels, which then overflowed at their first row column,
while the Metal5 over the west strips stayed mostly free. Each net from an east bank controller into
the source select therefore gets a repeater (``sg13g2_buf_4``) on rows in the middle 60 um of the
column gap, at the level of its bank's strip, and the source select register behind it moves into that
level. The gap's middle gcell column keeps 30% of Metal1, Metal3 and Metal5 at each channel's level,
so that the other wires between the columns cross at the strips' levels too. The soft blockage west of
each mouth reaches 14.4 um above and below it, where the mouth's wires turn into the band. The strip
above the block is closed to wires along it east of the veto rows, since the global route otherwise
takes channel 3's east read bus along it into the notch's inner corner. The global route's model keeps
50% of Metal2 and 60% of Metal3 over the logic rows, near what the detailed route used there, 60% and
70% in the source select band, 80% of both in the channels' rows and 90% of every layer elsewhere.
With these, the global route before the tree of layout 15 leaves no gcell over capacity on the
committed placer seed, and 0, 3, 0 and 1 tracks on seeds 2 to 5, and the floorplan is accepted.

Outline
^^^^^^^

The requirements' 3.4 mm2 of instances cannot hold about 25,000 scan flops of 63.5 um2 beside 1.49 mm2
of SRAM, so we plan from about 3.9 mm2. Two rules must both hold. The L-shaped core is filled to 62% at
RTL freeze, and half the box height is at least the macro block's height plus the 40 um clearance and
the core margin. The block may reach west past the notch's inner corner, so the width sets no rule. The
floorplan script sizes the box from the measured instance area at 1.3:1, makes it taller where the block
needs it, snaps the height up to two rows so that the notch lies on a row edge, and then takes the width
that gives the core its area, snapped to two sites.

.. list-table::
   :header-rows: 1
   :widths: 50 26 24

   * - Figure
     - Planned
     - Measured
   * - Instance area at freeze, flops at their scan twins' size
     - 3.9 mm2
     - 3,905,595 um2
   * - L-shaped core at 62%
     - 6.30 mm2
     - 6,299,644 um2
   * - Box from the area alone at 1.3:1
     - 3.34 x 2.57 mm
     -
   * - Core margin, on sites and rows
     - 10.08 um and 11.34 um
     -
   * - Half height needed, 1,267.90 + 40 + 11.34
     - 1,319.24 um
     - 1,323.00 um
   * - Box
     - 3,238.08 x 2,646.00 um (1.224:1)
     - 8,567,960 um2
   * - Utilization at freeze
     - 62%
     - 62.00%

The sign-off limits hold the die to at most 8,570,000 um2. With all four channels at 81.56 um the block
needs a half height of 1,334.36 um, and the box at that height is 1.196:1, outside 1.2 to 1.35. Synthesis
at three groups (``make synth cells`` at commit b3957ee) gives 3.56 mm2 of instances, 2.07 mm2 of
standard cells and 1.49 mm2 of SRAM. The flow replaces every flop with its scan twin after the floorplan,
which adds 14.5 um2 to each ``sg13g2_dfrbpq_1``, so the 23,855 flops bring the instance area to 3.91 mm2.
The floorplan check holds this figure against the core at 62%, within 0.2 points for the snapping, and
reports the placed cells' utilization beside it. Spares, clock trees, repeaters and repairs raise the
placed figure by a few points.

Core clock budget
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item, slow corner
     - ns
   * - Period
     - 6.250
   * - Setup uncertainty (3%)
     - -0.188
   * - On-chip variation, 5% of about 6 ns of clock and data path
     - -0.300
   * - Clock to Q of a plain flop
     - -0.350
   * - Setup of a plain flop
     - -0.210
   * - Scan flop over a plain flop
     - -0.180
   * - Left for logic and wire in one stage
     - 5.02

A gate level with its wire takes about 0.25 ns at the slow corner, so a stage holds about 20 levels. The
longest stages we expect are the score accumulator's 32-bit add with its feedback (about 4.3 ns), the
16-to-1 source select and the 36-to-1 operand select (about 3 ns each) and the read bus from the far
column to the west face (about 2.2 ns). A 16x16 multiply takes more than a period, so each multiplier
has at least two internal stages.

Scan, spares and the metal-only respin
--------------------------------------

Every flop is a scan flop. The flops are swapped for their scan twins after the floorplan and stitched
by location after a first global placement into 16 chains of near-equal length. No chain mixes ``clk``
and ``rx_clk``, and no chain ends on the first stage of a synchronizer. Each clock gets chains in
proportion to its flops: 3 of 16 for ``rx_clk`` at 4,145 of 24,106 scan flops. The ``rx_clk`` chains
take ports 0 to 2 and the ``clk`` chains ports 3 to 15, so shift mode times each scan port against the
clock of its own chain. Stitching stops if the flop counts ask for another split. The scan ports stand
in the RTL, with ``scan_out`` driven low, and stitching rewires them.

Spare cells make up at least 1% of the instances. They are placed as one cluster of each type on a grid
of at most 150 um over every row, channels included, and the grid is made finer if that is needed to
reach 1% of the final instance count. Their inputs are tied to a constant.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Type
     - Cell
   * - NAND2, NOR2, inverter
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
   * - Mux, AND-OR
     - ``sg13g2_mux2_1``, ``sg13g2_a21o_1``
   * - Scan flop
     - ``sg13g2_sdfrbpq_1``

The spare flops are placed before clock tree synthesis, on the ungated group and bank clocks and never
behind a covariance, mean or L gate, so that the tree gives each of them a leaf within the fanout limit
of 8. They are stitched into the chains. The spare-cell map records each spare's place, clock leaf and
chain.

Revision A0 tapes out without the two changes of revision B0, and B0 makes them in metal only. Each
change uses at most 30 spare gates, and no cell is added, moved or resized.

In B0 a group whose score accumulator overflows during a shot vetoes that shot (change 1). Only that
group's veto bit is set, and the other groups score the shot as before, so a sum of squares that wraps
to a small score can no longer pass. Change 2 adds a sticky late-record flag at ``STATUS[16]``. Every
record that is dropped as late sets it, which covers a record for a shot that has already closed. It
stays set until the host writes 1 to ``STATUS[16]``, and a late record in the cycle of that write
leaves it set. Its reset value is 0. ``rst_n`` clears it, and ``rx_rst_n`` alone does not, because
the flag is a ``clk`` register. In A0 an overflow is only reported in ``STATUS.OVERFLOW`` and does not
change the veto, and ``STATUS[16]`` always reads 0.

.. list-table::
   :header-rows: 1
   :widths: 8 24 50 18

   * - Change
     - Function
     - Connection
     - Spare gates
   * - 1
     - A group vetoes on overflow of its score accumulator
     - One ``sg13g2_a21o_1`` per group. A1 and A2 are joined on ``overflow_held_q``, B1 takes the net
       that drove the D pin of ``verdict_veto_q``, and the output drives that pin
     - 3 at three groups, one per group
   * - 2
     - Sticky late-record flag in ``STATUS[16]``
     - One ``sg13g2_a21o_1`` in ``status_registers``. A1 and A2 are joined on the net that drove the D
       pin of ``late_flag_q``, B1 takes the late event ``record_late_q`` of the write crossbar
       (``u_xbar``), and the output drives that pin
     - 1

We counted both changes on the synthesized netlist at three groups (commit b3957ee) with
``scripts/eco_points.py``. Change 1 takes 3 of its 30 spare gates and change 2 takes 1 of its 30. The
script finds the connection points through the register names, because the nets between them are
numbered afresh by every synthesis. At eight groups change 1 would take 8 gates.

A0 prepares both changes. ``overflow_held_q`` is a register in every group. It takes the carries of the
whole shot one phase before the verdict is loaded, is cleared by the next ``src_valid`` and already
sets ``STATUS.OVERFLOW``. It is 1 only while the verdict is loaded or already holds this shot's value,
so the OR may sit on the D pin behind the verdict's load select. It is also loaded with the group's
shot enable, so a disabled group keeps both of its bits at 0 after change 1. ``late_flag_q`` is a real
register that is reset to 0, cleared by a write of 1, never set, and already read back as
``STATUS[16]``. The late event already reaches ``status_registers`` for the ``LATE_RECORDS`` counter, so
change 2 joins only nets that meet there. Synthesis keeps the four register names ``overflow_held_q``,
``verdict_veto_q``, ``record_late_q`` and ``late_flag_q``.

The respin is a script on the A0 database, with the RTL change as a patch that make applies to a copy.
``make b0-source`` copies the RTL, the testbench, the model and the test cases into ``build/b0/src`` and
applies every patch in ``eco/b0`` there in name order, ``eco/b0/rtl.patch`` among them. ``make b0-synth``
synthesizes the patched RTL as the reference netlist of the B0 checks, and ``make b0-bench`` runs the
testbench on it in both simulators. The RTL patch writes each change as the logic that its spare gate
makes, an OR into the D input of ``verdict_veto_q`` or ``late_flag_q``, so that the B0 netlist can be
proved equal to it. The respin has its own sign-off configuration (``signoff/monohull_b0.toml``) with
the same limits and a table of the frozen design. The Active, poly, implant and contact layers stay
exactly as in A0, which an empty XOR of those layers against A0 shows. The B0 netlist is proved
equivalent to the changed RTL and signed off again against the same targets.

Revision C0 clock gating
------------------------

C0 is a full-layer revision of the block. It takes A0's RTL with both changes of B0 and adds clock gates
in front of the registers that load only a few times per shot, on A0's outline, pins and macro placement.
Its sign-off goal is at most 110 mW on the workload run of the testbench, against 157.4 mW for A0 and B0
at release 1.0.1 (153.58 mW on layout 16).

In A0's sign-off power run the 24,109 flops take 95.5 mW, the 4,800 buffers and inverters of the clock
tree 41.6 mW, the SRAMs 4.7 mW, the 165 clock gates 0.45 mW and the other logic 15.2 mW. A flop on a
free-running clock takes 5 to 8 uW on ``clk`` and about 4.7 uW on ``rx_clk``, nearly all of it at its
clock pin. Behind a gate that stays closed it takes almost nothing (0.01 uW in the active L set). The
11,481 flops behind the veto groups' gates take 21.0 mW, and the other 12,628 take 74.5 mW. We traced
every clock pin of A0's routed database up to the buffers above it and shared each buffer's power among
the pins below it, which gives each unit its share of the tree in the power table at the end of this
section.

Gates
^^^^^

Every register of C0 holds the value of the B0 register of the same name in every cycle. A gate's
enable must therefore be true in every cycle at whose end any register behind it would change in B0.
Where the register already has a load condition, the enable is that condition, or a wider one where
registers share a gate and keep their own conditions inside. A register whose condition is its gate's
enable loses its hold multiplexer (5,305 of them go). Where the register loads in every cycle, the
enable is a condition that covers every change of its input, and the table gives the reason. Each
enable is computed in the cycle that ends with the load, from registers of the gate's own clock, and no
enable crosses between the clocks. Every gate is a ``clock_gate`` instance whose test enable is
``scan_en``, which now reaches every unit with a gate. The gate cell drives only the top of its branch,
and the tree builder clusters the branch below it in eights for the fanout limit. A record word of 118
flops, for example, gets 15 leaf buffers and two above them. The tree builder can leave a clock net of
ten sinks or fewer without a tree, and the gate cell would then drive up to ten clock pins, over the
fanout limit of 8. Groups of ten flops or fewer therefore stay on the ungated tree, which we call the
free tree below, and the tree step must buffer any gated net that is still left without a leaf buffer.
The veto groups' 165 gates stay as in A0.

.. list-table::
   :header-rows: 1
   :widths: 17 22 7 7 20 27

   * - Unit, gate
     - Registers
     - Flops per gate
     - Gates
     - Enable
     - Why it covers every change
   * - ``async_fifo``, ``g_word[i].u_gate``, in all five FIFOs
     - ``mem_q[i]``
     - 114, 118 in record FIFO 0, 128 in the readback FIFO
     - 40
     - ``wr_open_q[i]``
     - The word's own load condition, on its write clock (``rx_clk`` for the record FIFOs)
   * - ``shot_controller``, ``g_entry[i].u_gate``
     - ``queue_q[i]``
     - 48
     - 32
     - ``queue_shift_q || (!queue_valid_q[i] && tim_changed_q)``
     - An entry changes in a shift (close cycle 0) or as a free slot, which takes ``tim_pulse_id_q``
       in every cycle. A free slot already holds the value that ``tim_pulse_id_q`` had a cycle before,
       so it changes only in a cycle in which ``tim_pulse_id_q`` is new
   * - ``shot_controller``, ``u_state_gate``
     - ``queue_valid_q``, ``last_q``, ``announced_q``, ``close_pulse_id_q``
     - 129
     - 1
     - ``announce || close_q``
     - The valid bits change only with an announcement or a close strobe. The other three keep their
       own conditions inside
   * - ``bank_controller``, ``u_command_gate``
     - ``command_enable_q``, ``command_read_q``, ``command_address_q``, ``tag_q``
     - 13
     - 16
     - ``command_changed``
     - The bank's copies change only in the cycle after the shot controller's command registers do.
       ``tag_q`` follows ``close_pulse_id_q``, which is new in close cycle 1, the cycle in which the
       shot controller's ``command_enable_q`` has just fallen
   * - ``bank_controller``, ``u_capture_gate``
     - ``capture_q``
     - 64
     - 16
     - ``read_pending_q || !sweep_done``
     - DOUT changes only after a read, so ``capture_q`` changes at the end of close cycle 2
       (``read_pending_q``). During the sweep the gate stays open and the capture registers follow
       DOUT as in B0
   * - ``source_select``, ``g_bus[n].u_gate``
     - ``bus_present_q[n]``, ``bus_features_q[n]``
     - 61
     - 16
     - ``close_delay_q[1] || close_delay_q[2] || !sweep_done``
     - Bank n's outputs change only in close cycle 2 (tag) and close cycle 3 (capture), or during the
       sweep
   * - ``source_select``, ``g_group[g].u_gate``
     - ``a_present_q``, ``a_features_q``, ``b_present_q``, ``b_features_q``
     - 122
     - 3
     - ``bus_valid`` (close cycle 4)
     - Own condition
   * - ``write_crossbar``, ``u_query_gate``
     - ``query_pulse_id_q``, ``query_source_q``, ``query_features_q``
     - 75
     - 1
     - ``grant_valid``
     - Own condition
   * - ``write_crossbar``, ``u_test_gate``
     - ``test_pulse_id_q``, ``test_features_q``, ``test_bank_q``
     - 87
     - 1
     - ``query_present || test_present``
     - ``test_bank_q`` is nonzero exactly while ``test_present`` and takes a new bit only with
       ``query_present``. The other two keep ``query_present`` inside
   * - ``write_crossbar``, ``u_lane_gate``
     - ``lane_write_q``, ``lane_address_q``, ``lane_data_q``
     - 88
     - 1
     - ``test_present || (|lane_write_q)``
     - ``lane_address_q`` follows ``test_pulse_id_q``, which is new only while ``test_present``. Write
       and data are nonzero only in the cycle after an accept, which needs ``test_present``
   * - ``config_port``, ``u_bus_gate`` and ``u_answer_gate``
     - ``reg_addr_q``, ``reg_wdata_q`` and ``answer_addr_q``, ``answer_value_q``
     - 80
     - 2
     - ``cfg_valid`` and ``read_due_q``
     - Own conditions
   * - ``status_registers``, ``u_bus_gate``
     - ``bus_addr_q``, ``bus_deadline_q``, ``bus_overflow_clear_q``, ``bus_late_flag_clear_q``
     - 25
     - 1
     - ``reg_write || reg_read``
     - ``reg_addr`` and ``reg_wdata`` change only at the edge that raises a strobe
   * - ``status_registers``, ``u_read_gate``
     - ``rdata_q``
     - 64
     - 1
     - ``bus_read_q || read_done_q``
     - ``rdata_q`` is nonzero only in the cycle after a read
   * - ``status_registers``, ``g_counter[i].u_gate``
     - ``counter_q[i]``
     - 16
     - 10
     - ``count_event_q[i]``
     - Own condition. The saturation test stays in the data path
   * - ``veto_group``, ``u_bus_gate`` and ``u_read_gate``
     - ``bus_offset_q``, ``bus_data_q`` and ``read_data_q``
     - 72 and 64
     - 6
     - ``reg_write || reg_read`` and ``bus_read_q || read_done_q``
     - As in ``status_registers``
   * - ``group_config``, ``u_shadow_gate``
     - ``threshold_shadow_q``, ``setup_shadow_q``
     - 48
     - 3
     - ``threshold_write || setup_write``
     - Own conditions, kept inside

The 150 new gates hold 10,154 flops. With the veto groups' 165, C0 has 315 gates, and 21,635 of its
24,131 flops sit behind them. Synthesis of C0 gives 23,877 registers and 315 clock gates, and the spare
flops are added in the layout. The FIFO words keep the register name ``mem_q``. The array is declared in
the FIFO and each word is loaded in a block of its own under its gate, so that the crossing constraints
(``u_rec_fifo*/mem_q*``, ``u_rbk_fifo/mem_q*``) and the sign-off crossing entries still find all 4,704
of them. Four kinds of register are added for the enables, 22 flops in all, each on the free tree and
each cleared by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 24 26 28

   * - Register
     - Unit
     - Next value
     - High in the cycle in which
   * - ``tim_changed_q``
     - ``shot_controller``
     - ``tim_pulse_id != tim_pulse_id_q``
     - ``tim_pulse_id_q`` holds a new value
   * - ``command_changed_q`` (output ``command_changed``)
     - ``shot_controller``
     - The next command (enable, read, address) differs from ``command_enable_q``, ``command_read_q``,
       ``command_address_q``
     - The shot controller's command registers hold a new value
   * - ``read_pending_q``
     - Each ``bank_controller``
     - ``pin_read_q``
     - DOUT of a read is arriving (close cycle 2)
   * - ``read_done_q``
     - ``status_registers``, each ``veto_group``
     - ``bus_read_q``
     - The read data register holds an answer

``tim_changed_q`` is a port register of ``tim_pulse_id``. Its compare tree has about seven levels behind
the 2.2 ns input delay, like the increasing and deadline tests beside it. ``sweep_done`` and
``command_changed`` now also reach every bank controller, and ``sweep_done`` the source select. No
port that A0 has is removed.

The latch of a gate takes its enable while the clock is low, and the enable must settle before the
rising edge at the gate, which comes earlier than at the gate's flops by the branch below it. The
longest enables are ``sweep_done`` and ``command_changed``, which run from the shot controller at the
notch's inner corner to the channels and the source select. Both come straight from registers and have
the rest of the period.

These registers stay on the free tree:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - Reason
   * - Every ``synchronizer`` and ``reset_synchronizer``, the FIFO pointers, ``wr_full_q`` and
       ``rd_empty_q``
     - They must sample every edge of their clock, and a reset release must not wait for a gate
   * - ``tim_valid_q``, ``tim_pulse_id_q``, ``increasing_q``, ``arrival_reaches_q``, ``tim_changed_q``,
       ``veto_valid_q``, ``veto_data_q``, and the registers of ``record_ingress`` and
       ``readback_egress``
     - Port registers, whose budgets count from the mean clock arrival (Port budgets, below)
   * - ``pin_enable_q``, ``pin_write_q``, ``pin_read_q``, ``pin_address_q``, ``pin_data_q``, 75 per bank
     - They launch the SRAM inputs, and the SRAM lead is measured from them (SRAM lead, below)
   * - ``cfg_valid_q``, ``cfg_is_write_q``, ``cfg_addr_q``, ``cfg_data_q``
     - They load every cycle from the head of FIFO 0, which changes in any cycle while that FIFO is
       empty, since the word at its write pointer follows ``rec0_tdata``
   * - ``query_pulse_id_q`` of the shot controller, ``read_wait_addr_q``, ``read_due_addr_q``
     - They copy, one or two cycles late, a value that changes with each grant or bus strobe. An exact
       enable would need a delayed copy of that event, for about 0.7 mW together
   * - ``close_age_q``, ``phase_q``, ``verdict_wait_q``, ``close_delay_q``, the stage selects and
       ``held_q`` of the crossbar, the shot controller's ``command_enable_q``, ``command_read_q`` and
       ``command_address_q``, ``deadline_q``, the strobes and the event registers
     - Counters and pipeline flags that load in most cycles, or groups of ten flops or fewer
   * - ``verdict_veto_q``, ``late_flag_q``
     - B0 loads them in every cycle
   * - The 254 spare flops
     - An ECO flop needs the free clock, so the spares stay on free leaves and never behind a gate

SRAM lead
^^^^^^^^^

The pin registers stay on the free tree, so the lead keeps A0's construction and bounds. The SRAM
branch is built 1.25 ns ahead of them, the lower bound is 0.97 ns at slow and 0.479 ns at fast, and
layouts 10 to 12 met it at fast with only 20 to 46 ps to spare. A gate in front of the pin registers
would move their clock by the offset between its branch and the free one, which the tree builder
balances only coarsely. Their exact enable would also be the activity of the write lane, because all
sixteen banks copy the shared lane in every cycle. That is high in about a third of the workload's
cycles, and the gate would save some 8 mW that the goal does not need.

The capture registers sit alone behind the capture gate, and for them the lead is taken to the gated
branch. They bound it only from above, by DOUT hold (at most 1.76 ns at fast, built at about 0.5 ns),
and they end the read path, which has 1.40 ns of slack. An offset of a few hundred picoseconds between
their branch and the free one leaves both with margin. The command copies launch only into the pin
registers and ``tag_q`` only into the tag compare, paths inside the bank that timing repair treats like
any other.

A mean over all of a bank's registers would hide a late gated branch. If the gated branches of a bank
arrived 0.12 ns after its pin registers at fast, a lead of 0.475 ns to the pin registers, under the
bound, would read as 0.536 ns. The clock report therefore checks the lower bound on the lead to the pin
registers alone and the upper bound on the lead to the capture registers alone, bank by bank at both
corners, and prints the offset between the two. As for A0, the hold report after clock tree synthesis
lists every SRAM pin and every capture register at both corners.

Port budgets
^^^^^^^^^^^^

With 17,955 of the 19,986 ``clk`` flops and 3,680 of the 4,145 ``rx_clk`` flops behind gates, the mean
clock arrival from which the port budgets count is set by gated leaves. The record words are port
registers themselves, because the word at the write pointer takes ``tdata`` through the entry
multiplexer, and they make up most of the 4,080 port registers of ``rx_clk``. All other port registers
stay on the free tree. Every port register must stay within 0.5 ns of the mean at every corner, where
A0 has 0.069 ns on ``clk`` and 0.047 ns on ``rx_clk`` at slow. The flow reads the constraints again after
the tree, as for A0, and the budgets follow the mean.

Resets and modes
^^^^^^^^^^^^^^^^

No reset passes through a gate, and the gates' latches have no reset. A reset therefore never waits
for a gate. The minimum reset lengths stay as the interface specification gives them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Gates and gated registers
   * - ``rst_n`` asserted
     - Every ``clk`` register, and every record word through ``record_mem_rst_n``, is cleared at once,
       with its gate open or closed. While ``rst_n`` is low the enables come from reset values. They
       close every gate except the capture and read bus gates, which ``!sweep_done`` holds open
   * - First cycles after ``rst_n``
     - The release reaches the gated clock pins within one period like all others, and recovery is timed
       at the gated leaves. The capture registers take DOUT in every cycle of the sweep, as in B0, and
       pick up the word that the SRAM kept from its last read before the reset. The bank command gates
       open in the first cycle in which the shot controller's command registers hold a sweep command,
       and the record and readback words when their write side first shows not full
   * - ``rx_rst_n`` alone
     - Every FIFO write side is in reset and its ``wr_open_q`` is clear, which closes the word gates.
       ``readback_mem_rst_n`` clears the readback words, and the record words keep their contents as in
       B0. The other ``clk`` gates run on
   * - Carried resets
     - The write sides stop at once when either pin falls, as in B0, and their word gates close with
       ``wr_open_q``. The read sides that get the other domain's reset through a synchronizer behave as
       in B0
   * - Shift mode (``scan_en`` and ``test_mode`` at 1)
     - ``SCE`` opens every gate, so every flop shifts on both clocks, and the reset synchronizers pass
       the pins
   * - Change between func and shift
     - ``scan_en`` is static in a mode. A change reaches each latch in the next low phase of its clock
       and cuts no clock pulse short. After a shift the enables come from the shifted-in state, and
       functional use starts with ``rst_n``, as for A0

The chains are stitched by location as for A0 and run through gated and free leaves alike. In shift
mode a hop between two branches sees their offset as shift hold, which hold repair covers.

Power estimate
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Unit, flops with their share of the tree
     - Flops
     - Behind gates, A0 and C0
     - A0, mW
     - C0 estimate, mW
   * - Record FIFOs
     - 3,848
     - 0 and 3,680
     - 27.0
     - 5.8
   * - Readback FIFO
     - 1,066
     - 0 and 1,024
     - 9.6
     - 1.9
   * - Shot controller
     - 1,802
     - 0 and 1,665
     - 16.2
     - 2.6
   * - Bank controllers
     - 2,448
     - 0 and 1,232
     - 23.7
     - 13.9
   * - Source select
     - 1,349
     - 0 and 1,342
     - 12.4
     - 1.1
   * - Write crossbar
     - 352
     - 0 and 250
     - 3.5
     - 1.8
   * - Status registers and configuration port
     - 471
     - 0 and 409
     - 4.2
     - 0.8
   * - Veto groups
     - 12,105
     - 11,481 and 12,033
     - 33.7
     - 28.5
   * - Spares, ingress, egress, veto output, synchronizers
     - 690
     - 0 and 0
     - 6.6
     - 8.6
   * - SRAMs with their clock branch
     -
     -
     - 5.0
     - 5.0
   * - Clock gate cells
     -
     - 165 and 315
     - 0.4
     - 0.9
   * - Other logic, with the enables
     -
     -
     - 15.2
     - 15.5
   * - Total
     - 24,131
     - 11,481 and 21,635
     - 157.4
     - 86

The estimate takes its activity from A0's workload run, 25,332 ``clk`` cycles with 451 closes. The close
strobe is high in 1.8% of the cycles and the crossbar's test stage in 28%. No FIFO is ever full, and
each word gate is open in one cycle of eight. A gated flop takes its A0 power times the fraction of cycles in
which its gate is open, plus 0.3 uW for its data pin and leakage. A gated branch takes 2.2 uW per flop
while open, which is what the datapath gates' branches take (3.98 mW for 3,873 flops, open in 46% of the
cycles). The free tree shrinks with its sinks, each of its buffers shared among the clock pins below it,
and each new gate takes 2.7 uW, the mean of the 165 in A0, plus one sink's share of the free tree. The
254 spare flops stand on a grid of at most 150 um over every row, also where hardly any other free flop
remains (7 in the source select band, none among the storage words). About 200 free leaves then carry
only one or two spares and still take a whole leaf buffer and its feed, so we count a leaf at A0's
8.7 uW for every spare cluster without a free neighbour, about 2 mW in the row of the spares. The clock
tree then comes to about 18 mW and the flops to about 46 mW. If a closed flop took 1 uW and 40% of the
moved flops' share of the free tree stayed, the total would be about 103 mW, still under the goal.
The largest items are the record words (21 mW saved), the shot queue (12.6 mW), the capture registers
and the read bus (17 mW together) and the readback words (7.8 mW). C0's measured power by unit and cell
kind, from the sign-off power run on its layout, is compared with this table row by row.

Verification
^^^^^^^^^^^^

C0's synthesized netlist is proved equal to C0's RTL, as A0's is to its own. C0's function against B0
is not proved. It rests on B0's testbench, every run of which must pass on C0 in both simulators, and on
a lockstep simulation that runs C0 and B0 side by side on the testbench's stimulus and compares every
output and every register of B0's names in every cycle of both clocks.

The gates' reasons rest on a few facts that hold in every state reached from reset, though not in every
state, so an induction over the registers alone would fail on them. With ``queue_valid_q[i]`` at 0,
``tim_changed_q`` at 0, ``queue_q[i]`` at 1 and ``tim_pulse_id_q`` at 2, for example, B0 would load 2
into the entry while C0 keeps 1, but no such state follows from reset. The facts are these:

* A free queue entry holds ``tim_pulse_id_q`` unless ``tim_changed_q`` is high
  (``!queue_valid_q[i] && !tim_changed_q`` implies ``queue_q[i] == tim_pulse_id_q``).
* A bank's command copies equal the shot controller's command registers unless ``command_changed_q`` is
  high, and ``tag_q`` equals ``close_pulse_id_q[10:8]`` except in close cycle 1.
* DOUT changes only after a read, as the SRAM's datasheet gives it in its operation table.
* The bank outputs change only in close cycles 2 and 3 or during the sweep.
* ``test_bank_q`` is nonzero exactly while ``test_present`` is high, and ``!test_present`` implies
  ``lane_address_q == test_pulse_id_q[7:0]``. ``lane_data_q`` is nonzero exactly while
  ``lane_write_q`` is.
* ``reg_addr`` and ``reg_wdata`` change only at the edge that raises a strobe, and ``rdata_q`` and
  ``read_data_q`` are nonzero only while ``read_done_q`` is high.

B0's testbench already has the twelve runs that sign-off allows, so C0's own tests go into existing
runs through a bench patch of C0, as B0's did, with all runs kept within 40 seconds together. Two tests
came from mutants that B0's testbench let through on C0. ``bank_reuse`` (in the ``reset_core`` run)
sends a shot to every bank, closes it, and then scores a shot at the same address and tag, 2048 pulses on
or after ``rst_n`` and the sweep, without a record from that source, which must read as missing. It
fails when one bank's clearing write is lost. ``reject_saturation`` (in the ``readback_stall`` run) runs
the four ``REJECTED`` counters to 0xFFFF and holds them there. The ``|lane_write_q`` term of the lane gate
needs no test of its own: without it ``case=absent`` and ``case=config`` fail, and so does every run of
the lockstep. The test cases and the reference model stay as they are.
