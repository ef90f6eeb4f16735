Monohull-SVC integration notes
==============================

Monohull-SVC is one flat hard block, ``monohull``, with an L-shaped outline whose northeast quarter is
left to the chip's event-link decoder. It uses Metal1 to Metal5 for signals and Metal5 and TopMetal1
for its grid. TopMetal2 over the block belongs to the chip. These notes give what the chip team needs
to place, power, clock, constrain and test it, and how a later metal-only change is made.

Figures marked *layout 15* come from the build made from a clean checkout of commit f92720b, with its
whole sign-off run, the checks run on it and its hand-off views.

Views
-----

``make handoff`` writes the views of the routed layout into ``build/handoff/a0``. The GDS, netlist and
spare-cell map are copies of what the layout flow wrote, the parasitics are those of the sign-off run,
and the router writes the abstract, the timing views and the constraints from the final database. The
pin check at the end compares the abstract with the netlist and the specification. None of these files
is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``monohull.gds``
     - The routed layout with the cells and SRAMs merged in, without fill
   * - ``monohull.lef``
     - Abstract: 487 signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` on TopMetal1, Metal1 to
       Metal5 and TopMetal1 closed over the L except round the pins, the L on the overlap layer, and
       nothing on TopMetal2
   * - ``monohull_<corner>.lib``
     - One cell per corner (``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``) in
       functional mode, with the port checks and delays, the clock tree paths, pin loads and limits.
       Each corner is written in a router session of its own, on that corner's parasitics, so no
       corner's delays leak into another
   * - ``monohull.v``
     - Routed netlist with the scan chains and spare cells, without supply ports
   * - ``monohull_<corner>.spef``
     - The parasitics that sign-off timed, at the same three corners. One extraction serves all
       three, and the capacitance unit carries the corner's scale (1.12 at slow, 0.88 at fast)
   * - ``monohull_func.sdc``, ``monohull_shift.sdc``
     - Each mode's constraints as they apply to the built tree, with the port delays counted from a
       named register clock pin
   * - ``spares.csv``
     - Spare-cell map (A0 only)
   * - ``lef_pin_check.txt``
     - Result of the pin check

The timing views come from the router's timer, which differs a little from sign-off's. On the same
parasitics it reads the worst setup path at slow as -0.05 ns, where sign-off reads +0.041 ns, and the
worst hold at fast as +0.04 ns against sign-off's +0.068 ns (layout 15).
Paths inside the block are not part of the views.

Outline and notch
-----------------

The outline is sized from the instance area at RTL freeze. The die is a box of 3,238.08 x 2,646.00 um with its northeast
quarter removed, so the notch is 1,619.04 x 1,323.00 um and its inner corner stands at (1,619.04,
1,323.00) from the lower left corner. The L covers 6.426 mm2, of which the core takes 6.300 mm2. The
abstract states the L on the overlap layer, so a placer can put the event-link decoder into the notch,
and every obstruction stays inside the L. The SRAMs stand in the southeast quarter under the notch
and reach 40.32 um west of its inner corner (layout 15).

Pins
----

Every signal pin is 0.8 um deep from its edge and 0.2 um wide, on the track grid. The places are
layout 15's, from its routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 10 44

   * - Ports
     - Edge
     - Layer
     - Place (layout 15, um)
   * - ``rec0_*``
     - West
     - Metal3
     - y 2,108.72 to 2,622.16
   * - ``rec1_*``
     - West
     - Metal3
     - y 1,587.50 to 2,100.94
   * - ``rbk_*``, ``rx_clk``, ``rx_rst_n``
     - West
     - Metal3
     - y 1,066.28 to 1,579.72
   * - ``rec2_*``
     - West
     - Metal3
     - y 545.06 to 1,058.50
   * - ``rec3_*``
     - West
     - Metal3
     - y 23.84 to 537.28
   * - ``clk``, ``rst_n``, ``tim_*``
     - Notch, west inner edge
     - Metal3
     - y 1,330.46 to 1,575.52, ``clk`` nearest the inner corner
   * - ``veto_*``
     - Notch, south inner edge
     - Metal2
     - x 1,625.18 to 1,763.14
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, western half
     - Metal2
     - x 43.10 to 1,575.94, ``scan_in[n]`` beside ``scan_out[n]``

The timing and veto pins face the event-link decoder across the notch edges, and the record and
readback pins face the receivers at the west pads. The layout flow draws the notch's obstructions one
spacing back from the notch edges, so the pins on those edges touch none of them, and the router
leaves no marker there (layout 15).

Supply
------

The block's supply pins are its TopMetal1 straps. Each is 2.2 um wide, the straps of one net stand
75.6 um apart, and a ``VSS`` strap stands 37.8 um from each ``VDD`` strap. They run from y 11.12 um to
2,634.88 um in the western half (the ``VSS`` straps 0.41 um further at each end) and to 1,321.36 um
under the notch (layout 15). Below them Metal5 straps join the rails and the SRAMs' Metal4 supply
pins. The chip joins the block from its TopMetal2 grid, which runs horizontally, with TopVia2 arrays
wherever a TopMetal2 strap crosses a pin of its own net (in OpenROAD a macro grid with only
``add_pdn_connect`` between TopMetal1 and TopMetal2). Every strap must be joined, since the block's
drop was measured with a source on every pin shape.

The chip's target is a static drop of 3% per rail, and the drops of the levels add. The block's own
share is what sign-off measured with ideal sources on its TopMetal1 pins, so the chip's grid, from the
bumps to those pins, may take the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rail, layout 15
     - Block drop
     - Share of 3%
     - Left to the chip
   * - ``VDD``
     - 2.16 mV, 0.18%
     - 6%
     - 2.82%, 33.8 mV
   * - ``VSS``
     - 2.31 mV, 0.19%
     - 6%
     - 2.81%, 33.7 mV

The drop was taken at the typical corner (1.20 V) on the power of the sustained workload, 157.4 mW, or
about 131 mA per rail (layout 15).

Clocks
------

The block has two clocks, asynchronous to each other. ``clk`` runs the 16 SRAMs and everything from
the record FIFOs' read sides to the veto output, and ``rx_clk`` runs the record inputs and the
readback output. Both run at 25 MHz in scan shift. The insertion delay below is from the pin to the
registers' clock pins on extracted wires (``make clock-report``, layout 15). The timing views carry
the tree as clock tree paths. At slow and the smallest input slew these are 0.86 to 3.20 ns for
``clk`` and 0.85 to 0.99 ns for ``rx_clk`` (layout 15).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 30 30

   * - Clock
     - Frequency
     - Registers
     - Insertion at slow, min / mean / max
     - Insertion at fast, min / mean / max
   * - ``clk``
     - 160 MHz
     - 19,980
     - 0.929 / 2.360 / 3.093 ns
     - 0.445 / 1.147 / 1.476 ns
   * - ``rx_clk``
     - 125 MHz
     - 4,145
     - 1.074 / 1.120 / 1.163 ns
     - 0.488 / 0.537 / 0.579 ns

The SRAMs hang on an early branch of ``clk``, so that their long input hold is met and the read has
time to spare. The lead of the SRAM clock over its bank controller's registers is 1.292 to 1.433 ns at
slow and 0.536 to 0.715 ns at fast, inside the 0.97 to 3.3 ns and 0.479 to 1.76 ns that the
specification derives (layout 15). The registers behind the ports lie within 0.055 ns of their
clock's mean arrival at slow.

The port budgets count from the mean arrival of the clock at the block's registers, so the chip
balances its side of each interface against that mean, about 2.36 ns for ``clk`` and 1.12 ns for
``rx_clk`` at slow. The written constraints name one register clock pin per clock as the reference.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Domain
     - Use
   * - ``rst_n``
     - ``clk``
     - Active low, asserted asynchronously, released through a two-stage synchronizer and carried into
       ``rx_clk``. Minimum length 32 ns. ``tim_valid`` is taken from the third rising edge of ``clk``
       after the release
   * - ``rx_rst_n``
     - ``rx_clk``
     - Active low, asserted asynchronously, released through a two-stage synchronizer and carried into
       ``clk``. Minimum length 32 ns, and shared with the record sources

The paths from the reset pins to the synchronizers are bounded to 6.25 ns and have no hold relation.
In ``test_mode`` the synchronizers pass the pins, and the tester holds both resets high while it
shifts. The interface specification, section Resets, gives what each reset alone does.

Port budgets
------------

In functional mode every input is driven by an ``sg13g2_buf_4``. Each port's delay outside the block
is given against its clock, and the minimum is 0 ns for all of them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 20

   * - Ports
     - Clock
     - Direction
     - Delay outside, max
     - Load
   * - ``tim_valid``, ``tim_pulse_id``
     - ``clk``
     - in
     - 2.2 ns
     - 20 fF
   * - ``veto_valid``, ``veto_data``
     - ``clk``
     - out
     - 2.5 ns
     - 20 fF
   * - ``recN_tdata``, ``recN_tvalid``, ``recN_tlast``
     - ``rx_clk``
     - in
     - 4.0 ns
     - 30 fF
   * - ``recN_tready``
     - ``rx_clk``
     - out
     - 3.6 ns
     - 30 fF
   * - ``rbk_tdata``, ``rbk_tvalid``, ``rbk_tlast``
     - ``rx_clk``
     - out
     - 3.6 ns
     - 30 fF
   * - ``rbk_tready``
     - ``rx_clk``
     - in
     - 4.0 ns
     - 30 fF

``test_mode`` and ``scan_en`` are held at 0 in functional mode. ``scan_in`` and ``scan_out`` are
bounded to 6.25 ns there. In shift mode each scan port is timed against its own chain's clock with 10
ns outside the block at a 40 ns period, and the functional ports are bounded to 6.25 ns. Both modes
derate cells and wires by 5% either way.

Scan
----

Every flop is a scan flop on one of 16 chains, and no chain mixes the two clocks. In shift mode
``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz and both resets are held high.
``scan_en`` is also the test enable of every clock gate, so every gate is open while it shifts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Chain n, ``scan_in[n]`` to ``scan_out[n]``
     - Clock
     - Flops, layout 15
   * - 0
     - ``rx_clk``
     - 1,381
   * - 1 and 2
     - ``rx_clk``
     - 1,382 each
   * - 3, 6, 9 and 12
     - ``clk``
     - 1,535 each
   * - 4, 5, 7, 8, 10, 11, 13, 14 and 15
     - ``clk``
     - 1,536 each

The longest chain takes 1,536 shift cycles, 61.4 us at 25 MHz. ``make scan-shift`` shifts a pattern
through every chain of the layout netlist. The chains hold the 254 spare flops too.

Spare cells
-----------

The block holds 1,524 spare cells, 1.03% of its 147,847 instances (layout 15). Each of the 254 squares
of 150 um whose rows have room for a cluster holds one cluster of each type (``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_a21o_1`` and the scan flop
``sg13g2_sdfrbpq_1``). The gates' inputs are tied to tie cells or a supply net and their outputs are
open. The flops sit on ungated ``clk`` leaves of at most eight sinks and are stitched into the chains.

``spares.csv`` has one row per spare: ``instance``, ``type``, ``master``, ``x_um`` and ``y_um`` (the
cell's placed location), and for a flop its clock ``leaf``, ``chain`` and ``position`` in the chain.
For a metal-only change, take the nearest spare of each type that the change needs, lift its inputs
from the tie cells, wire it in and reroute only the touched nets. No cell moves and the base layers
stay as they are. A spare flop already has its clock and scan connection, so only its data and output
are wired. ``make spare-check`` holds the map to the layout.

Fill and density
----------------

The delivered GDS carries no fill. Its densities over the L, as ``scripts/fill.py`` measures them
before and after its fill (layout 15), are below against the kit's minimum. ``make fill`` adds fill to
a copy where a layer is short, keeping 0.8 um from drawn metal on Metal2 to Metal5 because the
extracted parasitics leave fill out. The sign-off run read the GDS without fill, and so does the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 18

   * - Layer
     - Delivered
     - With ``make fill``
     - Minimum
   * - Activ
     - 34.5%
     - 36.2%
     - 35%
   * - GatPoly
     - 20.8%
     - 20.8%
     - 15%
   * - Metal1
     - 30.8%
     - 38.5%
     - 35%
   * - Metal2
     - 17.6%
     - 21.6%
     - 35%
   * - Metal3
     - 22.2%
     - 25.2%
     - 35%
   * - Metal4
     - 19.8%
     - 27.2%
     - 35%
   * - Metal5
     - 10.4%
     - 31.8%
     - 35%
   * - TopMetal1
     - 5.8%
     - 36.0%
     - 25%
   * - TopMetal2
     - 0%
     - 0%
     - 25%, the chip's

The chip's fill must therefore bring Metal2 to Metal5 up to their minimum over the block, and
TopMetal2 over the block is left to the chip. Over the SRAMs Metal2 to Metal4 cannot be filled. The
run record Active and metal fill gives the kit deck's figures for an earlier layout.

Revision B0
-----------

B0 is the metal-only respin of A0 with the two changes of the specification, section Scan, spares and
the metal-only respin. It is made from A0's database by these steps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make b0-source``
     - Applies the RTL change, a patch in ``eco/``, to a copy of the sources
   * - ``make eco-b0``
     - Wires the chosen spares on A0's database and reroutes the touched nets into ``build/b0/eco``
   * - ``make xor-b0``
     - XOR of the Active, poly, implant and contact layers against A0, which must be empty
   * - ``make equiv-b0``
     - Proves the B0 netlist equal to the changed RTL
   * - ``signoff run signoff/monohull_b0.toml``
     - The whole sign-off against the same limits, with A0's placement, base layers, pins, outline and
       clock tree held frozen
   * - ``make handoff`` with ``HANDOFF_LAYOUT_DIR=build/b0/eco``, ``HANDOFF_DIR=build/handoff/b0``,
       ``HANDOFF_SIGNOFF_DIR=build/signoff/monohull_b0`` and an empty ``HANDOFF_SPARE_MAP``
     - B0's views, with the same pin check

On layout 15 the ECO wires four ``sg13g2_a21o_1`` spares, three for the first change and one for the
second, and no cell is added, removed, moved or resized. The XOR of the base layers is empty.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Spare
     - Place (layout 15, um)
   * - 1, veto group 0
     - ``spare_8_10_a21o``
     - (1,270.56, 1,576.26)
   * - 1, veto group 1
     - ``spare_6_4_a21o``
     - (970.56, 676.62)
   * - 1, veto group 2
     - ``spare_3_14_a21o``
     - (520.80, 2,173.50)
   * - 2, status register
     - ``spare_3_10_a21o``
     - (520.80, 1,576.26)

B0 keeps the outline, pins, supply straps and clock tree of A0, so the chip's floorplan and grid take
it unchanged. Its timing views and parasitics replace A0's.

Revision C0
-----------

C0 is a full-layer revision with B0's behaviour and clock gates in front of most registers (the
specification, section Revision C0 clock gating). It keeps A0's die, notch, pins and SRAM places
exactly: ``make c0-checks`` holds C0's abstract to A0's pin by pin, in size, outline, layer and shape,
and the SRAMs' places to A0's (``scripts/footprint_check.py``). The chip's floorplan and grid therefore
take C0 unchanged, and ``make handoff`` writes its views into ``build/handoff/c0``.

Its clock tree runs through the gates, so its insertion is longer than A0's, and the chip balances its
side of each interface against C0's own means. On C0 layout 2 these are, on extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Clock
     - Registers
     - Insertion at slow, min / mean / max
     - Insertion at fast, min / mean / max
   * - ``clk``
     - 20,002
     - 1.194 / 2.642 / 3.550 ns
     - 0.591 / 1.273 / 1.633 ns
   * - ``rx_clk``
     - 4,145
     - 1.459 / 1.496 / 1.544 ns
     - 0.636 / 0.667 / 0.710 ns

The registers behind the ports lie within 0.119 ns of their clock's mean at slow. The SRAM lead is at
least 1.259 ns to the pin registers and at most 1.541 ns to the capture registers at slow, and at least
0.495 ns and at most 0.720 ns at fast. C0's timing views and parasitics replace A0's, and its spare map
is its own (``build/c0/flow/spares.csv``).
