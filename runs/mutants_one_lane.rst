Mutant survivors at one lane
============================

Sign-off draws mutants of both levels at LANES = 1 and runs the bench's twelve runs on each. A tile mutant sits in tile 0 of the bench's top (``dut.g_tile[0].u_tile``), and a top mutant in the tile or top instance that the draw names. The second draws (``build/h2/tile_mutants2`` and ``build/h2/top_mutants2``, 25 December, 10:25 and 10:39) left eleven survivors. We went through each of them against the specification (Drumfish-FVS specification, Drumfish-FVS interface, and the notes Solver core of the tile and Tile port), and looked for a bench test that the specification supports or a proof by the equivalence checker that the mutant cannot be seen.

No bench test came out of it, so ``tb/``, ``tests/`` and ``designs/`` are unchanged. One survivor (top 26) is now proved equivalent under the functional constants. The other ten stay open, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants
     - Caught
     - Equivalent
     - Survived
     - Caught of the non-equivalent
   * - tile, second draw
     - 55
     - 44
     - 5
     - 6
     - 88.0 %
   * - tile, after this work
     - 55
     - 44
     - 5
     - 6
     - 88.0 %
   * - top, second draw
     - 50
     - 45
     - 0
     - 5
     - 90.0 %
   * - top, after this work
     - 50
     - 45
     - 1 (top 26, by proof)
     - 4
     - 91.8 %

The "after" rows are our count with the proof below. Sign-off's own draw was not run again, because the release runs had the machine.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Change
     - Outcome
   * - tile 29
     - ``lane.sv:356``, ``!virus`` stuck at 1 in the FMA's product negation
     - open, virus activity only
   * - tile 94
     - ``tile_seq.sv:128``, ``running || speed_next`` stuck at 1 in ``advance_next``
     - open, timing of a stage start after idle
   * - tile 101
     - ``tile_seq.sv:900``, ``wave_in_parity`` stuck at 0
     - open, needs waves of both parities pending at once
   * - tile 103
     - ``fvs_tile.sv:505``, ``request_solver_q[2]`` inverted in the hold of ``if (advance_sram)``
     - open, needs a held solver request
   * - tile 105
     - ``rcp_sqrt.sv:37``, reset does not clear ``u_shared.valid``
     - open, reset length
   * - tile 108
     - ``mbist.sv:119``, ``virus_active`` never rises
     - open, virus activity and frame phase only
   * - top 2
     - ``lane.sv:110`` in tile 3, bit 1 of ``virus_frame + 1`` stuck at 1
     - open, virus activity only
   * - top 22
     - ``fp_lzc.sv:31`` in tile 5's lane adder, ``empty[165]`` inverted
     - open, the equivalence checker gave no answer (exit 2)
   * - top 26
     - ``clock_gate.sv:15`` in tile 3, pin SE of register-file entry 1's clock gate tied to 0
     - equivalent with ``scan_en`` and ``test_mode`` at 0 (exit 0)
   * - top 94
     - ``tile_seq_sweep.sv:235`` in tile 1, ``written_count`` counts on by 5
     - open, row-wait margin
   * - top 99
     - ``tile_seq_sweep.sv:252`` in tile 4, ``row_ready`` at 1 for a lane that has written nothing
     - open, row-wait margin

The virus mutants
-----------------

Tile 29, tile 108 and top 2 change only what the lanes, the slope unit, the shared unit and the sequencer do during the virus. The memory side of the virus (addresses, the 0x55 and 0xaa words, the write and read order, the length) comes from ``mbist`` alone and is the same in all three. We checked what the specification lets a host see of the virus:

- Its length. The BIST result packet arrives after ``VIRUS_CYCLES`` cycles, which the ``virus`` run already checks against a window. None of the three mutants moves it (the runs below agree to the nanosecond).
- The memories afterwards. The specification (section Power virus and memory test) says their contents are unknown after the virus, so a read-back test would test something that is not specified. The three mutants do not touch the memory words in any case.
- ``STATUS``. The interface does not tie its busy bit to the BIST, and in the RTL it is the solver's.
- Its power, which must be at least 1.2 times the sustained workload's standard-cell power. That is judged by the virus ratio of the power flow on the routed netlist, not by the bench.

To see whether a later run shows anything, we ran the virus and then the ``small`` case, on a copy of the bench that is not committed (``build/h5/tb_probe``), with each mutant applied in all six tiles:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``VIRUS_CYCLES``
     - BIST result after
     - Run after the virus
     - ``STATUS`` stall cycles, tiles 1 and 4
   * - original
     - 20,000
     - 19,060.0 ns
     - 3,302 cycles, pass
     - 433
   * - tile 29, tile 108, top 2
     - 20,000
     - 19,060.0 ns
     - 3,302 cycles, pass
     - 433
   * - original, tile 29, top 2
     - 20,001
     - 19,062.0 ns
     - 3,327 cycles, pass
     - 433
   * - tile 108
     - 20,001
     - 19,062.0 ns
     - 3,359 cycles, pass
     - 465

Tile 29 and top 2 gave the same transcript as the original. Tile 108 differs only when ``VIRUS_CYCLES`` is not a whole number of 32-cycle frames. The solver runs through the virus (Solver core of the tile, section Power virus and BIST), so in the original its frame counter moves on by ``VIRUS_CYCLES``, and in the mutant it stays where it was. In the run after it, tiles 1 and 4 then waited one idle frame (32 stall cycles) more for their partner ghosts. The specification does not fix the frame phase of a run that follows a virus, so a test on it would be a test of this RTL and not of the specification. We left the bench as it was.

The equivalence checker found no port difference from a reset either, though it proved nothing. Without a reset in the job, it found top 2 different at the CONS SRAM's write data in cycle 3,001 (exit 1, 158 s), starting from a power-up state that no reset leads to, and gave no complete counterexample. With ``core_rst_n`` held low for 20 cycles it ended without an answer after 906 s (exit 2), having seen the paired registers differ but no port. Tile 29 behaved the same way without a reset (exit 1, 148 s), with ``test_mode`` at 1 in its counterexample.

Proofs
------

Each proof synthesizes a copy of the tile RTL with the mutation applied, with the flow's synthesis script at four threads, and proves that netlist equal to the unmutated tile RTL with the tile's job (``tools/mutant_eq.mk``). The mutant's own synthesis run guides the search, as the flow's run does for the routed tile. The job's constants are replaced by ``MUTANT_CONSTANTS``, and only exit 0 counts as a proof. A top mutant sits in one tile, and every tile is the same module, so a proof on the tile covers it.

- Top 26. The copy ties pin SE of register-file entry 1's clock gate to 0 (``.test_enable(e == 1 ? 1'b0 : test_mode)`` in ``lane_regfile.sv``). In the mutant's netlist that pin is driven by a tie-low cell, and entry 2's by ``test_mode``. In functional mode ``test_mode`` is 0, so the gate sees the same SE value either way.
- Top 22. The copy inverts ``empty[0][5]`` of the leading-zero count in the lane's adder only, through a parameter of ``fp_lzc`` and ``fp_add``, so that the slope unit's adder stays as it is. Bit 165 of the 192-bit ``empty`` is that node, because the levels are laid out from level 0 at the top. The node is bit 1 of the 28-bit total, and it changes the count only when total[27:2] is zero. A total of zero gives a count of 26 in place of 28, which the zero flag then hides, and a total of 1 to 3 would need the larger operand's significand to cancel against the smaller one shifted by two or more places, which a normal operand cannot do.

.. code-block:: text

   make -f Makefile -f tools/mutant_eq.mk check-eq-mutant MUTANT=top26 \
     MUTANT_RTL=build/h5/rtl_t26 EQ_DIR=build/h5/eq EQ_THREADS=4 \
     MUTANT_CONSTANTS='scan_en: 0, test_mode: 0'

   grep -H '^constants\|^threads' build/h5/eq/mutant_top26/job.yaml
   build/h5/eq/mutant_top26/job.yaml:constants: {scan_en: 0, test_mode: 0}
   build/h5/eq/mutant_top26/job.yaml:threads: 4
   eq mutant_top26: exit 0
   eq mutant_top26: 16 s

.. list-table::
   :header-rows: 1

   * - Mutant
     - Constants
     - Verdict
     - Exit
     - Time
   * - top 26
     - ``scan_en`` 0, ``test_mode`` 0
     - equivalent
     - 0
     - 16 s (about 2 min of synthesis before it)
   * - top 26
     - ``scan_en`` 0, ``test_mode`` free
     - not equivalent, at the input of entry 1's clock gate
     - 1
     - 149 s
   * - top 22
     - ``scan_en`` 0
     - no answer, bits 0 to 2 of the adder's ``s2_leading`` differ with no port showing it
     - 2
     - 709 s
   * - top 22
     - ``scan_en`` 0, ``test_mode`` 0
     - no answer, as above
     - 2
     - 667 s
   * - top 2
     - ``scan_en`` 0, ``test_mode`` 0
     - not equivalent, from a power-up that no reset reaches
     - 1
     - 158 s
   * - top 2
     - as above, ``core_rst_n`` low for 20 cycles
     - no answer, time budget used up
     - 2
     - 906 s
   * - tile 29
     - ``scan_en`` 0
     - not equivalent, from a power-up that no reset reaches, with ``test_mode`` 1
     - 1
     - 148 s

The run with ``test_mode`` free is the check failing on a bad input: without the functional constant, the clock gate of entry 1 opens in test mode in the original and not in the mutant, and the checker finds it. The second top 2 run used a job file edited by hand in ``build/h5/eq/top2_reset``. The two exit-1 runs of the virus mutants are not evidence that a bench could see them, because their counterexamples start from a state that no reset reaches. The checker's own verdict lines of every run are kept with the tool scripts in ``tools/``.

Top 22 is the one we expected to prove. The checker pairs the count register ``s2_leading`` by name and finds it different in a state with ``s1_major`` zero and ``s1_minor`` not, which the operand order never produces. No port showed the difference, and it found no relation between the registers that would make it harmless. A proof would need the checker to take that relation as given, or a version of the RTL in which the count is not registered for a zero total, and neither is ours to change.

Open
----

- Tile 105. Reset no longer clears the shared unit's 16-stage valid pipe. Its input is ``issue_valid_q``, which reset clears, so the pipe still empties within 18 cycles of reset. The specification (section Reset) requires ``core_rst_n`` low for at least 20 ``core_clk`` and 10 ``link_clk`` cycles, and the synchronizers and the reset pipeline delay both edges alike, so the tile sees about as long a reset. Only a reset shorter than the minimum could show this mutant.
- Tile 103. The hold value of ``request_solver_q[2]`` toggles while a solver request to that memory waits for ``advance_sram``, so the access can go early. The earlier analysis found that at one lane no solver request is ever held, which we did not check again. An early access would also give the same word, since the SRAM holds its read word and no other requester reaches it while the tile is busy. That is reasoning, not a proof.
- Tile 94. ``advance_next`` also runs while the tile is idle, so the frame counter keeps turning and a stage that starts after idle begins up to one frame off. Results are the same, and the specification gives the step length in frames but not the phase at which a stage starts after idle.
- Tile 101. All waves go to the maximum of parity 0. At one lane each stage end emits its maximum and clears it, and a lane issues a stage's waves before the next stage's, so the two parities never hold waves at once. At the end of the ``uneven`` run, which stops on errors and then runs speed passes without a core reset, both maxima of every tile were zero in the original, so that sequence leaves nothing behind. We found no other sequence that would.
- Top 94 and top 99. Each removes one of the two frames of margin in the row wait, and by the earlier analysis about nine cycles remain. The tile's row timing is fixed by its schedule, and the host cannot delay a busy tile's row writes, so no bench input narrows that margin.
- Tile 29, tile 108 and top 2, as above.

Tile 108 and the virus ratio
----------------------------

Tile 108 was then built into a copy of the tile at the release commit (5932816, ``rtl/mbist.sv`` line 119 as ``issuing & 1'b0``), laid out with the committed flow and run through ``make check-virus-ratio``, which CI and ``make signoff`` run. The virus's standard-cell power fell from 35.174 to 12.974 mW against a workload of 24.658 mW, and the check failed at 0.526 against 1.2. The project's own power check therefore kills tile 108; the bench alone does not.


Not run
-------

- Sign-off's mutant draws were not repeated, so the "after" scores are our count.
- The virus ratio of the power flow was not run on mutants 29 or top 2.
- No proof was attempted for tiles 94, 101, 103 and 105 and tops 94 and 99, which depend on sequences or on the reset length. Runs of the tile 103 and 105 copies were queued and then dropped before they started.
- The simulations above applied each mutant in all six tiles, not in the one instance of the draw.
- The unmutated RTL was not synthesized through the mutant script, so we have not checked that its netlist matches the flow's byte for byte at four threads. Synthesis states that the thread count does not change the netlist.
