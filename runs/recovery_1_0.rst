Recovery after an error stop on release 1.0
============================================

Release 1.0 needs a core reset after every error stop. Release 1.1 lets the host go on without one (Drumfish-FVS specification, section Errors, and Drumfish-FVS integration notes, section Recovery after an error). We wrote bench runs that stop a run on a tile error and then follow the host's recovery, and ran them on the 1.0 RTL and on the RTL with the five fix patches of the ECO (``eco/20`` to ``eco/24``). The runs are the test patch ``eco/10-recovery-runs.patch``, which adds ``tb/fvs_tb_recovery.svh`` and two calls in ``tb/fvs_tb.sv``. They extend the bench runs ``nonphysical`` and ``uneven``, and no run is added.

Scenarios
---------

A tile error in stage 2 needs a case that fails there. The nonphysical case fails in stage 1 (rows 7 and 8 of tile 3, at every C that we tried in the model from 1.44 to 2.5), but the boundary-jump case fails in stage 2 once C is raised, in tile 5 near its collector end. The bench cuts that case down to keep the runs short. Tiles 0 to 4 keep 8 cells of their intake runner, and tile 5 keeps its exhaust runner (cells 32 to 63, moved to rows 0 to 31) with a wall at end 0. STEPS is 4, so a bank for step 3 is loaded during step 1 and no reader takes it. The model gives, for this configuration:

.. list-table::
   :header-rows: 1

   * - Scenario
     - C
     - ``CFL_DX``
     - Failing rows of tile 5
     - When
   * - late stage-2 error
     - 2.4
     - 0x3c449ba6
     - 30
     - stage 2 of step 1, after the dt of step 2 has gone out
   * - early stage-2 error
     - 2.5
     - 0x3c4ccccc
     - 1 and 30
     - stage 2 of step 1, long before that dt

In both, stage 1 of step 2 is issued before the error comes. After the error stop the bench sends one more boundary packet, which must be thrown away without being counted. The host's recovery follows: ``SPEED`` to target 15, then each tile's ``STATUS`` until busy is clear, when the tile's error flag and the top's flags must be clear. Then the small case runs from its own configuration and must give its committed output beat for beat, both steps' dt and end states, the rows, ``WAVE``, ``STEP_COUNT`` and ``STATUS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Added after the existing test
   * - ``nonphysical``
     - core reset, late stage-2 error, recovery, small case, then the partner end test
   * - ``uneven``
     - recovery from the case's own error stop (stage 1 of step 0, on damaged words), small case, then early stage-2 error, recovery, small case

The partner end test runs one step of the small case twice, with end 11 (tile 2, end 3) fed from end 0 and then from end 31, and compares the end-states header and the four beats of tile 2. The step's dt is ``DT_MAX``, so only the rows of tiles 0 and 2 are written again before each step.

Results
-------

The verdicts come from the whole bench of twelve runs on each copy, ``build/h1/so_src_a`` (1.0) and ``build/h1/so_src_b`` (fixed). A 1.0 run stops at its first failure, so the 1.0 verdicts of the early stage-2 error and of the partner test come from copies of the 1.0 bench in which the scenario before them was left out (``build/h1/so_a_early``, ``build/h1/so_a_partner``).

.. list-table::
   :header-rows: 1

   * - Suspect
     - Scenario
     - Release 1.0
     - Fixed RTL
   * - Stale wave maximum
     - late stage-2 error
     - fails, tile 5 still busy at the ``SPEED`` write
     - passes
   * - Held at the dt gate
     - early stage-2 error
     - fails, the run never ends
     - passes
   * - Ghost versions and bank counts left by a stop
     - uneven error stop
     - fails, a ghost word of the next run is dropped
     - passes
   * - Bank loaded for a step that never ran
     - both stage-2 errors
     - not reached, the failures above come first
     - passes
   * - Boundary packet before the ``SPEED`` write
     - both stage-2 errors
     - passes (the flags are set, so 1.0 throws it away too)
     - passes
   * - Partner end above 23
     - partner end test
     - fails, the run never ends
     - passes, once the array-bounds patch also maps the end where words are matched
   * - Boundary index 24 in ``bnd_buffer``
     - every boundary packet of every run
     - no effect at the ports
     - no effect at the ports

The 1.0 failures, as the runs print them:

- Late stage-2 error (``so_src_a``, nonphysical). The run ends while every tile is still in stage 1 of step 2 (``run 4 done after 4936 cycles``, 5992 on the fixed RTL, and a monitor in a development copy saw all six busy), so the host's write reaches a busy tile: ``%Error: tile_port.sv:523: Assertion failed in fvs_tb.dut.g_tile[5].u_tile.u_port: register write ignored while the tile is busy``. The write is ignored, so the flag stays set and the next run would stop at once.
- Early stage-2 error (``so_a_early``, uneven): ``BENCH FAIL: early stage-2 error: no sched_done within 16896 cycles``. Stage 1 of step 2 waits at the dt gate for a dt that the stopped reduction never sends. The enable that holds it also holds the last iterations of stage 2 of step 1, so that stage never finishes (a monitor in a development copy saw the stage count stop there), and neither the error packet nor ``sched_done`` comes. On 1.0 only a core reset ends such a run.
- Uneven error stop (``so_src_a``, uneven): ``%Error: tile_port.sv:525: Assertion failed in fvs_tb.dut.g_tile[0].u_tile.u_port: ghost word dropped: end 0 version 0 is still valid``, in the small case's first stage. The stopped run left ghost versions valid for stages that never ran.
- Partner end 31 (``so_a_partner``, nonphysical). ``GHOST_SRC`` reads back 31, so the value reaches state, and then ``BENCH FAIL: run with partner end 31 at end 11: no sched_done within 4608 cycles``. No end-states packet comes, so the words read past the end of the table reach no output.

On the fixed RTL the three error stops end with every tile idle. The runs print ``error packet 00000020`` and ``every tile idle and clear 305 cycles after the SPEED write`` (454 after the uneven stop), and every small-case run gives the model's output. With the final array-bounds patch the whole twelve-run bench passes on the fixed copy (``build/me/so_src_b``, 16 of 16 items, 90 s on four cores under load).

Each fix patch left out
~~~~~~~~~~~~~~~~~~~~~~~

To tie each failure to its fault, we ran both runs with every fix patch but one (``build/h1/so_m20`` to ``so_m24``).

.. list-table::
   :header-rows: 1

   * - Left out
     - Late stage-2 error (nonphysical)
     - Early stage-2 error and uneven stop (uneven)
   * - wave maxima
     - ``unexpected output packet of type 12, header ce00...013f``: step 0 of the small case reports the maximum that stage 1 of step 2 left, a NaN, and dt of step 1 raises a CFL error
     - the same after the early error
   * - run end
     - ``register write ignored while the tile is busy`` (tile 5)
     - ``early stage-2 error: no sched_done within 16896 cycles``
   * - boundary discard
     - ``output packet of type 8, beat 1: expected 0_...47c8078a407c9aa93f97d229, got 0_...47c88f3c4093322f3f981adf``: step 0 of the small case took the bank of step 3
     - ``no progress for 99072 core cycles`` in the small case after the early error, whose three bank readers stopped at different counts (seen with a monitor in a development copy)
   * - array bounds
     - fails at the partner end test (the first version of the patch failed there too)
     - passes
   * - ghost versions
     - ``ghost word dropped: end 0 version 0 is still valid``
     - the same, after the uneven stop

Where the fixed RTL differs from the specified recovery
-------------------------------------------------------

- In its first version the array-bounds patch mapped a partner end above 23 only where the ghost exchange reads a partner's words, but a partner ghost is only queued when end-cell words arrive from the end that ``GHOST_SRC`` names (``ghost_partner[e] == arrival_source`` in ``ghost_xchg.sv``). No end has a number above 23, so the ghost was never sent and the tile waited for ever, on 1.0 and on that version alike. The patch now maps the end in that compare too, and the partner end test passes.
- The first version of the integration notes (section Recovery after an error) rewrote rows before polling busy. Rows wait for a busy tile, but a tile register write during the speed pass is ignored and trips the tile port's assertion. The notes now poll first, as the bench does.
- On the fixed RTL the stage 1 that a stopped run issued still gets its dt and runs on the failed rows. The error packet gives the flags as they stand once it has finished (Top-level logic, section Errors), so it can name a tile that failed only in that stage, which the model, stopping after step 1, does not predict. In a first version of the early scenario, on the whole boundary-jump case, tile 4 failed in that stage and the packet read ``00000030`` against the model's ``00000020``. The cut-down case has no such tile.

The boundary index of ``bnd_buffer`` reaches 24 after every boundary packet, where the speed key reads ``host_end[24]``, but the key is only taken in a cycle with a beat, when the index is 23 at most. Every run of the bench sends boundary packets, and the dt in their end-states headers matches the model, the boundary-jump run's step 2 included, whose dt the host ghost speed sets.

Checks seen failing
-------------------

Each check of the test patch was run once on a bad input, in copies of the fixed bench edited as listed (``build/h1/so_neg_a`` to ``so_neg_d``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line
   * - tile flag clear after ``SPEED``
     - no ``SPEED`` write
     - ``late stage-2 error: tile 5 STATUS 00000001 after the SPEED write``
   * - busy clear within 2000 cycles
     - poll during the error run
     - ``late stage-2 error: tile 5 still busy 2000 cycles after the SPEED write, STATUS 00000003``
   * - error packet flags
     - tile 4 expected
     - ``early stage-2 error: error packet 00000020, want tile flags 10``
   * - bank thrown away before ``SPEED``
     - the bank sent after ``SPEED``
     - ``output header mismatch: expected 8e0000000018000036a7c5ac00000000, got 8e00000000180000366bb73300000000``
   * - ``GHOST_SRC`` read back
     - bit 20 written
     - ``GHOST_SRC of end 11 reads 00000002, written 00100002``
   * - end states of the two partner runs
     - end 12 in place of end 31
     - ``end-states beat 12: 00000000047cacd794049c4fe3f0a641d, with end 0 00000000047cd007dc0498c703f0bb1a6``
   * - run ends in time
     - partner end 31
     - the partner end test above

A kept boundary packet is not counted either, so the ``STATUS`` compare around the thrown-away packet cannot catch one. The small case's output does. The guards on the case data (row writes that hold the rows to keep, single-beat configuration packets) were not seen failing.

Bench time
----------

The added scenarios simulate 35 us more, 18 us in ``nonphysical`` and 17 us in ``uneven``. The last runs of the three copies below were made one after the other on cores 0 to 2, on a machine shared with other work.

.. list-table::
   :header-rows: 1

   * - Copy (run folder)
     - ``nonphysical``
     - ``uneven``
     - Twelve runs, simulated
     - ``rtl_simulation_s``
   * - 1.0, no test patch (``so_src_0``)
     - 17 us, 0.58 s
     - 34 us, 1.29 s
     - 441 us
     - 20.7 s
   * - 1.0 with the test patch (``so_src_a``)
     - fails at 22 us
     - fails at 34 us
     - 390 us
     - 19.5 s
   * - fixed with the test patch (``so_src_b``)
     - 35 us, 1.38 s
     - 51 us, 1.97 s
     - 476 us
     - 21.4 s

The two runs take 1.48 s more (0.80 s and 0.68 s), and the whole bench 0.7 s more, since the other runs' times moved with the load. Earlier runs under a heavier load, some with earlier versions of the test patch, gave totals of 21.8 to 26.6 s without it and 23.0 to 30.6 s with it on the fixed copy, all under the 40 s of the sign-off bench. The fixed copy's ``nonphysical`` run spends 4608 cycles (4.4 us) on the partner run that never ends, where a passing run takes about 2000.

Not run
-------

- Gate-level simulation, coverage and mutants with the new runs, and the two- and three-lane configurations.
- The 1.0 verdict on the bank of step 3 alone, since each 1.0 run fails before it.
- Other error positions than rows 1 and 30 of tile 5, and errors in more than one tile.

Reproducing
-----------

From the project root::

    python3 scripts/eco_copy.py --out build/h1/src_a eco/10-recovery-runs.patch
    python3 scripts/eco_copy.py --out build/h1/src_b eco/10-recovery-runs.patch eco/2*.patch
    sed 's#^design = .*#design = "build/h1/src_a/designs/fvs_top.json"#' signoff/fvs_top.toml > build/h1/src_a.toml
    sed 's#^design = .*#design = "build/h1/src_b/designs/fvs_top.json"#' signoff/fvs_top.toml > build/h1/src_b.toml
    taskset -c 0-2 signoff run build/h1/src_a.toml --only bench --out build/h1/so_src_a
    taskset -c 0-2 signoff run build/h1/src_b.toml --only bench --out build/h1/so_src_b

The copies with one fix patch left out take the test patch and the four others, in their order.
