Release 1.0
===========

Release 1.0 is commit 5932816. A new checkout of that commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff check-handoff`` on the machine's installed tools, whole and without a stop, in 81 min 15 s of wall time. The make targets rebuilt both levels from the RTL (tile run R8 and top run T13c again, byte for byte), signed off the tile and then the top under the release bars, ran the project's own checks, and built and read back the hand-off views.

Sign-off
--------

Both runs are release runs (S-tile-8 and S-top-7): ``signoff/pending`` is empty, and every main figure lies within the record of S-tile-7 and S-top-6 (``runs/signoff.csv``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 821 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1269 s
   PASS  ir           2 of 2 items passed, 1325 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  mutants      2 of 2 items passed, 2329 s
   PASS  drc          3 of 3 items passed, 2951 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (S-tile-8)
     - Top (S-top-7)
   * - setup, hold (worst of both modes and corners)
     - +35.4 ps, +6.3 ps
     - +23.3 ps, +7.4 ps
   * - static IR drop at the virus power (limit)
     - 0.36 % on VSS (0.8 %)
     - 0.76 % on VSS (1.6 %)
   * - power under the virus
     - 45.89 mW
     - 282.20 mW, 403 mA at 0.7 V
   * - cells, synthesized (sign-off's count)
     - 44,607
     - 36,354 (303,698 with the six tiles)
   * - die
     - 193.320 x 96.660 um
     - 667.008 x 211.410 um
   * - mutants caught, all and control
     - 29 of 30, 15 of 20
     - 27 of 30, 18 of 20
   * - step (``FIGURE step_cycles`` x ``FIGURE lanes``)
     - 16,512 x 1
     - 16,512 x 1, goal at most 16,800

The whole reports are ``runs/signoff/fvs_tile_release.txt`` and ``runs/signoff/fvs_top_release.txt``.

Own checks and hand-off
-----------------------

Every own check that ``make signoff`` runs passed: scan shift through every chain of both netlists, reset from an unknown state on both, MBIST on the tile's netlist with and without a fault in each memory, the virus ratio (1.442) and its split by unit, IR at every placement (at most 1.10 % at 1.25 times the virus power), the SLVT share (tile 4.0 %, top 4.9 %), flat timing across both levels (setup +5.8 ps, hold +6.4 ps; in shift +283.7 ps and +6.4 ps), and the equivalence of both routed netlists with their RTL (exit 0 each). ``make handoff`` wrote 21 files (460.5 MB) and a manifest that names commit 5932816 as clean and every file but the two common SDC files (which sign-off reads through the mode files without hashing them) as read by a passing sign-off run. ``make check-handoff`` passed 29 of 29 items, the top's timing within 0.7 ps (slow setup) and 1.7 ps (fast setup) of the flow's final report.

Not part of this run
--------------------

- ``make check-handoff-self-test`` and the other self-tests ran in CI and on the same layouts in an earlier build, not in this run.
- The deck checks a fifth of each die's windows, as in every sign-off run.
- What stays open is listed in the README, section Open and unchecked.
