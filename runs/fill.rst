Active and metal fill
=====================

The routed GDS carries no fill, and the kit's density rules are not part of the sign-off run. These
runs measured density with the kit's own deck (``run_drc.py --density_only``) on a routed layout of
this series taken before the reset trees, then added fill with ``make fill`` (``scripts/fill.py``),
which writes ``final_filled.gds`` beside ``final.gds``. The sign-off run still reads the unfilled GDS.

The script fills a layer only where it is under its minimum, in 50 um tiles under a target of 40%
(30% on TopMetal1), on the kit's filler datatypes. Activ fill stays out of every cell and SRAM, Metal1
fill stands between the rails of each row, and Metal2 to Metal5 fill keeps 0.8 um from drawn metal,
about twice the rule, because the extracted parasitics do not include fill. TopMetal2 belongs to the
chip and is never filled. The script also writes the L-shaped outline as the boundary, so that the
deck measures over the core and not over the notch.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Layer
     - Before, over the L
     - After
     - Minimum
     - Result after
   * - Activ
     - 34.1%
     - 36.1%
     - 35%
     - global pass
   * - GatPoly
     - 21.2%
     - 21.2%
     - 15%
     - pass, not filled
   * - Metal1
     - 30.1%
     - 38.2%
     - 35%
     - global pass
   * - Metal2
     - 17.0%
     - 21.3%
     - 35%
     - fail
   * - Metal3
     - 21.3%
     - 24.6%
     - 35%
     - fail
   * - Metal4
     - 19.4%
     - 26.9%
     - 35%
     - fail
   * - Metal5
     - 10.9%
     - 30.9%
     - 35%
     - fail
   * - TopMetal1
     - 5.7%
     - 36.1%
     - 25%
     - pass
   * - TopMetal2
     - 0%
     - 0%
     - 25%
     - left to the chip

No maximum-density rule failed before or after. The deck still marks 12 Activ and 12 Metal1 windows
after fill. Each overlaps the notch, and the deck's own ratio for each is 33% to 40%, above the
windows' 25% limit, so they look like the deck's handling of windows on an L-shaped boundary. That
was not proven.

The kit's fill rule tables (Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill, and off-grid) on the
whole filled die found no marker on the fill. The main deck on a 400 x 400 um window of logic, channel
and SRAM gave the same markers with and without fill (edge clipping and the SRAM's own pins). The main
deck was not run on the whole filled die, and neither sign-off's DRC nor its LVS has read it.

Run times: density deck 53 and 57 minutes, fill tables 41 minutes, ``make fill`` about 10 minutes at
4 threads.

What is open: Metal2 to Metal5 stay under their 35% minimum. The free area between the routes is
fragmented, and Metal2 to Metal4 cannot be filled over the SRAM block. A denser fill at the rule
spacing added 13% to 27% on Metal2 to Metal4 in a 200 um trial window, which would still leave Metal2
and Metal3 short over the die, and was not run through the deck.

Denser metal fill
-----------------

A trial on layout 13's GDS (``build/flow/final.gds``) looked at how far Metal2 to Metal5 can go at
the block. The script's own measure (the ``before`` and ``after`` lines of ``make fill``) was read,
not the kit's deck. Drawn metal inside the SRAMs' outlines covers 37.1% of Metal2, 40.5% of Metal3
and 47.3% of Metal4 there, against 11.2%, 15.9% and 11.1% over the rest of the die, so the rest must
reach about 34% on Metal2 for the die to reach 35%. Thin signal wires spread over the logic leave
little room once each keeps its spacing to fill.

The working copy kept 0.5 um instead of 0.8 um from drawn metal on Metal2 to Metal5 and filled in
three passes, with boxes of 5, 2 and 1 um at 0.42 um spacing, each pass in what the last one left.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - ``make fill``
     - Trial
     - Windows in the trial
   * - Metal2
     - 21.47%
     - 27.79%
     - 19.80% to 49.98%
   * - Metal3
     - 24.81%
     - 29.07%
     - 22.16% to 51.10%
   * - Metal4
     - 27.04%
     - 35.03%
     - 22.70% to 54.20%
   * - Metal5
     - 30.87%
     - 46.18%
     - 26.97% to 69.49%

Metal2 and Metal3 still miss their 35% minimum over the die, Metal2 to Metal4 keep 800 um windows
under the 25% window minimum, and the closer fill adds coupling that the extraction does not see.
Metal5 stays under the 75% window maximum. The trial is not kept. The block's
Metal2 and Metal3 density stays open for the chip's fill to make up.

