Mutant survivors of releases 1.2 and 1.3
========================================

Sign-off's draws on release 1.2 left eight survivors that had not been analysed, and release 1.3's draws left the same: tile 12, 97 and 102, and top 23, 27, 94, 100 and 103. We ran both draws again on the patched copy (``signoff run signoff/fvs_tile_eco.toml --only mutants`` and the same for ``fvs_top_eco``, each with its own ``--out``). They gave the survivors of the release run (tile 12, 29, 94, 97, 101, 102, 105 and 108, in 356 s, and top 2, 23, 27, 91, 94, 100 and 103, in 612 s) with their exact changes, which the table gives. The survivors analysed before (tile 29, 94, 101, 105 and 108, top 2 and 91) are in ``runs/mutants_1_1.rst``.

Each mutant was applied by hand to copies of the frozen RTL and of the patched copy, as ``make check-tile-mutants`` does, or matched against a mutant that an earlier proof covers. Three of the eight are changes that earlier draws had already made under other numbers.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Result
   * - tile 12
     - ``lane_return.sv:30``, ``read_pointer[1]`` inverted at the register's output
     - tile case ``tile 24 cells, dt after the stages, dt gate`` (``make check-tile-mutants``)
     - killed, mismatching rows
   * - tile 97
     - ``lane_return.sv:42``, bit 2 of the read pointer's next value stuck at 1
     - as tile 12
     - killed, mismatching rows
   * - tile 102
     - ``fvs_tile.sv:505``, ``request_solver_q[2]`` inverted in the hold of ``if (advance_sram)``
     - the proof of release 1.0's tile 103, which is the same change (``make check-mutant-proofs``)
     - equivalent at the SRAM pins, exit 0 on both sources
   * - top 23
     - ``fp_lzc.sv:31``, ``empty[165]`` inverted in the lane adder's leading-zero count
     - the proof of release 1.0's top 22, the same change
     - equivalent at the adder's outputs, exit 0 on both sources
   * - top 94
     - ``tile_seq_sweep.sv:261``, bit 2 of the constant 1 inverted in the ``written_count`` update of a new stage, in tile 1
     - the tile case in which a stage-1 ghost comes late, as for release 1.1's top 94, the same change
     - killed, mismatching rows
   * - top 27
     - ``clock_gate.sv:15``, the test enable at the SE pin of register-file entry 1's clock gate stuck at 0
     - a checker of every clock gate in test mode, in every tile case
     - killed
   * - top 103
     - ``fvs_top.sv:633``, ``|error_flags`` stuck at 0 in ``run_window``
     - a bench case with a tile access behind an error flag (run ``nonphysical``), and a probe of the term
     - survives, not reachable in any run
   * - top 100
     - ``tile_seq_sweep.sv:278``, ``row_ready`` at 1 for a lane that has written nothing since the last ``SPEED`` write, in one of the five uses of ``side_ready`` in ``ready``
     - none found
     - survives, see below

Return buffer
-------------

The shared unit runs on the free clock and the lane pops its results on the solver clock, so a result waits in the return buffer only while the dt gate holds the solver clock. A result that waits two cycles or more is read from the slot at the read pointer. In the tile case with dt after the stages, the gate holds the lanes for 900 cycles with results in flight, and both mutants read another slot: 8 rows differ from the model's with tile 12 and 19 with tile 97. The lane test with 20 % stalls fails on both as well. Sign-off's runs do not catch them.

Clock gates in test mode
------------------------

Every tile case now ends with 16 cycles of ``test_mode``, after its functional checks, and a checker bound into every ``clock_gate`` requires each gate to pass all 16 edges (36 gates at one lane, 68 at two, 100 at three). The case fails if no window ran or no gate was checked. Test mode clocks the lane pipelines and loads every register-file entry, so nothing is judged after the window, and the check of a still solver clock while idle counts the window as busy. With the draw's change, the gate of entry 1 passes 0 of 16 edges. ``make check-tile-mutants`` applies it as a test enable of 0 at that one instance, and the case of 32 cells fails with the gate's name. Sign-off's bench cannot see the gate, since it drives ``test_mode`` low and the tiles show nothing of it at the ports.

Error stop with a tile access waiting
-------------------------------------

``run_window`` lets a tile access act while a run waits, with every tile idle, for a boundary packet, and throws a ``SPEED`` write or BIST packet away there. Its ``|error_flags`` term keeps the window shut once a flag stands. The run ``nonphysical`` now runs its case a second time with ``STEPS`` one above its banks, so that the run has no bank for its next step when the flags come. Once top ``STATUS`` shows a flag during the run, the bench sends a ``SPEED`` write to every tile and a row read of eight rows, and requires both to wait for the run's end: the rows leave after the error packet, the write is not counted as dropped, and once the speed passes have ended ``STATUS`` shows no flag, CFL error or run. Both sources pass.

The case does not catch top 103. The sequencer opens ``stage_gap`` only in its states ``RUN`` and ``SPEED_WAIT`` with no stage queued, and a new flag moves it to ``FINISH`` in the next cycle. So the term can matter only for the cycle or two in which a flag arrives, and a flag comes from a row that a stage writes, while that stage is still queued. A probe of the other five terms together with ``|error_flags`` found no such cycle in sign-off's twelve runs on the patched copy (one cycle in ``RUN`` with a flag at each error stop, always with two stages queued), nor in the new case on the mutant. Sign-off's proof did not replace the mutant. It cuts the tiles out, so their flags are free inputs there and can arrive with no stage queued, which we take to be the reason. We ran no proof of our own under the tiles' stage order.

The case was seen to fail on a copy that lets tile accesses through during a run once a flag stands (the run fails at once: the tile port's assertion fires on the ``SPEED`` write, which reaches tile 0 while it is busy).

Row readiness before the first write
------------------------------------

``row_ready`` takes a row of a lane that has written nothing since the last ``SPEED`` write as ready only for the first stage of parity 0. The draw sets it ready for every reader in one of the five calls that make up ``ready`` (the two sides of the face and the three rows of the slope item), and its text does not say which. We built all five forms and ran every tile case and three added cases of 8 cells with wall ends, where a short first stage ends before its first row is written. Every form passed. Probes in copies of the patched RTL compared ``ready`` at every frame step of an active sweep with ``ready`` under each form alone and under all five together:

.. list-table::
   :header-rows: 1

   * - Runs
     - Steps where all five together differ
     - Steps where one form alone differs
   * - sign-off's twelve runs, six tiles
     - 32 (runs ``core_reset``, ``both_resets``, ``link_reset``, ``partner`` and ``uneven``)
     - 0
   * - tile cases and lane counts
     - 7 (5 in one case at two lanes, 1 in each of two added wall-end cases of one runner)
     - 0

So wherever a second stage ran before its lane had written a row, at least two sides of the planned face and item were not ready, and a single mutated call left ``ready`` low. The mutant changes ``ready`` only where the mutated side is the one side that is not ready, and we found no stage order that reaches this. It stays a survivor, and the bars allow for it. The added cases and the probes are not kept.

With the new case in the bench, ``signoff run signoff/fvs_top_eco.toml --only lock,design,bench,mutants`` passed every check (bench 16 of 16 items, mutants in 764 s) and left the same seven survivors, ``signoff run signoff/fvs_tile_eco.toml --only lock,design,bench`` passed (bench 15 of 15 items), and ``make check-proof-assumptions`` passed (37 of 37) with the longer ``nonphysical`` run.

Not run or open
---------------

- Top 100 and 103 survive, as above. No proof was attempted for either.
- Tile 12 and 97 are caught by the tile bench only, and top 27 only by its checker bound into the gates, a kind of checker that sign-off's design check refuses in its own bench (as it did the virus checker).
- The draws were run on the patched copy only. The frozen RTL's draws, which CI runs, were not read for these numbers.
- No whole sign-off run has been made with the new bench case. Release 1.3's runs used the bench before it.
