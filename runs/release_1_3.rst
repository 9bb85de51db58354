Release 1.3
===========

Release 1.3 is the frozen RTL of release 1.0 with patches 10 to 40 of ``eco/``: release 1.2's (10 to 38) and the fixes of release 1.2's two faults (39 and 40, ``runs/fixes_1_3.rst``), both in the top's RTL. The tile is release 1.2's ECO'd tile (E1a), whose ECO rebuilt to the same DEF, and the top is laid out again with the released pins and west column on the released outline (E10).

The run
-------

A new checkout of 13a12d7, with an empty build folder, ran ``make signoff SIGNOFF_ARGS="--release --record"`` at 02:17. It built release 1.0's tile and the tile's ECO, and sign-off then refused to start, since a release run compares its figures with the record and may not write it. ``make signoff SIGNOFF_ARGS=--release`` in the same checkout and build folder, from 02:32, signed off ``fvs_tile_eco`` on those layouts, built release 1.0's top and laid the top out again (E10), signed off ``fvs_top_eco``, all under the release bars, and ran the project's own checks on the layouts (``make own-checks-eco``). It ended at 04:23. ``make handoff check-handoff`` then built the hand-off views in the same checkout and read back 35 of 35 items.

The top's recorded figures were still release 1.2's. This run's lie within the record's 2% (setup +46.2 ps against +52.2 ps, with 19 ps allowed, and 11,594 um² of cells against 11,383.8), so the ``record`` check passed. A partial run with ``--record`` on the same build afterwards (``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained``, ``exceptions``, ``macros``, ``levels`` and ``bench``, all passed) wrote release 1.3's figures to ``runs/signoff.csv``, the same as the release run's. A second (``size``, ``placement``, ``bench`` and ``goals``) renewed ``step_lane_cycles``, which had stood at release 1.1's 16,512; its ``goals`` check failed on the three ECO size goals, whose figures come from the ``frozen`` check that it left out, and judged the other two as passed. The tile's recorded figures were left as they stood, since S-tile-18 gave the same.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 256 s
   PASS  ir           2 of 2 items passed, 1525 s
   PASS  mutants      2 of 2 items passed, 3557 s
   PASS  drc          3 of 3 items passed, 4310 s
           note: the deck ran on 295 of the die's 1474 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's, from the same run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 183 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 334 changes
   PASS  drc          3 of 3 items passed, 1006 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole reports are ``runs/signoff/fvs_tile_eco_release.txt`` and ``runs/signoff/fvs_top_eco_release.txt``, which replace release 1.2's (in the history at 4278bc2).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, tile (S-tile-17)
     - Release 1.3, tile (S-tile-18)
     - Release 1.2, top (S-top-14)
     - Release 1.3, top (S-top-15)
   * - setup, hold (worst of both modes and corners)
     - +35.4 ps, +6.3 ps
     - +35.4 ps, +6.3 ps
     - +52.2 ps, +9.1 ps
     - +46.2 ps, +8.8 ps
   * - static IR drop at the virus power (limit)
     - 0.36 % (0.8 %)
     - 0.36 % (0.8 %)
     - 0.79 % (1.6 %)
     - 0.77 % (1.6 %)
   * - power under the virus
     - 45.90 mW
     - 45.90 mW
     - 282.14 mW
     - 282.2 mW
   * - cells, synthesized
     - 44,775
     - 44,775
     - 36,720
     - 36,471
   * - standard-cell area
     - 7,747.1 um²
     - 7,747.1 um²
     - 11,383.8 um²
     - 11,594 um²
   * - step at 256 cells, one lane (bench ``workload``)
     - 16,671 cycles
     - 16,671 cycles
     - 16,671 cycles
     - 16,671 cycles
   * - mutants killed, all and control (sign-off's draw)
     - 93.3 %, 70 %
     - 93.3 %, 70 %
     - 90 %, 80 %
     - 90 %, 80 %

The top's worst setup is again the stations' merge of the tiles' wave speeds (``g_station[1].u_station/west_wave[19]``, from tile 4's ``cfl_wave``), 6 ps below E9. The new layout placed that station's merge logic differently, since the top is laid out again from the new netlist.

Own checks
----------

From ``make own-checks-eco`` in the release build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, both netlists
     - pass, tile chains of 2,410 to 2,412 flops, top chains of 2,381 to 14,472
   * - four-state reset, both netlists
     - pass, the top at both link clock phases
   * - MBIST on the tile's netlist
     - pass
   * - virus ratio
     - 1.442 (at least 1.2)
   * - IR at every placement, at 1.25 times the virus power
     - at most 1.10% (VSS, tiles 0 to 2), limit 3%; the tile's feeds unchanged
   * - SLVT share
     - tile 4.0%, top 6.0%
   * - flat timing across both levels
     - func setup +7.5 ps, hold +6.4 ps; shift setup +190.2 ps, hold +6.4 ps; the reset pins' hold at worst +1,486.4 ps (core_rst_n, 8 ends) and +1,800.0 ps (link_rst_n, 2 ends)
   * - equivalence of both routed netlists with the patched RTL
     - exit 0 both

Flat timing reads the tile's own netlist and parasitics in place of its views, and its worst setup is the path of the top's own worst, from tile 4's ``cfl_wave[23]`` register into ``g_station[1].u_station/west_wave[19]``: +7.5 ps, against +28.7 ps on E9. The flow's final report of E10 gives +6.1 ps for the same path. It meets the period, and it is the margin of this release.

Mutants
-------

Both draws leave the survivors of release 1.2: tile 12, 29, 94, 97, 101, 102, 105 and 108, and top 2, 23, 27, 91, 94, 100 and 103 (top 103 is now at ``fvs_top.sv`` line 633, the same ``|error_flags`` term of ``run_window``). Two of the top's mutants fall in the new logic and are caught: 16, ``host_write`` of tile 4 stuck at 1 (bench run ``uneven``), and 25, a bit of ``tile_cells`` stuck at 1 (``both_resets``).

Not run or open
---------------

- No draw of sign-off's deck other than the release run's own has read E10.
- The flat setup margin is 7.5 ps, on the stations' wave merge.
