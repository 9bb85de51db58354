Release 1.2
===========

Release 1.2 is the frozen RTL of release 1.0 with patches 10 to 38 of ``eco/``: release 1.1's (10 to 25) and the fixes of release 1.1's faults (26 to 38, ``runs/fixes_1_2.rst``), together with the top's SDC of commit f9ba7de. The tile is release 1.0's routed tile with the cones of 122 changed register pins and one added register copied in (E1a), and the top is laid out again with the released pins and west column on the released outline (E9).

The run
-------

A new checkout of b74266e, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``. It rebuilt both levels of release 1.0, applied the ECO, and signed off ``fvs_tile_eco`` under the release bars: SIGNOFF PASS, 30 checks (run S-tile-17, 21 min of sign-off). The top's sign-off then started, and we stopped it: its ``record`` check would have failed, since the top's recorded figures were still release 1.1's (setup +82.9 ps, against about +52 ps on E9, with 2% of the period, 19 ps, allowed). The first start of the run, at 97f08d5, had been stopped after the tile's ``frozen`` check failed on the flop that the ECO adds (``runs/fixes_1_2.rst``, section Sign-off configuration).

In the same checkout and build folder, without rebuilding anything, we then ran the project's own checks (``make own-checks-eco``, all passed, 6 min) and the hand-off (``make handoff check-handoff``, 35 of 35 items, 3 min) at b74266e, renewed the top's figures with a partial sign-off and ``--record`` on that build (commit eb3508c), moved the checkout to eb3508c, and ran ``signoff run signoff/fvs_top_eco.toml -j 8 --release``, which the make target ``signoff-top-eco`` runs. eb3508c differs from b74266e in documents, layout pictures, the fault cases, the own check of proof assumptions and ``runs/signoff.csv``, none of which the layouts, the tile's sign-off or the own checks read. We ran the top's sign-off directly, not through make, because make would have copied the patched sources again for the changed fault cases and rebuilt the ECO, whose GDS then differs from the one that the tile's release report judged.

The top's sign-off passed under the release bars in 55 min: SIGNOFF PASS fvs_top_eco, 31 checks (run S-top-14), with the outline goals and the renewed record judged.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 125 s
   PASS  ir           2 of 2 items passed, 1426 s
   PASS  mutants      2 of 2 items passed, 2869 s
   PASS  drc          3 of 3 items passed, 3299 s
           note: the deck ran on 295 of the die's 1474 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's, from the same build folder at b74266e:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 138 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 334 changes
   PASS  drc          3 of 3 items passed, 783 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole reports are ``runs/signoff/fvs_tile_eco_release.txt`` and ``runs/signoff/fvs_top_eco_release.txt``, which replace release 1.1's (in the history at 768ce84). The top and tile DEF files of the release build are the same, byte for byte, as those of the working build from which the figures were recorded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, tile (S-tile-16)
     - Release 1.2, tile (S-tile-17)
     - Release 1.1, top (S-top-13)
     - Release 1.2, top (S-top-14)
   * - setup, hold (worst of both modes and corners)
     - +35.4 ps, +6.3 ps
     - +35.4 ps, +6.3 ps
     - +82.9 ps, +9.6 ps
     - +52.2 ps, +9.1 ps
   * - static IR drop at the virus power (limit)
     - 0.36 % (0.8 %)
     - 0.36 % (0.8 %)
     - 0.78 % (1.6 %)
     - 0.79 % (1.6 %)
   * - power under the virus
     - 45.90 mW
     - 45.90 mW
     - 282.18 mW
     - 282.14 mW
   * - cells, synthesized
     - 44,745
     - 44,775
     - 36,120
     - 36,720
   * - step at 256 cells, one lane (bench ``workload``)
     - 16,512 cycles
     - 16,671 cycles
     - 16,512 cycles
     - 16,671 cycles
   * - mutants killed, all and control (sign-off's draw)
     - 
     - 93.3 %, 70 %
     - 
     - 90 %, 80 %

The top's worst setup is the stations' merge of the tiles' wave speeds (``g_station[1].u_station/west_wave``), 30 ps below release 1.1's E8 at about the same cell area. The step is longer because a first stage now waits for its dt.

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
     - pass
   * - MBIST on the tile's netlist
     - pass, a fault in each of the three memories found
   * - virus ratio
     - 1.442 (at least 1.2)
   * - IR at every placement, at 1.25 times the virus power
     - at most 1.10% (VSS, tiles 0 to 2), limit 3%; the tile's feeds unchanged
   * - SLVT share
     - tile 4.0%, top 4.8%
   * - flat timing across both levels
     - func setup +28.7 ps, hold +6.4 ps; shift setup +237.8 ps, hold +6.4 ps; the reset pins' hold in shift at worst +1,499.8 ps (core_rst_n, 8 ends) and +1,801.4 ps (link_rst_n, 2 ends)
   * - equivalence of both routed netlists with the patched RTL
     - exit 0 both

Mutants
-------

The tile's draw left survivors 12 (``lane_return.sv`` line 30, ``read_pointer[1]`` inverted), 29, 94, 97 (``lane_return.sv`` line 42), 101, 102 (``fvs_tile.sv`` line 505, ``request_solver_q[2]`` inverted), 105 and 108. The top's left 2, 23 (``fp_lzc.sv`` line 31), 27 (``clock_gate.sv`` line 15, a test enable at 0), and the control survivors 91, 94 (``tile_seq_sweep.sv`` line 261), 100 (``tile_seq_sweep.sv`` line 278) and 103 (``fvs_top.sv`` line 611, ``|error_flags`` at 0 in the decoder's ``run_window``). Both draws meet the bars. Tile 12, 97 and 102 and top 23, 27, 94, 100 and 103 are new in these draws and have not been analysed. Top 103 sits in patch 26's new logic: no bench case has a run that waits for a boundary packet while a tile error flag is set.

Not run or open
---------------

- No draw of sign-off's deck other than the release run's own has read E9 or E1a.
- The order of the run is not that of ``make signoff``: the own checks and the hand-off ran before the top's sign-off, and the top's sign-off ran at a later commit than the tile's, as described above.
