Monohull-SVC interface
======================

Monohull-SVC receives per-shot diagnostic records on four AXI4-Stream links, files them by pulse ID,
and sends one veto word per shot to the detector front ends. This document gives what is seen at the
ports and registers, fully enough to verify the block from. The top-level module is ``monohull`` with
one parameter, ``NUM_GROUPS`` (3 to 8, default 3), the number of veto groups.

All values are unsigned unless stated. A field ``[h:l]`` is a bit range of a 64-bit beat or register.
Cycle counts are core clock (``clk``) cycles unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 160 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``rx_clk``
     - in
     -
     - Receiver clock, 125 MHz, asynchronous to ``clk`` (25 MHz in scan shift)
   * - ``rx_rst_n``
     - in
     - async
     - Receiver reset, active low, shared with the record sources
   * - ``recN_tdata[63:0]``, ``recN_tvalid``, ``recN_tlast``
     - in
     - rx_clk
     - Record input N (N = 0 to 3), AXI4-Stream slave. Input 0 also carries configuration packets
   * - ``recN_tready``
     - out
     - rx_clk
     - Ready of record input N
   * - ``rbk_tdata[63:0]``, ``rbk_tvalid``, ``rbk_tlast``
     - out
     - rx_clk
     - Readback output, AXI4-Stream master
   * - ``rbk_tready``
     - in
     - rx_clk
     - Ready of the readback output
   * - ``tim_valid``, ``tim_pulse_id[47:0]``
     - in
     - clk
     - Timing input. A cycle with ``tim_valid`` high announces the shot with that pulse ID
   * - ``veto_valid``, ``veto_data[63:0]``
     - out
     - clk
     - Veto output. One cycle with ``veto_valid`` high per closed shot, no back pressure
   * - ``test_mode``
     - in
     - static
     - Test mode. Bypasses the reset synchronizers. Held at 0 in functional mode
   * - ``scan_en``
     - in
     - static
     - Scan enable. Also the test enable of every clock gate. Held at 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     -
     - Scan chain inputs, unconnected in the RTL and joined by scan stitching. Chains 0 to 2 shift on ``rx_clk``, 3 to 15 on ``clk``
   * - ``scan_out[15:0]``
     - out
     -
     - Scan chain outputs, driven low in the RTL and rewired by scan stitching

Packets
-------

Every packet on a link starts with a header beat. The type field is ``tdata[63:60]``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Type
     - Code
     - Beats
     - Header fields
   * - record
     - 1
     - 2
     - ``[55:52]`` source (0 to 15), ``[47:0]`` pulse ID
   * - register write
     - 2
     - 2
     - ``[15:0]`` register address. The second beat is the 64-bit value
   * - register read
     - 3
     - 1
     - ``[15:0]`` register address
   * - read answer
     - 4
     - 2
     - ``[15:0]`` register address (readback output only). The second beat is the value

Header bits not listed are ignored on input and zero on output. ``tlast`` must be high on the last
beat of a packet and low on the others. The second beat of a record holds four 15-bit features:
feature 0 in ``[14:0]``, feature 1 in ``[29:15]``, feature 2 in ``[44:30]`` and feature 3 in
``[59:45]``. Bits ``[63:60]`` are ignored.

A packet is rejected, and counted in ``REJECTED_N`` of its input, when its type is unknown or is a read
answer (4), when its length is wrong (``tlast`` on the header of a two-beat type, or no ``tlast`` on the
beat where the packet must end), or when a register write or read arrives on inputs 1 to 3. The beats
of a rejected packet are taken and discarded up to and including the next beat with ``tlast``.
Configuration packets are accepted on input 0 only.

Every packet crosses from ``rx_clk`` to ``clk`` whole, as one FIFO entry, so no packet is ever split or
joined with another one. Each input holds at least eight packets before ``recN_tready`` falls.

Records
-------

A record carries the features of one source for one shot. Its entry in the reorder bank of its source
is taken in exactly one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record pulse ID R
     - Outcome
   * - R is an announced shot that is still open
     - Accepted and stored for that shot. A second accepted record for the same shot and source
       replaces the first. Between inputs the order of acceptance is free
   * - R is open, but more than 255 pulses after the oldest open shot
     - Held in its input until the older shots have closed, then tested again (its bank entry would
       otherwise share an address with an open shot)
   * - R is not yet announced and at most 255 pulses after the last announced pulse ID
     - Held in its input until the timing input announces R or passes it, then tested again
   * - R is more than 255 pulses after the last announced pulse ID
     - Dropped and counted in ``OUT_OF_WINDOW``
   * - R is at or before the last announced pulse ID, and not open
     - Dropped as late and counted in ``LATE_RECORDS``. This covers a shot that has closed, a shot
       whose close has been decided, and a pulse ID that the timing input passed over without
       announcing it

A shot stays open until its close is decided, also while it waits for a close slot, and the oldest open
shot is the oldest one whose close has not yet read the banks. Records are held, never dropped, from
reset until the bank sweep has ended and the first shot has been announced. A held record stalls its
own input only, and the register writes and reads behind it on input 0 wait with it. When shots fell
due during the sweep, the records held for the first of them are tested after its close is decided and
are counted as late, and those for the later ones are tested while those shots wait for their close
slot. Whether a record that reaches the crossbar within 3 cycles of its shot's announcement is tested
against the new or the previous last announced pulse ID is free. Records of one link are expected in
pulse order, so a held record never delays a record that must be in time for an earlier shot.

A record and the close of its shot can meet. The test is made after arbitration, a fixed number of
cycles before the bank write, and the close is decided early enough that every record that passes the
test is written before the close reads the bank. So every record is either used by its shot or counted
as late, never both and never neither. A record on an input with nothing ahead of it is tested within
7 ``clk`` cycles of the ``rx_clk`` edge that takes its last beat, one cycle later for each packet of
another input served first and 3 cycles later for each retry at a close, of which there is at most one
per close. The late event is the signal ``record_late`` of the write crossbar.

Shots
-----

Each announced pulse ID is queued as an open shot. The queue holds 32 shots.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case at the timing input
     - Outcome
   * - First announcement after reset
     - Queued as an open shot, whatever its pulse ID
   * - Pulse ID greater than the last announced one, queue not full
     - Queued as an open shot. A jump forward of any size is allowed
   * - Pulse ID equal to or less than the last announced one
     - Ignored and counted in ``TIMING_ORDER``, whether the queue is full or not
   * - Queue full
     - Ignored and counted in ``TIMING_OVERRUN``. That shot gets no veto word. Whether an announcement
       in the cycle of a close (29 cycles before the closing shot's veto word) finds the entry that the
       close frees is free

An ignored announcement does not change the last announced pulse ID.

The oldest open shot P falls due when the last announced pulse ID is at least P + ``DEADLINE``. A shot
that falls due closes at once, unless the previous close is less than 32 cycles old or the bank sweep
after reset has not ended. Closes are therefore at least 32 cycles apart. The due test is made in every
cycle, so a waiting shot stays open when ``DEADLINE`` is raised past it, unless its close has been
decided. Several shots that fall due together, after a jump in pulse ID or a change of ``DEADLINE``,
close 32 cycles apart in pulse order, so the k-th of them (k = 0, 1, ...) closes 32 k cycles after the
first. With one announcement every 32 cycles or slower no close waits.

The close of a shot reads the entry of every source, scores the shot in every enabled group and clears
the entries. The veto word of the shot leaves ``VETO_LATENCY`` cycles after the ``tim_valid`` cycle that
made it due, plus the cycles that its close waited for the previous close to be 32 cycles old. At exactly
one announcement every 32 cycles a backlog therefore stays, and at 4.5 MHz it drains by about 3.6
cycles a shot. ``VETO_LATENCY`` is a constant of the design,
at most 32, and is the same for every shot, every ``NUM_GROUPS`` and every announcement rate up to one
shot per 32 cycles. A write that lowers ``DEADLINE`` can make shots due without an announcement. They
close from the write on, 32 cycles apart, and their veto words then have no fixed latency.

Veto word
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - ``[47:0]``
     - Pulse ID of the shot
   * - ``[55:48]``
     - Bit g: group g vetoes the shot. Bits of groups at or above ``NUM_GROUPS`` are 0
   * - ``[63:56]``
     - Bit g: a source of group g is missing for this shot. Bits of groups at or above ``NUM_GROUPS``
       are 0

A disabled group gives 0 in both of its bits.

Scoring
-------

Each group takes two sources, A and B, chosen by ``SETUP``. Its feature vector x has eight elements:
x0 to x3 are features 0 to 3 of source A, x4 to x7 those of source B. A source is missing when no
record of it was accepted for the shot. The group keeps a running mean m and covariance C of x, and
the host loads the lower-triangular factor L of the precision matrix P, with P = L L\ :sup:`T`.

The 36 elements of a lower triangle are stored in row order, so element (i, j) with j <= i has the
index k = i (i + 1) / 2 + j: (0,0), (1,0), (1,1), (2,0), (2,1), (2,2), (3,0) and so on.

For a shot in which the group is enabled, with shift s and update shift u from ``SETUP``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Value
     - Definition
   * - d\ :sub:`i`
     - x\ :sub:`i` - floor(m\ :sub:`i` / 256), 16 bits signed. Both terms lie in 0 to 32767, so d always fits
   * - y\ :sub:`j`
     - sat16( floor( (sum over i = j to 7 of L(i,j) d\ :sub:`i`) / 2\ :sup:`s` ) ), which is element j of
       L\ :sup:`T` d, scaled. L(i,j) is 16 bits signed, the sum is exact, and sat16 limits to -32768 and 32767
   * - score
     - (y\ :sub:`0`\ :sup:`2` + ... + y\ :sub:`7`\ :sup:`2`) mod 2\ :sup:`32`, summed in a 32-bit
       accumulator that wraps
   * - overflow
     - 1 when the exact sum of squares is 2\ :sup:`32` or more, which is when the accumulator carries out
   * - veto
     - 1 when a source is missing or score > ``THRESHOLD``. In revision B0 also 1 when overflow is 1

Apart from rounding and saturation, the score is the squared length of L\ :sup:`T` d divided by
2\ :sup:`2s`, which is the squared Mahalanobis distance d\ :sup:`T` P d for the precision matrix that L
factors. As an example, P = [[1, 1], [1, 2]] on x0 and x1 has
L(0,0) = 1, L(1,0) = 1 and L(1,1) = 1. With s = 0, d = (0, 1) gives y = (1, 1) and score 2, and
d = (1, 0) gives y = (1, 0) and score 1. The overflow bit is held for the shot and sets the group's
bit of ``STATUS.OVERFLOW`` when both sources are present, whether the group is frozen or not. In
revision A0 it does not change the veto. In revision B0 it vetoes the shot in its own group, so a sum
of squares that wraps to a small score cannot pass, and the other groups' bits do not change.

After the score, and only when the group is enabled, both sources are present and the group's freeze
is off, the statistics take the shot:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Update
   * - C(i,j)
     - C(i,j) + floor( (d\ :sub:`i` d\ :sub:`j` - C(i,j)) / 2\ :sup:`u` ), 32 bits signed. The result lies
       between the old value and d\ :sub:`i` d\ :sub:`j`, so it fits
   * - m\ :sub:`i`
     - m\ :sub:`i` + floor( (256 x\ :sub:`i` - m\ :sub:`i`) / 2\ :sup:`u` ), 23 bits with 8 fraction bits

Both updates use the d of the same shot, from the mean before the update. A shot with a missing source
leaves the mean and covariance unchanged, because its missing features are not measurements.

Configuration sets
------------------

``L``, ``THRESHOLD`` and ``SETUP`` are shadow registers. A host write to them takes effect in the
shadow at once and never changes a shot in progress. A write to ``COMMIT`` copies all shadows of the
group into its active set at the next idle point, which is the first cycle in which the last close is at
least 32 cycles old (with shots 32 cycles apart, the cycle of the next close). The shot that closes in
that cycle and every later shot use the new set, and every earlier shot uses the old one.
``CONTROL.ENABLE`` and ``CONTROL.FREEZE`` also take effect at the next idle point, so one shot is never
scored half enabled or half frozen.
After ``rst_n`` the active set is zero, as the shadows are, so a group that is enabled without a
commit uses an L, a threshold and source selects of zero.

Both selects of a group may name the same source. Shadow, active set, control and commit registers
work whether the group is enabled or not. A group
can therefore be disabled, loaded, committed and enabled again in that order. Mean and covariance
writes also work in a disabled group.

Registers
---------

Registers are written and read with configuration packets on input 0. A write of a 64-bit value takes
effect within 8 cycles of reaching the head of the input FIFO on the clk side. Configuration packets act
in the order in which input 0 takes them, so a read that follows a write sees that write. Bits beyond a
register's fields are ignored on write and read as zero. Writes to read-only registers and fields are
ignored. A read of an unmapped address answers 0, and a write to it is ignored. A write never stalls
input 0. A read whose answer finds the readback queue full is dropped and counted in ``READ_DROPS``,
so input 0 is never held back by the readback output.

Global registers:

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x4D48_00nn
     - ``[31:16]`` 0x4D48, ``[7:0]`` NUM_GROUPS
   * - 0x0001
     - ``DEADLINE``
     - RW
     - 8
     - ``[4:0]`` deadline in pulses, 1 to 31. A value of 0 acts as 1 and reads back as 0
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0
     - ``[0]`` bank sweep ended (read only), ``[1]`` a shot has been announced since reset (read only),
       ``[15:8]`` OVERFLOW, bit g sticky per group, ``[16]`` LATE, sticky late-record flag in revision
       B0, reads 0 in revision A0
   * - 0x0010
     - ``SHOTS_CLOSED``
     - R
     - 0
     - ``[15:0]`` closes since reset
   * - 0x0011
     - ``LATE_RECORDS``
     - R
     - 0
     - ``[15:0]`` records dropped as late
   * - 0x0012
     - ``OUT_OF_WINDOW``
     - R
     - 0
     - ``[15:0]`` records dropped beyond the window
   * - 0x0013
     - ``READ_DROPS``
     - R
     - 0
     - ``[15:0]`` register reads dropped for a full readback queue
   * - 0x0014
     - ``TIMING_OVERRUN``
     - R
     - 0
     - ``[15:0]`` announcements ignored for a full queue
   * - 0x0015
     - ``TIMING_ORDER``
     - R
     - 0
     - ``[15:0]`` announcements ignored for a pulse ID that does not increase
   * - 0x0018 + N
     - ``REJECTED_N``
     - R
     - 0
     - ``[15:0]`` packets rejected on input N (N = 0 to 3)

Counters saturate at 0xFFFF. A write of 1 to a W1C bit clears it. A sticky bit that is set by the
hardware in the same cycle as it is cleared stays set.

In revision B0, ``STATUS.LATE`` is set by every record that is dropped as late, which is every record
that ``LATE_RECORDS`` counts, also once that counter has saturated. The flag is set no later than the
counter counts the record, so a ``STATUS`` read that follows a read showing the record counted finds
the flag set, unless a clear came in between. The flag stays set through later traffic and through
``rx_rst_n``, and is cleared by a write of 1 to ``STATUS[16]`` or by ``rst_n``. In revision A0 the bit
is never set.

Group registers, at 0x1000 + 0x100 g for group g (g below ``NUM_GROUPS``):

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 8 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 + k
     - ``L_k`` (k = 0 to 8)
     - RW
     - 0
     - Shadow of L elements 4k to 4k + 3, element 4k + n in ``[16n+15:16n]``, 16 bits signed
   * - 0x10
     - ``THRESHOLD``
     - RW
     - 0
     - ``[31:0]`` shadow threshold
   * - 0x11
     - ``SETUP``
     - RW
     - 0
     - Shadow ``[3:0]`` source A, ``[7:4]`` source B, ``[11:8]`` shift s, ``[15:12]`` update shift u
   * - 0x12
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` ENABLE, ``[1]`` FREEZE. Read also gives ``[8]`` ENABLE in effect, ``[9]`` FREEZE in effect
   * - 0x13
     - ``COMMIT``
     - RW
     - 0
     - A write of any value requests a commit. Read gives ``[0]`` commit pending
   * - 0x20 + i
     - ``MEAN_i`` (i = 0 to 7)
     - RW
     - 0
     - ``[22:0]`` m\ :sub:`i`, 15 integer and 8 fraction bits
   * - 0x40 + k
     - ``COV_k`` (k = 0 to 35)
     - RW
     - 0
     - ``[31:0]`` C element k in the triangle order above, 32 bits two's complement, with zeros above

Shadow registers read back the shadow. A host write to ``MEAN_i`` or ``COV_k`` in the cycle in which the
shot's update writes the same register wins over the update. An update reads each register up to two
cycles before it writes it, so a host write that lands in between is overwritten, and one that lands
earlier in the shot becomes the update's starting value. To load or read the statistics as one set,
set FREEZE and wait until FREEZE in effect reads 1.

Resets
------

Each reset asserts asynchronously and is released through a two-stage reset synchronizer in its own
domain. Either pin also stops the write side of every FIFO at once, in both domains, so no input takes
a beat and no answer is queued while either reset is asserted. The read sides get the other domain's
reset through a two-stage synchronizer on their own clock, because the logic behind them goes on
through that reset and must see their flags change only on its own edges. The FIFO pointers cross
through three synchronizer stages, one more than those carried resets, so a read side is already in
reset when a cleared pointer from the other side arrives. The storage words of a FIFO are cleared by
the reset of the domain that reads them, because only that domain uses them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every clk register returns to its reset value: queue empty, registers at reset, statistics zero,
       counters zero. All five FIFOs are emptied on both sides. A packet that an input had half taken
       is discarded up to its ``tlast``. A readback answer that ``rbk`` is sending finishes, and no answer
       that was queued before the reset is sent. The banks
       are then swept for 256 cycles from the first ``clk`` edge that takes ``tim_valid``, and a shot
       that fell due in the meantime gets its veto word 287 cycles after that edge. Records are held
       until the sweep has ended and a shot has been announced
   * - ``rx_rst_n`` alone
     - Every rx_clk register returns to reset: every input starts at a header beat, and ``rbk_tvalid``
       falls. All five FIFOs are emptied, so queued readback answers are lost. In the first three
       ``clk`` edges of the reset the clk side can still take records and reads that were whole in a
       record FIFO before the fall, and it uses them. The clk domain keeps its shots, registers and
       statistics. A read answered during the reset, or in the two ``clk`` edges after ``rx_rst_n``
       rises, is dropped and counted in ``READ_DROPS``
   * - both
     - Both of the above

``recN_tready`` falls as soon as either reset pin falls, and rises five or six ``rx_clk`` edges after
both pins are high again. By then the FIFO's read side has left reset as long as ``clk`` runs at least
as fast as ``rx_clk``, as it does at the rated clocks, so no input accepts a transfer while either side
of its FIFO is in reset. A source that offers a beat at the ``rx_clk`` edge at which ``rst_n`` falls
sees ``recN_tready`` change at that edge, and it can take the beat as transferred where the block does
not, or the other way round. Either way the packet's framing then differs between the two. The block
discards the source's next packet up to its ``tlast`` in the first case, and in the second it takes the
repeated beat as a header, which is rejected and counted in ``REJECTED_N`` unless it happens to be a
valid read on input 0. ``rbk_tvalid`` falls only with ``rx_rst_n``. ``tim_valid`` is taken from the third rising edge of ``clk`` after ``rst_n`` rises, when the clk
domain has left reset, and ignored before. The record sources share ``rx_rst_n`` and start with a header beat after it.

The minimum length of either reset is 32 ns at the rated clocks. Where a clock runs slower, the minimum
is the longest of 32 ns, four ``rx_clk`` periods and five ``clk`` periods. That is enough for both
two-stage synchronizers of a carried reset to see it. A shorter pulse can leave one domain out of reset.

In ``test_mode`` both reset synchronizers pass the pin, so scan shift and capture see the reset at once.
