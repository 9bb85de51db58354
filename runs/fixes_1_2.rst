Release 1.2: faults of release 1.1 fixed
=========================================

Release 1.1 (8c0c9b9) failed eleven functional cases at the top's ports, and two of its exceptions had reasons that were not true. We wrote a case for each fault in the top-level testbench from the interface, the integration notes and the model notes, saw each fail on release 1.1, and fixed the causes as patches 26 to 38 of ``eco/``, applied after release 1.1's patches 10 to 25. The cases are in ``tests/port_faults``, ``tests/step_faults`` and ``tests/steps_write``, and each runner requires every case to show its fault on release 1.1 (``make release-1.1-src``) and to pass on the patched copy (``build/eco/src``).

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Case, and what release 1.1 gave
     - Fix (patch)
   * - A start overtakes a tile access that the decoder holds, and a held access keeps out the run's boundary values
     - ``start_row_write``: the start is taken with the row write still in the decoder. ``start_speed_behind_read``, ``start_row_behind_read``: no ``sched_done`` within 12,672 cycles. ``start_row_read``: no ``sched_done`` within 25,344 cycles
     - ``26-start-behind-tile-access``: the start waits for a tile access whose header the decoder has checked, and a run that waits with every tile idle for a boundary packet lets held tile accesses act. A ``SPEED`` write or BIST packet met there is thrown away and counted
   * - A host speed pass's end-cell words become the next run's first ghosts
     - ``speed_then_start``, ``start_row_write``: "ghost word dropped: end 3 version 0 is still valid" in tile 0 at 3,435 ns
     - ``33-speed-words-hold``: a tile's speed-pass flag clears once the pass's last end-cell word (end 3) has reached the top, and the sequencer's own ``SPEED`` write sets it too
   * - A tile write right before a BIST packet is overtaken in the far column
     - ``virus_count``: the result 3,021 cycles after the packet, tiles 2 and 5 ran 3,004 cycles. ``march_row``: row 5 of tile 2 survives the March
     - ``27-bist-after-tile-writes``: BIST starts no earlier than the fourth cycle after the last spine grant
   * - A CFL error for dt(r), r >= 1, runs step r's first stage with the bad dt
     - ``cfl_nan_step2``, ``cfl_nan_step1``: the primitive rows read after the error are NaN
     - ``30-dt-before-first-stage``: a step's first stage waits for its dt
   * - A tile flag from the first row of a step's first stage is charged to the step before
     - ``tile_flag_step1``: no end states of step 0, ``STEP_COUNT`` 0 for 1. ``tile_flag_step2``: step 1's end states missing, 1 for 2
     - ``31-flags-by-stage``: a flag is charged to the stage after those that its tile has finished
   * - The recovery after a tile error hangs the next run
     - ``recovery_ghost_src``, ``recovery_waiting_ghosts``: the next run's first boundary packet is never taken, no progress for 99,072 cycles
     - ``34-ghost-writer-idle``: the host ghost writer is cleared while no run is active, and a bank is taken only during a run and only when its reader has one ready
   * - Ghosts are written to the unused ends of a one-runner tile
     - ``one_runner_host``, ``one_runner_partner``: "ghost word dropped: end 1 version 0 is still valid" in step 1
     - ``35-unused-end-ghosts``
   * - Three lanes with ``SPLIT`` beside the face where lanes 1 and 2 meet
     - ``lanes3_24_17``, ``lanes3_12_9``, ``lanes3_30_21``: no progress for 33,408 cycles. ``lanes3_16_11``, ``lanes3_20_11``, ``lanes3_22_15``, ``lanes3_8_3``: ``a_ghost_gate`` fires
     - ``36-shared-ghost-release``: a ghost read by both lanes at that face is released at the second read (generated away at one lane)
   * - Tile ``STATUS[31:8]`` misses one stage's waits
     - ``stall_loop``: 320 for 576 (18 idle frames) in five tiles
     - ``37-stall-count-step``: a step's count starts with its first stage
   * - A row write of the wrong length loses the row of the mismatching beat
     - ``row_write_3_beats``, ``row_write_6_beats``, ``row_write_1_beat``: rows 6, 8 and 4 keep their old words
     - ``28-row-write-length``
   * - A ``STEPS`` write during a run
     - ``steps_equal``: the run ends at ``STEP_COUNT`` 1 with tiles 0, 2, 3 and 5 busy. ``steps_below``: no ``sched_done`` within 5,760 cycles
     - ``32-run-steps-latch``: a run takes ``STEPS`` with its ``sched_start`` pulse
   * - The reset pins' hold false path covers shift
     - flat timing in shift with release 1.1's SDC: "no timed path in shift" for both pins
     - the false path stands in func only, and in shift hold is timed from a tester that moves a reset pin no earlier than 2 ns after its clock's edge (commit f9ba7de)
   * - The host output data register samples a FIFO entry while the core side writes it
     - ``output_gaps``: 60 changes of ``host_out_data`` with no word due, 138 in ``output_gaps_core_reset``
     - ``38-host-out-load``: the register loads only the word that the port takes or the closing beat

On the patched copy every case passes, and every control passes on both sources (``check-port-faults``, ``check-step-faults``, ``check-steps-write``).

Costs and rules that changed
----------------------------

- A first stage can no longer overlap the end of the step before, since it waits for its dt. The workload's step grows from 16,512 to 16,672 cycles at 256 cells and one lane (bench run ``workload`` on the patched copy), within the goal of 16,800.
- A ``SPEED`` write or a BIST packet that reaches the decoder while a run waits for a boundary packet behind it is thrown away and counted in ``STATUS[23:16]``. Release 1.1 hung there. The interface and the integration notes say so.
- Release 1.1's top wrote host and partner ghosts into unused ends and kept the host writer armed across runs. Neither showed at the ports on the cases of release 1.1's own runs, which pass unchanged.

Layout
------

The tile's change is local again. At one lane patch 36 changes no register, and patch 37 changes 48 register bits (``u_seq/stall_count``, ``u_seq/stall_cycles``) and adds one (``u_seq/count_open``), so ``eco/fvs_tile.registers`` lists 122 changed pins and one added register, all proved by ``scripts/eco_cones.py`` (0 undecided). The ECO swept 334 cells, rerouted 1,091 nets and added 41 cells in repair. The top is laid out again with the released pins and west column (run E9), as in release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, slow setup and fast hold)
     - Release 1.1 (E1, E8)
     - Release 1.2 (E1 with patch 37, E9)
   * - tile setup, hold
     - +28.7 ps, +6.4 ps
     - +28.7 ps, +6.4 ps
   * - top cells synthesized
     - 36,120
     - 36,726
   * - top setup, hold
     - +77.4 ps, +9.9 ps
     - +36.2 ps, +9.1 ps
   * - router DRC violations, tile reroute and top
     - 0, 0
     - 0, 0

The top's worst setup ends at ``g_station[1].u_station/west_wave[13]``, the station's merge of the tiles' wave speeds. On these layouts ``check-ir-placements`` passed with ``signoff/fvs_tile_feeds.toml`` unchanged, the SLVT share is 4.0% in the tile and 4.8% in the top, and both equivalence jobs exit 0.

Other checks on the patched copy
--------------------------------

- Sign-off's bench list: 12 of 12 runs pass (``tests/bench/run.py --source build/eco/src``).
- ``tests/hazards``: no hazard on the patched copy, every committed case still shows it on the frozen RTL.
- Surroundings proofs: 10 pass on each source with ``top_bist_stages`` open and ``top_bist_speed`` bounded, as before. The decoder now passes non-``SPEED`` tile writes during a run's wait, so the invariant of ``top_order`` holds the decoder out of a ``SPEED`` write during a run, and the self-test's break of the speed hold edits the new line; all 19 breaks fail as they must.
- ``make check-tile-mutants``: 11 of 11 as expected on both sources.

Knock-out runs
--------------

To see whether each case needs its own patch, we built copies with every patch but one and ran that fault's cases on them with ``--faulty-only`` (work folders ``build/knockout``, not a make target). A copy without patch 26 or 30 cannot be built, because the later patches of the same file do not apply without them.

.. list-table::
   :header-rows: 1

   * - Patch left out
     - Cases
     - Result
   * - 28
     - ``row_write_3_beats``, ``row_write_6_beats``, ``row_write_1_beat``
     - the fault shows in all three
   * - 31
     - ``tile_flag_step1``, ``tile_flag_step2``
     - the fault does not show: both pass
   * - 32
     - ``steps_equal``, ``steps_below``
     - the fault shows in both
   * - 33
     - ``speed_then_start``, ``start_row_write``
     - the fault shows in both (the ghost assertion at 3,445 ns)
   * - 34
     - ``recovery_ghost_src``, and the recovery case that the fix was written against (a ghost at tile 3's end 0 stops the run in step 0's stage 2, and the recovery moves the host ends to end 3; not committed)
     - the fault does not show: both pass
   * - 34
     - ``recovery_waiting_ghosts``, added for this
     - the fault shows: no progress for 99,072 cycles
   * - 35
     - ``one_runner_host``, ``one_runner_partner``
     - the fault shows in both
   * - 37
     - ``stall_loop``
     - the fault shows (tile 2 reads 384 for 480)
   * - 38
     - ``output_gaps``, ``output_gaps_core_reset``
     - the fault shows in both (60 and 138 loads with no word due)

Without patch 31 the flag cases pass because patch 30 holds a first stage until its dt, which comes after every tile has finished the step before, so the first row of a next stage no longer falls in the 32-cycle window of release 1.1. Patch 31 removes the window, so that the charge no longer rests on that timing, but no case at the ports shows the difference. Without patch 34 the first two recovery cases pass because the stopped run no longer leaves a first stage of the next step issued, and the host writer's state at the stop changes with it. ``recovery_waiting_ghosts`` makes every end a host end and moves the first flag to stage 1 of step 1, so that the run stops while the writer still has step 2's ghosts of ends 21 to 23 waiting (24 ends at about 6 cycles each, against 129 cycles from the last finish to the run's end). The recovery's ``GHOST_SRC`` table then has no host end, and the writer takes a bank with no run active, on release 1.1 and on the copy without patch 34 alike. It works by about 18 cycles, so a later change of timing can hide it again.

Sign-off configuration
----------------------

The first release run of these layouts failed the tile's ``frozen`` check on ``clock_tree``, because the ECO adds a flop (``u_seq/count_open``) and its except list named only the swept cells. The ECO's session now lists added flops too. The tile's ECO size goals were planned from release 1.1's edit list (at most 560 cells added, 446 removed, 1,400 nets rerouted). They are planned again from release 1.2's: 698 copied cells and 20% for repair (840), 673 sweep candidates, and about two rerouted nets a cell (1,680), as release 1.1's ECO gave (998 for 488). On the working build ``frozen`` passes 7 of 7 and the three goals hold, with 1,509 nets rerouted.

Not run or open
---------------

- Sign-off has not yet been run on these layouts, whole or under the release bars, and no DRC draw of sign-off's deck has read them.
- A flag raised by the next stage's slope rows, which are written up to about six rows before a stage's done, is charged one stage early. Only a NaN ghost value with a finite wave speed word can raise one. A flag that comes after a bad dt is not charged, as in release 1.1.
- No case shows that patch 31 is needed once the others are in, and the case that shows patch 34 is needed rests on a margin of about 18 cycles (section Knock-out runs).
- The knock-outs of patches 27 and 36 were not run.
