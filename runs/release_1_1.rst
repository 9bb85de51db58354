Release 1.1
===========

Release 1.1 is commit 8c0c9b9, released again with patch 25 (``25-speed-pass-hold``). The patch fixes a fault found after the first release, a BIST packet or a tile register write right behind a host ``SPEED`` write (README, section Release 1.1), and changes the top alone. The top was therefore laid out again from the patched copy, with the released pins and the released west column, on the released outline (ECO run E8, ``runs/eco_top.rst``). The tile is the ECO'd tile of the first release (E1), whose DEF files are the same, byte for byte, in the working build and in this run.

A new checkout of 8c0c9b9, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff check-handoff`` whole, in 227 min 42 s of wall time (``make signoff`` 220 min 4 s, the hand-off 7 min 38 s). Both passed. The run signed off ``fvs_tile_eco`` and then ``fvs_top_eco`` under the release bars (runs S-tile-16 and S-top-13), with nothing open in ``signoff/pending``. The top DEF of this run is the same, byte for byte, as that of the working build from which the figures were recorded (runs S-tile-15 and the partial record on E8, ``runs/README.rst``). The release shared the machine with the deck's further draws of the top (``runs/drc_seeds_1_1.rst``), so its times are longer than the first release's.

Sign-off with patch 25
----------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 365 s
           note: placement: frozen.except allows 157 changes
   PASS  drc          3 of 3 items passed, 2526 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3574 s
   PASS  ir           2 of 2 items passed, 3989 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 422 s
   PASS  ir           2 of 2 items passed, 2495 s
   PASS  mutants      2 of 2 items passed, 5112 s
   PASS  drc          3 of 3 items passed, 7171 s
           note: the deck ran on 295 of the die's 1474 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First release, tile (S-tile-11)
     - With patch 25, tile (S-tile-16)
     - First release, top (S-top-9)
     - With patch 25, top (S-top-13)
   * - setup, hold (worst of both modes and corners)
     - +35.4 ps, +6.3 ps
     - +35.4 ps, +6.3 ps
     - +25.6 ps, +9.5 ps
     - +82.9 ps, +9.6 ps
   * - static IR drop at the virus power (limit)
     - 0.36 % (0.8 %)
     - 0.36 % (0.8 %)
     - 0.79 % (1.6 %)
     - 0.78 % (1.6 %)
   * - power under the virus
     - 45.90 mW
     - 45.90 mW
     - 282.27 mW
     - 282.18 mW
   * - cells, synthesized (sign-off's count)
     - 44,745
     - 44,745
     - 36,279
     - 36,120
   * - wire
     - 343,540 um
     - 343,540 um
     - 511,891 um
     - 525,636 um
   * - mutants caught, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench time, as the bench check notes it (over 40 s slows the gatesim and mutants checks)
     - 
     - 54 s
     - 25.5 s
     - 57 s
   * - step (``FIGURE step_cycles`` x ``FIGURE lanes``)
     - 16,512 x 1
     - 16,512 x 1
     - 16,512 x 1
     - 16,512 x 1

The bench times are those that the bench check notes, here beside other runs on a loaded machine. The top's draw has the survivors of its draw on E7 (``runs/README.rst``, run S-top-12): top 2, 22 and 26, and the control survivors 91 and 99. Each is caught by the tile bench or proved equivalent (README, section Open and unchecked). The whole reports are ``runs/signoff/fvs_tile_eco_release.txt`` and ``runs/signoff/fvs_top_eco_release.txt``, which replace those of the first release (in the history at 5d3ecd7).

Own checks and hand-off with patch 25
-------------------------------------

Every own check that ``make signoff`` runs passed on the ECO's layouts: scan shift through every chain of both netlists, reset from an unknown state on both, MBIST on the tile's netlist with and without a fault in each memory, the virus ratio (1.442, as before) and its split by unit, IR at every placement (at most 1.10 % at 1.25 times the virus power, as before), the SLVT share (tile 4.4 %, top 5.2 %; first release 4.4 % and 5.7 %), flat timing across both levels (setup +28.7 ps, hold +6.4 ps; in shift +246.8 ps and +6.4 ps; first release +9.1 ps, +6.4 ps, +290.0 ps), and the equivalence of both routed netlists with the patched RTL (exit 0 each, the top's with ``golden_x: free``). ``make handoff`` wrote 21 files (470.0 MB) and a manifest that names commit 8c0c9b9 as clean and every file but the two common SDC files as read by a passing sign-off run. ``make check-handoff`` passed all 35 items. The top's lines of its timing part:

.. code-block:: text

   PASS timing   fvs_top flow slow              setup +78.2 ps, hold +28.0 ps, flow's final report +77.4 and +28.0 ps (0.8, 0.0)
   PASS timing   fvs_top flow fast              setup +321.4 ps, hold +9.8 ps, flow's final report +321.5 and +9.9 ps (-0.1, -0.1)
   PASS timing   fvs_top shift slow             setup +246.8 ps, hold +28.0 ps
   PASS timing   fvs_top flow slow (flow's timer) setup +77.4 ps, hold +28.0 ps, flow's final report +77.4 and +28.0 ps (-0.0, -0.0)
   PASS timing   fvs_top flow fast (flow's timer) setup +321.5 ps, hold +9.9 ps, flow's final report +321.5 and +9.9 ps (-0.0, -0.0)
   PASS timing   fvs_top flow typical (flow's timer) setup +276.0 ps, hold +19.2 ps, flow's final report +276.0 and +19.2 ps (0.0, 0.0)

The tile's lines are those of the first release. Sign-off's own timing of the top reads +82.9 ps. The hand-off's self-test (``make check-handoff-self-test``) was not run in this checkout.

After the release
-----------------

A host ``STEPS`` write during a run, found by reasoning from a counterexample of the surroundings proofs, was then run in the top-level testbench (``tests/steps_write``, ``make check-steps-write``). It fails on the frozen RTL and on the patched copy of this release alike: a write equal to the steps completed ends the run with stages still in the tiles, and the next ``SPEED`` write is lost at a busy tile, and a write below them leaves the run active until a core reset. It is listed in ``signoff/pending``, and the interface and the integration notes (section Run length) ask the host to write ``STEPS`` only while no run is active. The test changes neither the RTL, the patches nor the layouts.

First release, 5d3ecd7
----------------------

Release 1.1 was first released as commit 5d3ecd7. A new checkout of that commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff check-handoff`` on the machine's installed tools, whole, in 102 min 23 s of wall time (``make signoff`` 98 min 47 s, the hand-off 3 min 36 s). Both passed. The make targets rebuilt both levels of release 1.0 from the frozen RTL and scripts, applied the patches of ``eco/`` to a copy of the sources, patched the routed tile (ECO run E1) and laid the patched top out again (E6), signed off ``fvs_tile_eco`` and then ``fvs_top_eco`` under the release bars (runs S-tile-11 and S-top-9), ran the project's own checks on the ECO's layouts, and built and read back the hand-off views. A first start of this run with ``--record`` added was stopped within a minute, since sign-off refuses that option in a release run, and the run was started again from an emptied build folder and a cleaned checkout.

The first release commit, 57e892c, passed the same ``make signoff`` (runs S-tile-10 and S-top-8, 91 min 41 s), but its read-back failed one of 29 items: the top's slow setup in the layout's mode read +15.1 ps in ``sta`` against +7.4 ps in the flow's final report, where the check then allowed 5 ps. The cause is the timers, not the views. The flow's timer adds delay where inputs of one gate switch together, 6.6 ps of it on one ``OA33x2`` of that path at the same input slew and load, and ``sta`` does not. Read by the flow's own timer, the same hand-off gives +7.4 ps. Since 5d3ecd7 the read-back holds the flow's timer to the final report within 1 ps at every corner of both levels, and ``sta`` to no failing end (``doc/integration.rst``, section Read-back). Between the two release commits the bench also gained the case ``partner_host`` in its ``partner`` run, and ``make check-mutant-proofs`` two more proofs. The RTL, the patches and the layouts are those of 57e892c: both levels' DEF files of this run are the same, byte for byte, as those of the working build, which matched the first release run's (``runs/drc_seeds_1_1.rst``).

Before 57e892c, two starts did not get through. At commit 0e44421 sign-off refused ``--record`` in a release run ("CI and releases compare figures with the record; write it in a run of your own"), so the figures were recorded first in runs of our own (commit 51b819e). At commit 620ba03 the tile passed (SIGNOFF PASS fvs_tile_eco, 30 checks), and then ``eco-top`` stopped because the release's tile views, from which the release's top and so the pins come, were not built in a clean checkout (fixed in fb2247d).

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 162 s
           note: placement: frozen.except allows 157 changes
   PASS  drc          3 of 3 items passed, 892 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 2676 s
   PASS  drc          3 of 3 items passed, 3546 s
           note: the deck ran on 295 of the die's 1474 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, tile (S-tile-8)
     - Release 1.1, tile (S-tile-11)
     - Release 1.0, top (S-top-7)
     - Release 1.1, top (S-top-9)
   * - setup, hold (worst of both modes and corners)
     - +35.4 ps, +6.3 ps
     - +35.4 ps, +6.3 ps
     - +23.3 ps, +7.4 ps
     - +25.6 ps, +9.5 ps
   * - static IR drop at the virus power (limit)
     - 0.36 % (0.8 %)
     - 0.36 % (0.8 %)
     - 0.76 % (1.6 %)
     - 0.79 % (1.6 %)
   * - power under the virus
     - 45.89 mW
     - 45.90 mW
     - 282.20 mW
     - 282.27 mW
   * - cells, synthesized (sign-off's count)
     - 44,607
     - 44,745
     - 36,354
     - 36,279
   * - cells placed, fill and taps aside
     - 49,402
     - 49,733
     - 75,460
     - 74,161
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 
     - 488, 157, 0, 0; 998
     - 
     - laid out again: 11,089, 12,388, 25,422, 63,067; 81,792
   * - mutants caught, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (26 of 30 in S-top-8)
   * - bench time (``rtl_simulation_s``, limit 40 s)
     - 
     - 
     - 
     - 25.5 s
   * - step (``FIGURE step_cycles`` x ``FIGURE lanes``)
     - 16,512 x 1
     - 16,512 x 1
     - 16,512 x 1
     - 16,512 x 1

The whole reports are ``runs/signoff/fvs_tile_eco_release.txt`` and ``runs/signoff/fvs_top_eco_release.txt``.

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

Every own check that ``make signoff`` runs passed on the ECO's layouts: scan shift through every chain of both netlists, reset from an unknown state on both, MBIST on the tile's netlist with and without a fault in each memory, the virus ratio (1.442, as in 1.0) and its split by unit, IR at every placement (at most 1.10 % at 1.25 times the virus power, as in 1.0), the SLVT share (tile 4.4 %, top 5.7 %; 1.0: 4.0 % and 4.9 %), flat timing across both levels (setup +9.1 ps, hold +6.4 ps; in shift +290.0 ps and +6.4 ps; 1.0: +5.8 ps, +6.4 ps, +283.7 ps), and the equivalence of both routed netlists with the patched RTL (exit 0 each, the top's with ``golden_x: free``). ``make handoff`` wrote 21 files (468.7 MB) and a manifest that names commit 5d3ecd7 as clean and every file but the two common SDC files as read by a passing sign-off run. ``make check-handoff`` passed all 35 items. Its timing part:

.. code-block:: text

   PASS timing   fvs_top flow slow              setup +15.1 ps, hold +35.1 ps, flow's final report +7.4 and +35.1 ps (7.7, -0.0)
   PASS timing   fvs_top func slow              setup +15.1 ps, hold +35.1 ps, flow's final report +7.4 and +35.1 ps (7.7, -0.0)
   PASS timing   fvs_top shift slow             setup +290.0 ps, hold +35.1 ps
   PASS timing   fvs_tile func slow             setup +29.8 ps, hold +15.7 ps, flow's final report +28.7 and +16.4 ps (1.1, -0.7)
   PASS timing   fvs_tile func fast             setup +245.8 ps, hold +6.4 ps, flow's final report +237.1 and +6.4 ps (8.7, -0.0)
   PASS timing   fvs_tile flow slow (flow's timer) setup +28.7 ps, hold +16.4 ps, flow's final report +28.7 and +16.4 ps (0.0, -0.0)
   PASS timing   fvs_tile flow fast (flow's timer) setup +237.1 ps, hold +6.4 ps, flow's final report +237.1 and +6.4 ps (0.0, -0.0)
   PASS timing   fvs_top flow slow (flow's timer) setup +7.4 ps, hold +35.0 ps, flow's final report +7.4 and +35.1 ps (-0.0, -0.1)
   PASS timing   fvs_top flow fast (flow's timer) setup +344.0 ps, hold +8.9 ps, flow's final report +344.0 and +8.9 ps (0.0, 0.0)
   PASS timing   fvs_top flow typical (flow's timer) setup +291.2 ps, hold +20.5 ps, flow's final report +291.2 and +20.5 ps (0.0, -0.0)

The ``sta`` lines are held to no failing end, and the flow's timer to the final report within 1 ps. Sign-off's own timing of the top reads +25.6 ps. After the run, ``make check-handoff-self-test`` in the same checkout broke four copies of the hand-off and the read-back failed on each (2 min 18 s).

The top's draw marks 27 of 30 mutants caught. Top 1, the survivor of S-top-8 (bit 1 of end 21's ghost kind stuck at 1 where arriving partner words are matched), is caught by the ``partner`` run's new case ``partner_host``. The other survivors are those of 1.0 (``runs/mutants_1_1.rst``).

After the release
~~~~~~~~~~~~~~~~~

The tests below test the frozen RTL and the patched copy of this release, and change neither them, the ECO scripts nor the layouts (``runs/mutants_1_1.rst``, section Kills in the bench):

- the ``partner`` run also runs the case ``partner_late``, which catches top 94;
- the tile bench checks the virus's definition in every lane, the lanes' virus length and the solver clock while the tile is idle, and has a case whose stage-1 ghost comes late; ``make check-tile-mutants`` shows it catching tile 29, 94 and 108 and top 2, 94 and 99;
- ``make check-proof-assumptions`` checks in every tile, through the twelve runs, what the proofs of tile 101 and 103 assume of the units' surroundings.
- ``make check-surrounding-proofs`` proves the same facts on the RTL that produces them (``runs/mutants_1_1.rst``, section Surroundings proved).
- ``make check-speed-bist-hazard`` shows a fault of both releases that the surrounding proofs found: a BIST packet right behind a ``SPEED`` write runs the memory test beside the speed pass. It is listed in ``signoff/pending``, and the integration notes give the host rule that avoids it (``runs/mutants_1_1.rst``, section The speed write and the memory test).

The whole record runs S-tile-13 and S-top-11 (commit 0fd7a6f, working build) then passed with the same figures as this run. The top's draw caught 27 of 30 and 19 of 20 control mutants (top 94 now caught), the tile's 29 of 30 and 15 of 20, as here. None of the files that the sign-off configurations name (RTL, bench, cases, specification, constraints and layout scripts) changed after 0fd7a6f.

The deck's draws were also counted by window: 13 clean draws of the tile read 138 of its 200 windows, and 9 of the top 928 of its 1,474 (``runs/drc_seeds_1_1.rst``).

Not part of this run
~~~~~~~~~~~~~~~~~~~~

- The self-tests of the own checks and the mutant proofs (``make check-mutant-proofs``) ran in CI and in the working build, not in this run, but for the hand-off's self-test above.
- The deck checks a fifth of each die's windows, as in every sign-off run; the further draws are in ``runs/drc_seeds_1_1.rst``.
- What stays open is listed in the README, section Open and unchecked.
