Mutant survivors for release 1.1
================================

The one-lane draws of release 1.0 left nine survivors that no run of the bench catches and no proof had settled: tile 29, 94, 101, 103 and 105, and top 2, 22, 94 and 99. We took each up again, looking for a bench run that the specification supports or a proof that the mutant cannot be seen at the ports.

Each mutant was applied by hand to a copy of ``rtl/``, in all six tiles where the draw names one, and the twelve runs were built and run on the copy with Verilator as sign-off runs them (``--binary --timing``, one run per entry, ``+period_ns=0.952`` last). The unmutated RTL passes all twelve. We also ran sign-off's top draw again (``signoff run signoff/fvs_top.toml --only mutants``), which gave the same five survivors (top 2, 22, 26, 94 and 99) and their exact changes, and its bench build, which switches mutants with ``+signoff_mutant=N``, for the directed runs below. At first no run that we found caught one of the nine. The one new survivor of the release 1.1 draw, top 1, is caught by a case added to the ``partner`` run (section Draws of release 1.1). Runs after the release then caught the five of the nine that were left, and tile 108 (section Kills in the bench): top 94 in sign-off's own bench, and tile 29, tile 94, top 2, top 99 and tile 108 in the tile bench.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Mutant
     - Original
   * - tile 105
     - ``rcp_sqrt.sv:37``, reset does not clear ``u_shared.valid``
     - proof on the shared unit behind the issue register, under the shortest reset that the tile sees
     - equivalent (exit 0)
     - passes
   * - top 22
     - ``fp_lzc.sv:31``, ``empty[165]`` inverted in the lane adder's leading-zero count
     - proof on the adder alone
     - equivalent (exit 0)
     - passes
   * - tile 29
     - ``lane.sv:356``, ``!virus`` stuck at 1 in the FMA's product negation
     - the tile bench's virus checker; no port of the top shows it, so sign-off's draw keeps it
     - fails (FMA result 0x40200000)
     - passes
   * - top 2
     - ``lane.sv:110``, bit 1 of ``virus_frame + 1`` stuck at 1
     - the tile bench's virus checker; no port of the top shows it, so sign-off's draw keeps it
     - fails (read rotation 0 to 3)
     - passes
   * - tile 94
     - ``tile_seq.sv:128``, ``running || speed_next`` stuck at 1 in ``advance_next``
     - the tile bench's check that the solver clock is still while the tile is idle; at the ports it shows only as event times and stall counts, so sign-off's draw keeps it
     - fails (the clock runs while idle)
     - passes
   * - tile 101
     - ``tile_seq.sv:900``, ``wave_in_parity`` stuck at 0
     - proof on the sequencer's wave-speed section, with the stages' issue order assumed
     - equivalent (exit 0)
     - passes
   * - tile 103
     - ``fvs_tile.sv:505``, ``request_solver_q[2]`` inverted in the hold of ``if (advance_sram)``
     - proof at the SRAM pins on the request registers, frame counter, slot table and lane ROM
     - equivalent (exit 0)
     - passes
   * - top 94
     - ``tile_seq_sweep.sv:235``, bit 2 of a constant inverted in the ``written_count`` update (``$mux``, pin A)
     - case ``partner_late`` in the ``partner`` run, and the tile case with a stage-1 ghost held back
     - caught by sign-off's draw (``test=partner``)
     - passes
   * - top 99
     - ``tile_seq_sweep.sv:252``, ``row_ready`` at 1 for a lane that has written nothing, in the logic of ``ready``
     - the tile case with a stage-1 ghost held back; sign-off's bench does not catch it
     - fails in the tile bench, passes sign-off's twelve runs
     - passes

Proofs
------

The equivalence checker gave no answer for either unit (exit 2), with the jobs of ``tools/mutant_eq.mk``. In both it pairs a register by name (``s2_leading`` in the adder, the valid pipe of the shared unit), finds it different in a reachable state and finds no relation that hides it. SymbiYosys was used in its place, with k-induction on a miter of the unmutated and the mutated RTL. Each proof was also seen to fail on a copy that is not equivalent.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Job
     - Result
     - Exit
     - Time
   * - top 22
     - equivalence checker, adder alone, ``mode: settled`` after three ticks
     - no answer, ``s2_leading`` differs with no port showing it
     - 2
     - 319 s
   * - top 22
     - SymbiYosys, adder miter, depth 5
     - proved by k-induction
     - 0
     - 10 s
   * - top 22, bad input
     - as above, with the count's top node (``empty[0][31]``, the total's top bit) inverted
     - fails in the base case
     - 2
     - 1 s
   * - tile 105
     - equivalence checker, shared unit and issue register, ``mode: reset`` for 19 cycles
     - no answer, budget used up
     - 2
     - 1,625 s
   * - tile 105
     - SymbiYosys, shared-unit miter, depth 40, resets of 19 cycles
     - proved by k-induction
     - 0
     - 1 s
   * - tile 105
     - as above, resets of 17 cycles
     - proved by k-induction
     - 0
     - 1 s
   * - tile 105, bad input
     - as above, resets of 16 cycles
     - fails in the base case
     - 2
     - 1 s
   * - tile 101
     - SymbiYosys, wave-speed miter, depth 6
     - proved by k-induction
     - 0
     - 1 s
   * - tile 101, bad input
     - as above, without the issue-order assumption
     - fails at step 3
     - 2
     - 1 s
   * - tile 103
     - SymbiYosys, request miter, depth 32
     - proved by k-induction
     - 0
     - 28 to 32 s
   * - tile 103, bad input
     - as above, without the slot-table assumption
     - fails at step 28, at the ``cons`` macro's enable
     - 2
     - about 30 s

The checker's runs:

.. code-block:: text

   make -f Makefile -f tools/mutant_eq.mk check-eq-unit-mutant UNIT=fp_add MUTANT=top22 \
     MUTANT_RTL=build/h2/rtl_top22 EQ_DIR=build/h2/eq EQ_THREADS=3
   make -f Makefile -f tools/mutant_eq.mk check-eq-unit-mutant UNIT=rcp_sqrt_issue MUTANT=tile105 \
     MUTANT_RTL=build/h2/rtl_tile105 EQ_DIR=build/h2/eq EQ_THREADS=3

The SymbiYosys proofs are ``make check-mutant-proofs`` (``tests/formal/run.py`` with the miters ``tests/formal/top22_miter.sv``, ``tile105_miter.sv``, ``tile101_miter.sv`` and ``tile103_miter.sv``). The script copies the RTL files, or cuts a unit out of a larger module between two of its section comments, renames the mutated modules and applies the draw's change, reads both with ``read_slang`` and proves with ``smtbmc z3``, since the installed Yices can pass a false property on wide sums. The target runs all four on the frozen RTL and again on the patched copy of release 1.1; each pass takes about 40 s. ``make check-mutant-proofs-self-test`` drops the assumption that each miter rests on (the adder's miter is checked in every cycle, before the pipeline has filled, and the shared unit's with resets of 16 cycles), and each must end in a counterexample (exit 2) on both sources. The first runs above used Yices. The checker's own verdict lines are kept with the tool scripts in ``tools/``.

Top 22
~~~~~~

The adder is a pipeline of three register stages with no feedback and no reset, so every register of both adders is a function of the last three inputs once three edges have passed. The miter feeds the unmutated and the mutated ``fp_add`` the same inputs and asserts that the results agree from the third edge on. The mutated node is bit 1 of the 28-bit total. As the 1.0 record derives, the count changes only for a total of 0 to 3, a total of 0 is covered by the zero flag, and 1 to 3 cannot occur. The proof confirms this for every input.

Tile 105
~~~~~~~~

Without its reset, the shared unit's 16-stage valid pipe still fills only from ``issue_valid_q``, which reset clears. A reset of 17 cycles therefore empties it, and 16 leave one stale bit at the output. The interface's minimum ``core_rst_n`` is 20 ``core_clk`` cycles. The pin's two-stage synchronizer can lose one cycle at the edges, and the registers after it (the top's reset register, the spine stations and the tile's own) delay both edges alike, so the tile sees at least 19 cycles. The miter holds every reset for 19 cycles (a shorter pulse on its pin is stretched), feeds both shared units from one issue register, and compares ``result_valid`` outside resets. The results and tags need no comparison, because the mutation touches only the valid pipe and ``result_valid`` is its only reader. Inside a reset the lanes' return buffers and the sequencer, which take ``result_valid``, are in reset too. We read that from the RTL and did not prove it.

Note that the checker's job first ran with later resets of any length, and then found the mutant different at ``result_valid`` in frame 72, after a reset of one cycle (exit 1). The specification does not allow that reset, so ``tools/eqcheck/rcp_sqrt_issue.sv`` stretches it.

Tile 101
~~~~~~~~

At one lane the waves of a step arrive in issue order, and the last one of a step empties its maximum before the first one of the next arrives, so the two parities never hold a maximum at once. The miter cuts the sequencer's wave-speed section out of ``tile_seq.sv`` (original and mutant) and feeds both the same waves. It assumes only that a wave's parity does not change while a step is open, from its first wave to its last stage-2 wave, which ends the step, as does a reset. The specification's issue order gives this (sweep, stages and steps): the schedule's proof has the left and right waves finish at cycles 51 and 53 of an iteration, with the end flag on the later one, and iterations issue one frame apart. On the patched RTL of release 1.1 a speed pass that starts on an idle tile also clears the maxima and ends the step, and the script sets the miter to match. ``make check-proof-assumptions`` binds a monitor of the assumption into every tile of the top-level bench and runs the twelve runs on both sources. On the frozen RTL 75,954 of 76,158 waves (31,968 of parity 1) arrived while a step was open, and each had the step's parity. On the patched copy the same held for 80,310 of 80,598 waves, and 12 steps were ended by a speed pass. These counts replace those of a debug copy that is not kept (72,746 waves). Without the assumption the proof fails at step 3, where waves of two steps interleave and ``wave`` and ``wave_last`` differ.

Note that on the frozen RTL a step cut short by an error stop is ended only by a core reset, which release 1.0 requires after such a stop. With the speed-pass ending of 1.1 applied to the frozen RTL, the proof fails (exit 2), which is the stale maximum that the wave-maxima patch fixes.

Tile 103
~~~~~~~~

The miter holds the request registers cut from ``fvs_tile.sv`` (original and mutant), the frame counter and solver enable cut from ``tile_seq.sv``, the generated slot table (``tile_seq_slots``) and the lane ROM. It asserts that every SRAM pin agrees: the enable in every cycle, and write, row and data whenever enabled. The dt gate closes at frame cycle 24, and frame positions 17 to 25 hold no slot for any memory (the nearest ``cons`` slot is at 21), so a held request never reaches a pin. The assumptions are facts of the neighbouring RTL and the notes, which are not proved together in one unit: a reset lasts at least 2 cycles (the interface asks for 20), no memory test runs while the tile is busy (the tile's own one-master assertion), a lambda wait happens only while running and at the lane's ROM gate row, ``speed_active`` follows ``speed_next`` by one cycle, and a ``cons`` request needs a ``cons`` slot of the registered slot table. The ROM and slot table are read as logic, since as memories their words would be free state in the induction. In simulation the mutant's ``request_solver_q`` differs from the original's in 9,707 cycles, and ``sram_enable`` never does.

The same monitor (``tests/formal/assumptions.sv``) checks each of these assumptions on the tile's own signals in every tile through the twelve runs, on both sources. On the frozen RTL it saw 228 core resets (the shortest 21 cycles), 150,792 memory-test cycles, 21,523 lambda waits, 108 speed passes and 149,178 ``cons`` requests, and no assumption failed. The patched copy gave the same result. ``make check-proof-assumptions-self-test`` breaks each assumption in a copy of the RTL, with eight edits (for example a ``cons`` request on every primitive slot, or resets after the first reaching the tile as one-cycle pulses), and the monitor fires on each of them, on both sources. The edit that starts the memory test with a step also turns off the tile's own one-master assertion, which fires in the same cycle. The tile bench binds the same monitor into its 14 tile cases. The lambda wait's condition that the tile was also running in the cycle before has no edit of its own, and the power-up reset can be broken only in the tile's reset register, since the simulator starts the reset synchronizers at 0.

Surroundings proved
~~~~~~~~~~~~~~~~~~~

``make check-surrounding-proofs`` (``tests/formal/prove_surroundings.py``, property modules in ``tests/formal/surroundings/``) proves each fact that the monitor checks as a safety property of the RTL that produces it, on the frozen RTL and on the patched copy. Units are cut from ``fvs_tile.sv`` between its section comments, as for the mutant proofs. What a unit leaves out becomes a free input in every cycle, which covers every behaviour of the real block: the shared unit, the slope unit, the SRAMs and their request registers, and in the lane the FMA, the adder, the register file and the return FIFO. The lane's gated clock is core_clk with the gate's enable, which is what the gate does in functional mode. The RTL's own assertions are taken out of the copies, since the reader does not accept them, and are neither proved nor assumed here.

.. list-table::
   :header-rows: 1

   * - Fact
     - Proved on
     - Engine
     - Assumed at the ports
   * - wave parity in an open step
     - the tile's reset, port, virus register, sequencer and one lane
     - k-induction, depth 4
     - stages in order (stage 1, then stage 2 of the same parity), restarted by a core reset or, from 1.1, by a ``SPEED`` write that an idle tile takes; the tile's four-entry queue never full; no stage in the port register at such a write; the virus register low while busy (proved by the one-master proof)
   * - power-up reset and reset length
     - the whole top, each tile cut to its reset register
     - k-induction, depth 30
     - ``core_rst_n`` low for its minimum of 20 cycles from power-up and at every later reset, functional mode
   * - ``speed_active``
     - ``tile_seq_speed``
     - k-induction, depth 2
     - none
   * - one master of the memories
     - the tile's reset, port, memory-test register and controller, and sequencer
     - PDR
     - a test starts only after the last has ended and while ``STATUS`` shows the tile idle, with no ``step_go`` in its cycle or the one before, no ``SPEED`` write in its cycle or the two before, and no ``step_go`` until ``bist_done``
   * - lambda wait
     - the tile's reset, sequencer and lane
     - k-induction, depth 3
     - one reset cycle at the start
   * - ``cons`` slot
     - ``tile_seq``
     - k-induction, depth 2
     - none

Under the reset assumption every tile's reset is low from cycle 7 to cycle 19, and every later reset at a tile lasts at least 20 cycles, so the mutant proofs' two-cycle reset holds from cycle 7. The parity proof goes through an invariant that keeps every stage on its way to the waves in step order, from the queue to the lane, and it is written for one lane (it does not elaborate at more). The tool reads a part-select out of range as 0, so the script makes those bits free instead. Each source takes under half a minute with the top's rules below.

The self-test (``make check-surrounding-proofs-self-test``) makes 18 breaks on the frozen RTL and 19 on the patched copy, 13 for the tile's facts and 5 or 6 for the top's rules below, each a small edit of a copy of the RTL or of a property, and each must end in a counterexample on the assertion it names. The sixth top break, on the patched copy only, makes the top wait for the speed passes of the tiles of column 0 alone. An undecided or timed-out run fails the self-test. The k-induction breaks run as bounded checks from power-up, to 200 cycles. All 18 gave a counterexample on both sources. The slowest, an end wave with the other parity, took 207 s on the frozen RTL, and the target took about 7 minutes in all.

The rules assumed at the ports come from the top's design notes (sections Sequencer and Tile accesses and runs). The same target proves four of them on the top, at each tile's inputs behind the stations, on both sources. These proofs keep the reset path, the decoder, the sequencer, the memory-test controller, the bus arbiter and the stations. The host link, the top's registers, the boundary buffer, the reduction, the output arbiter and all six tiles leave every output free, and the ghost exchange keeps only the kind of its bus words, so that its writes never look like a ``SPEED`` write. The pins keep the core reset's minimum low time and functional mode, and ``link_clk`` is ``core_clk``. Since the link is cut, any stream of beats at any timing is covered.

.. list-table::
   :header-rows: 1

   * - Rule at each tile's inputs
     - Engine
     - Result
   * - no stage reaches the stage register in the cycle in which a ``SPEED`` write reaches the ``SPEED`` register
     - PDR
     - proved
   * - stages in step order, the order starting again at a core reset or at any ``SPEED`` write that reaches the tile
     - k-induction, depth 16
     - proved
   * - a memory test starts only after the tile's last one has ended or the tile has been reset
     - PDR
     - proved, with the tile's side (``bist_done`` rises only inside a test) proved on the tile's port and memory-test controller
   * - no ``SPEED`` write at ``bist_start`` or in the two cycles before
     - bounded, 60 cycles
     - frozen RTL: counterexample, a memory-test packet right behind a ``SPEED`` write packet starts the test in the cycle in which the write reaches column 2. Patched copy (patch 25): no counterexample within 60 cycles of power-up under a model of the tiles' ``step_done`` and ``STEPS`` held during runs, not proved (PDR undecided after 30 minutes)
   * - no ``step_go`` at ``bist_start`` or in the cycle before, and none while the test runs
     - bounded, 60 cycles
     - counterexample with the tiles' ``step_done`` free: a run ends in the cycle of its last stage, and that stage reaches the far columns after ``bist_start``

The two proofs about the memory test each assume the other's guarantee. Each guarantee in a cycle depends only on the other side's registers from earlier cycles, and the other side's assumption can always be met by holding its free input low, so the circle does not hide a counterexample. A first version of the top proofs passed without content: the tool folded the cut blocks' undefined outputs into constants, and the decoder never left its header state. The runner now frees those outputs first, and the six tile proofs above were run again that way and still pass.

The first counterexample is a fault of the top. With the one-master proof's assumption relaxed to match it, that proof fails in 4 cycles: the memory test and a speed pass run together, and the virus pattern runs while the tile is busy (section The speed write and the memory test). Patch 25 fixes it, and the rule is checked on the patched copy with a model of the tiles' ``step_done`` (``DONE_MODEL`` in ``top_bist.sv``, not proved of the tile): a done ends the oldest stage that reached the tile, or else a speed pass that a ``SPEED`` write opened there, and none comes in the cycle after the tile's reset register was low. Without the reset clause, PDR found a done in the cycle in which a tile's reset register rose, which cleared the flag before the write reached the tile. With the model alone, a bounded search found a run ended by a change of ``STEPS`` while a stage was still on its way to the tiles (the register unit is cut, so ``STEPS`` may change in any cycle). The check therefore also assumes that the host writes ``STEPS`` only between runs, which the interface did not require. The bench run of such a write (``tests/steps_write``) then showed the fault on both sources: a write equal to the steps completed ends the run with stages still in the tiles, and the next ``SPEED`` write is lost at a busy tile. The interface now asks for ``STEPS`` to be written only between runs, and the fault is listed in ``signoff/pending``. Under both, no counterexample comes within 60 cycles of power-up, where the frozen RTL fails at cycle 29, and PDR was undecided after 30 minutes, when it was stopped. The runner prints this rule as ``BOUNDED`` on the patched copy, an open item and no proof. The second needs the tiles' count of finished stages, which was not proved (PDR undecided after 600 s on the tile's port, sequencer and one lane), and so do the stage queue never being full, the busy flag being low at ``bist_start`` and an order that starts again only at a ``SPEED`` write that an idle tile takes. The runner lists both counterexamples as open (``MISS``) and fails if either stops being found, so a fix shows. With the tile model and the ``STEPS`` assumption the second rule was still undecided by PDR after 30 minutes on either source.

The speed write and the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first counterexample above was reproduced in the top-level testbench on both sources (``make check-speed-bist-hazard``, ``tests/hazards/run.py``, details in ``tests/hazards/README.rst``). The cases load the small case, write ``SPEED`` to target 15, send a BIST packet, and then run the small case again. With no gap the write reaches column 2 in the cycle of ``bist_start``, the tiles' memory tests start two cycles after their speed passes, and the tile's assertion ``a_one_master`` fires:

.. code-block:: text

   cycle 796: tile 2: bist_start, SPEED write in the same cycle
   [760000] %Error: fvs_tile.sv:578: Assertion failed in fvs_tb.dut.g_tile[0].u_tile.a_one_master: 'assert' failed.

With 0 to 38 one-beat writes between the two packets the assertion fires in every run, March and virus, and with 39 or more it does not. The window is the speed pass, about 80 cycles at 16 cells, which is wider than the two cycles of the tile proof's rule, since the one-master proof also assumes an idle tile at ``bist_start``. With the assertions off, the BIST results are right and the next run matches the model, but the speed pass reports a wave speed of NaN, 0 or a wrong value. The fault is in the decoder, which held a BIST packet only during a run. It was found after release 1.1 was first released (5d3ecd7), and the same window lets a tile register write reach a busy tile, which ignores it (the hazard runner's write cases). Patch 25 (``eco/25-speed-pass-hold.patch``) makes tile accesses, BIST and a run start wait until each tile that a host ``SPEED`` write reached has reported its pass done. On the patched copy none of the runner's 144 cases shows the hazard, while every committed case still shows it on the frozen RTL, which the runner now requires. The top of release 1.1 was laid out again with the patch (``runs/eco_top.rst``).

Tile 94
-------

A side-by-side bench (not committed) held the original tile, which drives the ports, and a mutant copy fed the same inputs, in all six tiles, and compared every output at each falling edge. Paired with itself it found no difference in the twelve runs. With tile 94 the outputs differ in ten of the twelve runs (none in ``virus`` and ``mbist_fault``), by 134 to 1,063 cycles a run, and every difference is the same event moved by 27 cycles at most (``step_done``, ``cfl_valid``, end-cell words on the bus, the rise of ``step_error``), with the same values, but for ``STATUS`` stall counts (197 against 215 in tile 0 of ``partner_loops``, and 64 against 32 in tile 5 of ``boundary_jump``). The frame counter keeps turning while the tile is idle, so a stage after idle starts at another frame phase. In the original the wait from ``step_go`` to the first iteration is already anywhere from 1 to about 33 cycles. The specification and the interface fix neither that wait nor the number of idle frames in a stall count, so the mutant stays a survivor. Since the solver's enable now also runs while idle, the power flow's virus ratio might tell it apart, as it does tile 108; that needs a layout of the mutant and was not run. The tile tests of ``tests/tile/run.py`` (13 cases) also pass on all three mutants.

Top 94 and top 99
-----------------

Both survive all twelve runs in sign-off's draw. The 1.0 record reads top 99 as ``row_ready`` at 1 whenever the lane has written nothing. Applied that way, in all five readiness tests that make up ``ready``, it is caught by ``core_reset``, ``both_resets`` and ``link_reset``, even in tile 4 alone, at end 0 of tile 4 in the first end-states packet of the ``small`` case. The draw's mutant acts in the logic of ``ready`` only, and its note does not say which of the five tests it changes. Top 94 changes a constant of the ``written_count`` update, and a hand copy with the count moving on by 5 at every write also survives all twelve runs.

We tried to narrow the row wait further with three cases made by the model's case generator (not committed), each run with the draw's bench at ``+signoff_mutant=94``, ``99`` and with no mutant:

- tiles 1 and 4 of 8 cells split at 4, the others of 16 split at 8;
- tiles 1 and 4 of 8 cells split at 2, with end 2 of each fed from end 3 of a one-runner tile of 64 cells, so that the rows after the split are written long after the rows before it;
- as the second, split at 4.

All nine runs passed, so none of these is in the bench.

The draw's mutated netlist shows what each mutant changes. Top 94 inverts bit 2 of the constant 1 that ``written_count`` takes when a lane writes the first row of a new stage or parity, so the count restarts at 5 at every stage, not only after reset (the hand copy above is another mutant). Top 99 forces the result of the whole ``if (!written_any[l])`` chain to 1 in one of the five readiness tests only, the ``above`` row of the planned slope item, so that row always counts as ready; host and partner ghosts are still waited for. The side-by-side bench of section Tile 94 then ran both, each applied in all six tiles, and the original paired with itself (no difference in any run):

.. list-table::
   :header-rows: 1

   * - Run
     - Top 94, cycles that differ
     - Top 99, cycles that differ
     - What differs
   * - ``core_reset``, ``link_reset``, ``both_resets``
     - 86 each (tiles 1 and 4)
     - 86 each (tiles 1 and 4)
     - the last step's end-cell words of ends 0 and 3, ``cfl_valid``, ``step_done`` and ``cfl_wave``, all 32 cycles early with the same values
   * - ``uneven``
     - 8 (tile 3)
     - 8 (tile 3)
     - end 2's words 32 cycles early, twice, with the same values
   * - the other eight
     - 0
     - 0
     - 

The two mutants act alike, cycle for cycle. In each, the first iteration of a stage 2 issues one frame early: in ``core_reset`` stage 1 writes row 1 of tile 1 at cycle 12,465, and the mutant reads it 10 cycles later, the original 42. Across the runs with memory probes, the smallest gap from a primitive row's write to its read is 10 cycles in the mutant and 41 in the original, and every memory word written and read is the same. Where a core reset cuts a run short, the mutant has written one more ``cons`` and ``slope`` row, which the rerun writes again. The only register value that differs is a tile's ``STATUS`` stall count (32 against 64) for about 1,500 cycles after the last stage 2, which no run reads then; the bench holds stall counts only to an upper bound. A further case with the right ends of tiles 1 and 4 joined, meant to make stage 1 wait part-way, waited only in stage 2, and passed for the original and both mutants.

So both mutants move events by one frame and keep every value, which the specification does not fix, as with tile 94. The 10-cycle margin holds because the row that a stage 2 reads first is the one that stage 1 writes last, about 284 cycles after its issue, and stage 2 starts only after stage 1's last issue. That is an argument from the schedule and the runs, not a proof, and no configuration was found that delays a stage 1 part-way through its cells.

The virus mutants
-----------------

A first form of this release's bench bound an assertion module into every ``lane`` that checked the virus definition (operands complemented each cycle, plain sums, both results written, register addresses moving on by one). Sign-off's design check refuses it (``fail bench/inside: 1 places where the bench reaches inside the design: tb/fvs_tb.sv:1884 bind lane``), so it was removed, and the design check passes at both levels again. Tile 29 and top 2 change only what the lanes compute during the virus. The memory pattern comes from ``mbist`` alone and is the same with both mutants, so an assertion in the bench's SRAM model would not catch them either. No port shows them, as the 1.0 record found. The tile proofs of 1.0 ended with exit 1 from a power-up that no reset reaches and with exit 2 under a reset. We ran top 2 once more on the tile, with ``core_rst_n`` held for 19 cycles and the unset registers chosen after the reset, as the checker's last verdict proposed, and it again ended without an answer (exit 2, 890 s, budget used up):

.. code-block:: text

   make -f Makefile -f tools/mutant_eq.mk check-eq-mutant MUTANT=top2 MUTANT_RTL=build/h2/rtl_top2 \
     EQ_DIR=build/h2/eq EQ_THREADS=3 MUTANT_THREADS=3 MUTANT_CONSTANTS='scan_en: 0, test_mode: 0' \
     MUTANT_RESET_CYCLES=19 MUTANT_UNSET=chosen_after_reset

Whether the virus ratio of the power flow catches either, as it does tile 108, was not run because it needs a layout of each mutant.

Kills in the bench
------------------

Runs after the release (commit 1d284bb and the working tree on top of it) found runs that kill six survivors: top 94 in sign-off's own bench, and tile 29, tile 94, top 2, top 99 and tile 108 in the tile bench (``tests/tile/run.py``), which reaches inside the tile and which sign-off does not run. ``make check-tile-mutants`` (``tests/tile/mutants.py``) applies the draws' six changes by hand to copies of the frozen RTL and of the patched copy, and passes only if the unmutated RTL passes each killing case and every mutant fails its case with the expected message. It gave 9 of 9 on both sources (about 30 s each), and CI runs it. On a copy of the frozen RTL with the virus's first FMA operand 0xbf800001 in place of -1.0, it failed (8 of 9, exit 1), since the unmutated case then fails the checker.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Killing case
     - First failure
   * - tile 29
     - tile bench, ``tile 24 cells, March test and virus between runs``
     - ``virus: lane 0 FMA result 40200000 is neither 3f000000 nor c197ffff``
   * - top 2
     - the same
     - ``virus: lane 0 read port 0 moved from rotation 0 to 3``
   * - tile 108
     - the same
     - ``virus: the lanes ran 0 cycles, VIRUS_CYCLES is 256``
   * - tile 94
     - tile bench, ``tile 32 cells, split in the middle, host ends`` (and every other tile case)
     - ``solver clock: 615 edges while the tile was idle, the first at cycle 9``
   * - top 94
     - tile bench, ``tile 8 cells, one runner, stage-1 ghost of end 3 late``; sign-off's bench, ``partner_late`` in the ``partner`` run
     - 27 mismatching rows; ``BENCH FAIL: output packet of type 8, beat 4``
   * - top 99
     - tile bench, ``tile 8 cells, one runner, stage-1 ghost of end 3 late``
     - 22 mismatching rows

The virus checker
~~~~~~~~~~~~~~~~~

``tests/tile/virus_check.sv`` is bound into every lane of the tile bench and checks the virus as the Drumfish-FVS specification (section Power virus and memory test) and Solver core of the tile (section Power virus and BIST) define it: from the second cycle of the virus the five operands are the notes' values or their complements and every operand bit toggles each cycle; both results are written every cycle; from the twelfth cycle each written result is the model's multiply-add or sum of one operand set (``fp32.fma`` and ``fp32.sum``, given by ``run.py`` as plusargs: 0x3f000000 or 0xc197ffff, and 0xbfc00000 or 0x413fffff) and changes every cycle; and the rotation that the register file's seven read addresses and the two unit write addresses add to the schedule's moves on by one entry every cycle. The tile bench also counts the cycles of the lanes' virus flag and requires exactly ``VIRUS_CYCLES`` of them after a virus BIST (Tile port, section BIST). A virus without the plusargs fails. Tile 29 negates the product, top 2 moves the rotation by 3, 3, 1, 3, 1, and tile 108 never raises the lanes' flag, which the checker alone would not see and the cycle count does. The same checker in sign-off's bench is refused by its design check (section The virus mutants), so sign-off's draws keep all three.

The solver clock while idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile 94 keeps the enable of the solver clock raised while the tile is idle, so the lanes, the slope unit and the frame counter run on. Solver core of the tile said that the enable is lowered only at the dt gate, and also that a stage after idle starts a cycle late and that the clock may take one more edge after a stage, which hold only if the clock stops while the tile is idle. That document (section Stalls) now says what the RTL does: the enable is raised while the tile is busy (a stage or the speed pass, ``STATUS`` bit 1) and during the virus, and lowered otherwise. The tile bench checks it in every case: outside BIST, a solver clock edge after busy has been clear for two cycles, with busy still clear in the cycle after it, fails the run. The original passes all 14 tile cases. A first form of the check flagged one edge in the original, at the edge where busy rises at the start of a speed pass, which the rule above allows. Tile 94 fails all 14 (295 to 615 edges while idle, the first at cycle 9, right after reset).

The late stage-1 ghost
~~~~~~~~~~~~~~~~~~~~~~

Top 94 and top 99 loosen the row wait of a stage 2. The wait only matters where a stage 1 writes its rows unevenly, which needs a stage 1 that waits part-way. The tile case has one runner of 8 cells with a wall at end 0 and the host at end 3, and queues both stages of each step before the stage-1 ghost of end 3 arrives, 1,500 cycles later. A monitor bound to the sweep for the purpose (not committed) showed the original issue seven iterations, wait 39 idle frames for the ghost, issue the last two, start stage 2 in the next frame and hold its sixth iteration two idle frames for the row that stage 1 wrote last. Top 94 (the count restarts at 5) and top 99 (the ``above`` row always ready) issue that iteration early and read the row before its write.

At the top a tile only waits part-way for a partner ghost, since the step's host ghosts are loaded before its first stage is issued. The case ``partner_late`` (model/make_cases.py) joins the right ends of one-runner tiles 1 and 0, and 4 and 3, with the velocity negated; tiles 0 and 3, of 32 cells, are the largest and write that row last. In step 1 the monitor showed tiles 1 and 4 held at the dt gate part-way through stage 1, then waiting four idle frames for the ghost before their last two iterations; stage 2 began two frames after stage 1's last issue and waited one idle frame for a row. The ``partner`` run now runs it after ``partner_host``. Sign-off's draw of ``fvs_top`` with this bench (``--only bench,mutants``, 608 s) marks top 94, which acts in tile 1, caught by ``test=partner``, and keeps top 99, which acts in tile 4:

.. code-block:: text

   note: survivor 99 (control): rtl/tile_seq_sweep.sv:252: the value after 'row_ready = reader == 2'b00;'
     stuck at 1 in 'if (!written_any[l]) begin', in the logic of g_tile[4].u_tile.u_seq.u_sweep.ready

The draw's mutated netlist confirms the reading of section Top 94 and top 99: the forced node is the result of the whole ``if`` chain in the last of the five readiness tests, that of the planned item's ``above`` row, and the ghost test after it is kept. A hand copy of that change passes the case when applied in tile 4 alone and fails it (end-states beat 8) when applied in tile 1 alone. The monitor's frame-level trace of the original is the same for both tiles, and we did not find what differs. With the draw's bench at ``+signoff_mutant=99``, 24 variants of the case passed (partner tiles of 24 to 48 cells, tile 4 paired with tile 2, 3 or 5). At the top a stage 2 is issued only once the step before has sent its end states (``step_seq``, ``packet_out``), and these include the partner row that the stage 1 waited for, so the stage 2 starts a frame later than in the tile bench. That frame is the margin that top 99's early issue uses up.

The whole record runs S-tile-13 and S-top-11 (commit 0fd7a6f, ``runs/signoff/fvs_tile_eco.txt`` and ``fvs_top_eco.txt``) drew the ECO configurations' mutants with this bench. The top's draw caught 27 of 30 and 19 of 20 control mutants, against 27 and 18 in the release run: top 94 and top 1 are caught by ``test=partner``, and the survivors are top 2, 22, 26 and 99. The tile's draw gave 29 of 30 and 15 of 20 with the release run's survivors (29, 94, 101, 102, 105 and 108).

The ``partner`` run took 4.0 s in the release run and 4.7 s with the new case. Sign-off's ``rtl_simulation_s`` read 29.0 s on the patched top (``--only lock,design,bench`` on ``fvs_top_eco``, all 16 items passed) on a machine shared with other runs, against the limit of 40 s. Two cases of row readiness at two lanes (8 cells in one runner, and 16 cells split at 3) were added to ``make check-lanes2`` on the way; they pass, and neither kills top 99.

Open
----

- Tile 29, tile 94, tile 108, top 2 and top 99 survive sign-off's draws. The tile bench kills them (section Kills in the bench), but sign-off runs only its own bench, which may not reach inside the design; at the ports tile 94 moves only event times and stall counts, which the specification leaves free, and at the top a stage 2 starts too late for top 99's early issue to read a row before its write.

Bench time
----------

The twelve runs were those of release 1.0 until the cases ``partner_host`` and ``partner_late`` were added to the ``partner`` run (sections Draws of release 1.1 and Kills in the bench, which give their times). Sign-off's ``rtl_simulation_s`` gave 20.4 s with ``signoff run signoff/fvs_top.toml --only design,bench`` and 21.1 s with ``--only bench`` (66 s for the check with its build), on a machine shared with the proofs. The limit is 40 s.

Score
-----

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants
     - Caught
     - Equivalent
     - Survived
     - Caught of the non-equivalent
   * - top, sign-off's draw again
     - 50
     - 45
     - 0
     - 5
     - 90.0 %
   * - top, with top 26 (1.0) and top 22 proved
     - 50
     - 45
     - 2
     - 3
     - 93.8 %
   * - tile, with tile 105 proved
     - 55
     - 44
     - 6
     - 5
     - 89.8 %
   * - tile, with tile 105, 101 and 103 proved
     - 55
     - 44
     - 8
     - 3
     - 93.6 %
   * - top, sign-off's draw with ``partner_late`` in the bench
     - 50
     - 46
     - 0
     - 4
     - 92.0 %
   * - top, with top 26 and top 22 proved
     - 50
     - 46
     - 2
     - 2
     - 95.8 %
   * - top, also counting the tile bench's kills of top 2 and top 99
     - 50
     - 48
     - 2
     - 0
     - 100.0 %
   * - tile, also counting the tile bench's kills of tile 29, tile 94 and tile 108
     - 55
     - 47
     - 8
     - 0
     - 100.0 %

The tile draw of the 1.0 configuration was not run again, and its rows start from the 1.0 record's count. Tile 108, which the 1.0 record has caught by the virus-ratio check of the power flow, is not caught by sign-off's bench and is counted as a survivor but in the last row. The rows that count the tile bench's kills are our count, not sign-off's: its draws run its own bench only (section Kills in the bench).

Not run
-------

- The gate-level bench (sign-off's gates check), since the bench is the one that passes it at release 1.0.
- The virus ratio on layouts of tile 29, tile 94 and top 2.
- The assumptions of the tile 101 and tile 103 proofs are proved on the RTL that produces them (section Surroundings proved), but the parity and one-master proofs rest on rules at the tile's ports that are not proved on the top, and the parity proof covers one lane. A monitor checks all of them in every tile through the twelve runs and the tile bench's cases (``make check-proof-assumptions``, at one lane only).

Draws of release 1.1
--------------------

The release runs of the ECO configurations drew mutants of the patched RTL (runs S-tile-10 and S-top-8, ``runs/signoff/fvs_tile_eco_release.txt`` and ``fvs_top_eco_release.txt``). The tile's draw caught 29 of 30 and 15 of 20 control mutants, as in 1.0, with the same survivors: 29, 94, 101, 102 (1.0's 103, renumbered), 105 and 108. The top's caught 26 of 30 and 18 of 20. Its survivors are 2, 22, 26, 94 and 99, as in 1.0, and a new one:

- Top 1: ``ghost_xchg.sv:193``, bit 1 of ``ghost_kind[21]`` stuck at 1 in ``ghost_kind[runner_end] == KIND_PARTNER``, in the logic of ``pending_set``. A host end 21 (tile 5, end 1) would then also take the words of the end that its ``GHOST_SRC`` names (a wall's kind becomes one that never matches). The ``uneven`` case already has end 21 fed by the host with a partner field of 0, and a debug copy showed the wrong ``pending_set[21]`` firing there, without effect: in a run it fired only while the host writer was already armed for the same stage, and after the last step the stale version it wrote was cleared by the next run's ``SPEED`` write. The mutant shows only when partner words arrive while the top's host writer is idle and the next bank is not yet loaded.

The case ``partner_host`` (model/make_cases.py) has six tiles of 32 cells split at 16, ends 0 and 3 of every tile fed by the host, end 21 fed by the host with values that change every step, and ends 17 and 22 joined, over three steps, with a ``prim`` readback of tile 5. The ``partner`` run now runs it after its own case, holding the third boundary packet back until the end states of step 1 are out and 3,000 cycles more. With the mutant the early write marks a version valid with the stale bank's ghost, the tile drops the right one, and the step uses the stale ghost:

.. code-block:: text

   BENCH FAIL: end-states packet, beat 22 (end 21), expected ...47cf3b34c128d25d3fa0b2f2, got ...47cf231ac127059f3fa0b05a

The hand mutant on the patched RTL first stops at the RTL's own assertion (ghost word dropped: end 1 version 0 is still valid). Sign-off's mutant bench rebuilt with the new bench fails at ``+signoff_mutant=1`` and passes with no mutant, with and without random register start values. Its draw of the patched copy (``--only mutants`` on a configuration that names a copy with this bench, 906 s) marks top 1 caught by ``test=partner``, 27 of 30 and 18 of 20. The twelve runs pass at both levels on the frozen RTL and on the patched copy (``--only lock,design,bench``), and ``partner`` and ``partner_loops`` pass at two lanes. The ``partner`` run grew by about 0.8 s; sign-off's ``rtl_simulation_s`` read 29.9 s for the patched top on a loaded machine (limit 40 s).

The tile's draw with the new bench gave the same survivors as the release draw (29, 94, 101, 102, 105 and 108) and the same 29 of 30 and 15 of 20 (436 s).

For top 94 and top 99 the draw's bench acts in one tile each: top 94 in tile 1 and top 99 in tile 4. A debug copy that compared each mutant's ``ready`` with the original's found, in the ``small`` case and in a variant with tiles 1 and 4 of 8 cells in one runner with walls at both ends, that each mutant issues exactly one frame earlier, once a run, with identical results. The lag between a stage's row write and the next stage's read is set by the runner's geometry, and idle frames inside a stage do not change it, since the next stage starts only after the last issue of the stage before. One frame earlier then still reads after the write. This is an argument from the schedule and is not proved, so both stay open.
