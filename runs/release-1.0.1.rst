Release 1.0.1: one run from a fresh clone without a build folder
=================================================================

Release 1.0 failed in a plain clone, because the Makefile resolved the ``build/`` link when it was read
and gave the equivalence job an empty root before ``build/`` existed. Commit c467a77 takes the
checkout's own ``build/`` path instead, and ``.ci/run`` stops making ``build/`` first. Release 1.0.1 is
commit c25dfa5, which also holds the B0 bench's two new tests and the clock report's split SRAM lead.

The run was one piece, at eight threads, in a clone of c25dfa5 placed beside a copy of the locked limits,
so that the lock check applied, with no ``build/`` folder and no link. Nothing else ran in that clone.

.. code-block:: text

   git clone <repository> rel101 && cd rel101 && git checkout c25dfa5    (no build/ afterwards)
   make signoff THREADS=8                                               65 min 47 s, exit 0
   make handoff THREADS=8                                               1 min 29 s, exit 0
   signoff run signoff/monohull.toml --release -j 8 --out build/signoff/release_monohull        29 min 5 s, exit 0
   signoff run signoff/monohull_b0.toml --release -j 8 --out build/signoff/release_monohull_b0  29 min 44 s, exit 0

Results
-------

A0's final DEF is byte for byte that of release 1.0 (layout 15), and the sign-off figures are the same to
the last digit. B0's ECO took the same four spare gates, and ``runs/signoff.csv``, which the runs rewrite,
came out as committed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - B0
   * - ``make signoff`` verdict
     - SIGNOFF PASS, 29 checks (lock included)
     - SIGNOFF PASS, 30 checks (lock, frozen and goals included)
   * - ``signoff run --release`` verdict
     - SIGNOFF PASS, 30 checks (lock and record included)
     - SIGNOFF PASS, 31 checks (lock, frozen, goals and record included)
   * - Worst setup and hold
     - +0.040952 ns (slow), +0.068251 ns (fast)
     - the same
   * - Power on the workload, static drop
     - 157.43 mW, 0.19% (2.315 mV)
     - 157.43 mW, 0.19%
   * - Cells added, moved or resized
     - 
     - 0, 0 and 0; 3 spare gates for change 1 and 1 for change 2
   * - Base-layer XOR against A0, proof against the patched RTL
     - 
     - 0 polygons, EQUIVALENT
   * - Mutants caught, control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - SRAM lead to pin registers (least) and to capture registers (most)
     - 1.295 and 1.448 ns at slow, 0.537 and 0.712 ns at fast
     - the A0 tree
   * - LEF pin check of the hand-off views
     - 7 of 7
     - 7 of 7

The project's own checks all passed: both proofs, the four-state reset check (1,299 samples, none
unknown), the scan shift through 16 of 16 chains, the floorplan check with no gcell over capacity before
the tree, the capacity probe, the route check (no router marker), the spare check (1,524 cells, 1.03%,
254 of 254 squares) and the clock report. ``runs/signoff-release-1.0.1.txt`` holds excerpts of the logs.

What was not done
-----------------

The clone's CI was not run in that clone. CI ran on its own clean checkout (README, section Running it).
Revision C0 was not part of this release. Its checks were run in the project's folder (section Revision
C0 of the README).
