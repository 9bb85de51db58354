Release sign-off runs (S-tile-5, S-top-4, S-tile-6, S-top-5)
============================================================

Commit 8f08b93 added the three-lane sweep and held boundary row to ``tile_seq`` and ``tile_seq_sweep``, for the failing test lanes3. The code elaborates only at LANES = 3, and the tile synthesized at LANES = 2 gives a netlist byte-identical to the frozen RTL's. Both levels were rebuilt from it with the committed flow (tile run R7 and top run T12 again, at the flow's pinned thread counts), and with ``signoff/pending`` empty they were signed off with ``signoff run --release``, which fails on any open item and holds the main figures to ``runs/signoff.csv``.

First release runs (S-tile-5, S-top-4)
--------------------------------------

On commit 8f08b93, the tile and then the top (whose run began at b20e542, which changed only the own power check):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1378 s
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  ir           2 of 2 items passed, 1417 s
   PASS  mutants      2 of 2 items passed, 3130 s
   PASS  drc          3 of 3 items passed, 3916 s
           note: the deck ran on 351 of the die's 1752 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the record of S-tile-4 and S-top-3 to the last digit (tile setup +33.4 ps, hold +7.9 ps, 57.07 mW; top setup +39.6 ps, hold +8.3 ps, 349.05 mW), so the rebuilt layouts are those that were signed off before.

Bench change and second release runs (S-tile-6, S-top-5)
--------------------------------------------------------

The bench's ``boundary_jump`` run now holds its last boundary packet back until 3,000 core cycles after the previous step's end states, and then requires at most 256 stall cycles in every tile's ``STATUS`` for that step. It catches a survivor of the top's mutant draw (``bnd_buffer``'s step count with bit 0 inverted), which now hangs the run. Partial runs (``--only bench,mutants``) gave the top 27 of 30 over all modules (was 26) and 16 of 20 in control logic, and the tile 29 of 30 and 16 of 20, as before. The 12 runs took 24.8 s together.

On commit 2fc9bc9 (the top's run began at 037240f, which changed only CI), the tile and then the top:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  bench        16 of 16 items passed, 215 s
   PASS  ir           2 of 2 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 3579 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are again those of the record. The whole reports are ``runs/signoff/fvs_tile_release.txt`` and ``runs/signoff/fvs_top_release.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (S-tile-6)
     - Top (S-top-5)
   * - setup, hold (ps)
     - +33.4, +7.9
     - +39.6, +8.3
   * - power under the virus (mW)
     - 57.07
     - 349.05
   * - step at two lanes (lane-cycles, goal at most 16,800)
     - (top only)
     - 16,514
   * - surviving mutants, all modules and control logic
     - 1 and 4
     - 3 and 4

Surviving mutants
-----------------

Both levels pass the mutant bars, but twelve mutants of the two draws survive the bench. Each was studied from the specification for a stimulus that the existing runs could carry. The reasons below are judgments, not proofs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Draw
     - Mutant
     - Why no run catches it
   * - tile 30
     - ``lane``: a face-only or idle iteration also asks for lambda
     - It only lengthens a stall that is already running; cases with tile 0 at 8 cells against 40 and 64 did not expose it.
   * - tile 99
     - ``tile_seq``: wave-speed parity stuck at 0
     - The lanes run in lockstep, so a step's wave speeds are complete before the next step's begin.
   * - tile 102
     - ``fvs_tile``: a solver request of the ``cons`` memory inverted while the solver is held
     - During a stall the request repeats the same access of the same row with the same data.
   * - tile 105
     - ``rcp_sqrt``: valid bits not reset
     - The 16-stage pipeline empties itself within a reset of the specified minimum length (20 core cycles).
   * - tile 107
     - ``tile_seq_sweep``: a row taken as ready before its lane's first write
     - Probably the wall-ghost case, whose row is the end cell's own row, which the same iteration checks anyway.
   * - top 11
     - ``fp_add``: one mantissa bit ignored in the infinity test
     - Needs an infinity against a large finite value of the opposite sign in that adder; not built from the host.
   * - top 15
     - ``clock_gate``: test enable stuck at 0
     - ``scan_en`` is 0 in every functional run; sign-off's analysis that would set it aside does not finish at this size.
   * - top 26
     - ``fp_lzc``: one node of the FMA's leading-zero count stuck at 1
     - Needs one cancellation pattern in that one FMA; not attempted.
   * - top 91
     - ``tile_port``: request free inverted
     - The top holds row accesses until a tile is idle, so no request arrives while the tile is busy.
   * - top 95
     - ``tile_seq_sweep``: the write count steps by 5
     - With two lanes in lockstep no lane reads more than a row ahead of the writes once a stage's first rows are ready; cases of 8 to 12 cells with several splits did not expose it.
   * - top 102
     - ``tile_seq_speed``: a read while the speed pass is idle
     - It adds reads and shared-unit issues only while the tile is idle; a trial with a very fast gas past ``CELLS`` did not expose it.
   * - top 109
     - ``mbist``: compare valid stuck at 0 in tile 3
     - Shows only when a memory of tile 3 fails; the one injected fault is in tile 2.

Not checked here
----------------

- The deck ran on the default draw of windows only; other draws are in ``signoff_third.rst``.
- The own checks were run again on the rebuilt layouts by CI on a clean clone (36 passed, 0 failed).
