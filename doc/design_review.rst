Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case. The table gives the fix and the test or run that covers it. A second round of cases arrived later and is listed after the first. Where a cover is planned rather than running today, the last column says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A naive stage needs about 43 multiplies and 27 adds, so a cell takes 37 to 52 frames' worth of slots and a step 10,700 to 12,300 cycles against about 8,200.
     - serious
     - Stored half-slopes, flux in coefficient form with the face area folded in, divisions and sqrt(gamma p/rho) in the shared unit, the H form of Heun. The iteration is 62 FMA and adder operations in 64 slots and 9 shared operations.
     - ``model/schedule.py --check`` in CI; ``FIGURE step_cycles`` of ``+test=workload``
   * - R2
     - An as-soon-as-possible schedule keeps 61 to 73 register entries live against 32.
     - serious
     - Constants outside the file, SRAM read words used where they stand, late re-reads, bypass of single-use results.
     - ``model/schedule.py --check`` (live entries at every cycle); every bench run bit-exact against the model
   * - R3
     - With two steps in flight, cells 125 to 130 of every tile would update with the next step's dt, and stage-1 cells could write ``cons`` as stage 2.
     - serious
     - Stage and step parity carried with every iteration; two lambda registers selected by parity.
     - RTL assertions on lambda parity and the stage of each ``cons`` write; ``+test=workload`` over three steps; ``model/check_mass.py``
   * - R4
     - Repeater flops, a 12-cycle reciprocal and a two-cycle multiply give 19 to 21 cycles of CFL latency against 17.
     - serious
     - ``cfl_reduce`` in the west column: running maximum, one radix-16 division of at most 10 cycles rounded toward zero, the cap merged with rounding. After the spine fix (D3) the wave speeds and dt pass one register a spine station, and the path is 17 cycles on the farthest tile.
     - RTL assertion of the 17-cycle bound; flat timing of the path (planned with the first routed top)
   * - R5
     - A core reset alone re-reads consumed FIFO words and takes a mid-packet word as a header; a link reset alone makes the core see 27 words in a 16-deep FIFO.
     - serious
     - Each reset also synchronized into the other domain, both FIFO sides held at zero while either is in reset, ready and valid low, minimum reset lengths stated.
     - ``+test=core_reset``, ``+test=link_reset``, ``+test=both_resets``
   * - R6
     - Gated registers miss the synchronous reset, stay X, and an old stage resumes after a core reset.
     - serious
     - The clock-gate wrapper's enable is ORed with the synchronized reset.
     - Four-state reset simulation (planned with the first netlist); ``+test=core_reset`` mid-step
   * - R7
     - A fixed dt_init with a hot, fast host ghost doubles the Courant number to 1.6.
     - serious
     - A speed pass before step 0, and the host ghost speeds of step n+1 in s_max.
     - ``+test=boundary_jump``; ``model/check_sod.py``
   * - R8
     - With three lanes or a partner ghost in the middle of a tile, a lane reads a row or ghost before it is written.
     - serious
     - Readiness tracking in ``tile_seq`` stalls a reader that would pass a writer.
     - ``+test=partner``; short LANES = 1 and 3 simulations (planned)
   * - R9
     - A 13 um spine breaks the 10 um channel rule, and the planned buses need about 325 wires against about 342 tracks.
     - serious
     - Top logic in a west column, spine of at most 10 um, one time-shared 64-bit bus each way.
     - Channel-width script and the top's global-route overflow (planned with the top's floorplan)
   * - R10
     - A middle SRAM makes 900 to 1,000 nets cross it on M6 alone.
     - serious
     - SRAMs at the two ends only, logic in one piece.
     - ``scripts/check_floorplan.py``; the tile's global-route congestion map
   * - R11
     - One strap a bump row drops about 2.3% against the top's 1.6%.
     - serious
     - A dense M8/M9 mesh of both nets at about 12.5 um pitch.
     - Sign-off ``ir`` at the top with the bumps as sources (planned)
   * - R12
     - Without M8 over the spine its cells are fed through M7 180 um apart, a 2 to 3.3% drop.
     - serious
     - A VDD and VSS M8 pair over the spine.
     - The top's IR map (planned)
   * - m1
     - The slope of cell 0 mixes the old ghost with the new face ghost.
     - minor
     - Ghosts are versioned by stage, and the host buffer of a step is written before its first slope.
     - Bit-exact runs with per-step boundary values that change (``+test=workload``, ``+test=boundary_jump``)
   * - m2
     - A density of 1e-34 gives an infinite speed and dt = 0, and steps go on.
     - minor
     - Non-finite values and dt = 0 set the error flag and hold the next step.
     - ``+test=nonphysical``
   * - m3
     - Back-pressure on ``host_out`` longer than a step drops or overwrites end states.
     - minor
     - ``step_seq`` holds a step until ``host_tx`` has room.
     - ``+test=backpressure``
   * - m4
     - The macro's Liberty gives about 4.6 mW under the virus, above the specification's 3.5 mW.
     - minor
     - A run-time Liberty copy without internal power, plus ``power.macro_mw``.
     - The sign-off power report (planned with the first routed tile)
   * - m5
     - Boundary flops on ``scan_en`` and ``test_mode`` would shift chain data onto them.
     - minor
     - Test, clock and reset ports are not registered.
     - Scan shift simulation through every chain (planned with scan insertion)
   * - m6
     - At one lane the 2:1 outline at 66% is too small for an upright SRAM.
     - minor
     - Cell area checked at first synthesis; the core stays at the SRAM's height.
     - ``scripts/check_floorplan.py``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ghost wait in one lane lets the other lane reach the next step's dt gate, and the single enable then stops the lane that still owes the step's last wave speed, so dt never arrives.
     - serious
     - The lanes run in lockstep on one iteration counter, so no lane issues a new step before every lane has issued the previous one, and the generator proves that an iteration's wave speeds are out before any later iteration reads lambda.
     - ``model/schedule.py --check`` (wave-speed rule); ``+test=partner``
   * - S2
     - A middle runner end reads its partner's ghost one stage too new, and host ghosts are swapped while the last middle faces of a step are in the lanes.
     - serious
     - Two versions of every ghost, one a stage, each released only after the last iteration that reads it has issued.
     - ``+test=partner``; ``model/check_mass.py``
   * - S3
     - After a core reset alone the host continues its packet, and its next beat is taken as a header; a link reset alone lets the core resume output in the middle of a packet.
     - serious
     - The link side keeps each stream's packet state: input is discarded through ``last`` and a cut output packet is closed with a zero beat with ``last``. After a link reset output restarts at a header.
     - ``+test=core_reset``, ``+test=link_reset``
   * - S4
     - With three lanes, the middle lane overwrites the row at its segment start before the lane below reads it for their shared face; with two lanes the same happens when one lane falls behind.
     - serious
     - With two lanes the lockstep sweep computes the two cells beside the meeting face in the same frame. With three lanes lane 2 begins with the slope items of rows A - 1 and A, lane 0 leaves them out, and the sequencer keeps row A's words 0 to 2 as lane 2's face-only iteration read them and returns that copy to lane 0's read for its last face (plan, Sweep, stages and steps). This code is built only at LANES = 3.
     - ``+test=workload`` for two lanes; ``make check-lanes3`` for three lanes, whose second case puts both segment faces inside one runner over two steps. Its first two cases and the full tile fail bit-exactness against the model with the copy's use tied off, and with the two-lane sweep; the third, with the runner split at the first cut, shares no row between lanes and passes either way

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A wall ghost has zero slope while the end cell's velocity slope does not, so the wall face carries mass: 7.2e-5 of a runner's mass over 300 steps, the same in the double-precision solver.
     - minor
     - None yet. The zero-slope ghost is the plan's rule. Mirroring the end cell's half-slopes into a wall ghost would close the wall to rounding.
     - ``model/check_mass.py`` balances each runner's mass against its wall-face flux and holds the rest to rounding
   * - D2
     - With three lanes no modulo schedule was found within 32 FMA, 32 adder and 10 shared slots and 32 register entries.
     - serious
     - Fixed. The slope unit's adder takes operands at nine of ten consecutive steps, which leaves lane offsets 0, 11 and 21 or 0, 12 and 22. The best table found earlier, at 0, 12 and 22, failed only the ROM run, because the primitive row's u word was written 32 cycles after it was filled, in the cycle in which the next iteration fills it again; the generator's proof had allowed that. A table annealed from it under the corrected bound then failed the short simulation at three lanes, and at two lanes 10 cycles apart: the slope unit keeps one set of registers for all lanes, and the next lane overwrote the slope row's word 3 before the row was written. The generator now proves both rules (a write buffer word is written at most 31 cycles after it is filled; no slope-unit register is held longer than the smallest distance between lanes) and places the slope row's read and write within the second; the LANES = 1 and 2 tables and the generated files in the RTL are unchanged by it. Annealing that table under both rules (``model/schedule.py --search --lanes 3 --from``, the command is in the table) gave a three-lane table at offsets 0, 12 and 22 with FMA 32, adder 30 and shared 9 operations a lane, at most 31 of 32 register entries and an iteration of 233 cycles. Annealing the two-lane table itself found none in 4 million steps at eight seeds.
     - ``model/schedule.py --check --lanes 3`` and ``tests/model/test_schedule.py`` (both rules fail on tables broken on purpose); ``make check-lanes3``
   * - D3
     - The top's spine overflows in global routing by 13,000 to 18,000 tracks, mostly from six 33-bit wave-speed buses running to the west column.
     - serious
     - Wave speeds merged in the spine stations, one maximum and six valid bits a hop.
     - The top's global-route overflow (run after the fix)

Review at one lane
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At one lane with end 0 fed from end 3 of the same tile, stage j reads the ghost of end 0 about 32 cycles after it begins, while cell CELLS - 1, the last iteration of stage j - 1, writes its row about 225 cycles after it issues. The ghost wait lowered the single enable, which also held that write, so no version arrived and the tile hung with no ``step_done`` and no dt. A ring of two tiles hangs the same way, and at two lanes so does end 0 or end 3 fed from end 1 or end 2.
     - serious
     - The sweep waits for every host and partner ghost that an iteration and its slope item will read, and issues idle frames until the version is valid. A ghost no longer lowers the enable, and ``a_ghost_gate`` still checks every ghost read. A step's second stage then waits about nine frames for the ghost and its first stage most of that time for its dt, so a step of 256 cells in one runner at one lane takes 17,024 cycles against 16,448, above the goal of 16,800.
     - ``tests/tile/run.py``: at one lane the partner ends looped back, end 0 from end 3 with negated velocity, and a full tile with end 0 from end 3 over two queued steps with a bound on their cycles; at two lanes two periodic runners split in the middle. All four hung before the fix. The partner cases also run at two and three lanes. The bench's ``+test=partner_loops`` (one tile with end 0 from end 3 and a two-tile ring at one lane, and the two-lane hazards in other tiles), bit-exact, with at least eight idle frames a step counted in ``STATUS``; at one lane 17,023 and 17,088 cycles a step (wrap, ring), at two lanes 8,832 and 8,863 (17,664 and 17,726 lane-cycles), all above the goal of 16,800, which the workload (no such ends) meets at 16,512
   * - L2
     - The lane-count tests built other counts by replacing the text ``parameter int LANES = 2;``, which matches nothing once the package says 1, so the three-lane test would have built a one-lane tile around the three-lane ROM. The generated package's ``SCHEDULE_LANES`` was never compared with ``LANES``, and no build compared the generated files with their generator.
     - serious for verification
     - The package takes another count from the define ``FVS_LANES``, the tile stops elaboration with ``$fatal`` when ``SCHEDULE_LANES`` differs from ``LANES``, and ``make check-schedule-files`` compares the committed ROM and slot tables with the generator's output at the package's count.
     - ``make check-lanes2`` and ``make check-lanes3`` (parameter override, generated tables), with a case in which a two-lane build around the committed one-lane tables must stop; ``make check-schedule-files``. All three run in CI.
   * - L3
     - Every stored case said lanes=2 and nominal_step_cycles=8256. At one lane the mismatch only printed a note, and the stall limit (about 8,288 cycles a step) could no longer fail. No one-lane run covered a second step.
     - moderate
     - The cases are generated for the package's lane count, a case whose lane count differs from the ID register's fails the bench, and the stall limit and the progress watchdog follow the ID's lane count.
     - The bench at one lane: ``+test=workload`` runs three steps (parity switch, three values of dt) and prints ``FIGURE step_cycles 16512`` and ``FIGURE lanes 1``. The mismatch, step-length and stall checks were each seen to fail on a bad input (two-lane cases, a wrong ``nominal_step_cycles``, a stall counter that counts every cycle)
   * - V3
     - The runs table lacked the two-lane release runs, and a resize needs its own before-and-after record.
     - minor
     - The runs table carries every one-lane run and a table of every whole sign-off run, and the resize has its record.
     - The runs notes, section Sign-off runs, and the record of the resize to one lane
   * - V1
     - At one lane the virus ratio moves with the lanes' share, and with glitch power left out it could fall to about 1.15. The documents gave no split by unit.
     - serious against the budget
     - The per-unit table (``runs/virus_units.rst``) showed the FMA's registers quieter in the virus than in the workload (0.829 against 0.976 mW): the operands swapped two values, so the product never changed and several sign and exponent bits never toggled. Each virus operand now alternates with its bitwise complement.
     - ``make report-power-units`` (its total checked against the whole figure, and seen to fail on a report with a unit removed) and ``make check-virus-ratio`` on the one-lane layout
   * - V2
     - Flat shift setup on ``core_rst_n`` through a station's test-mode select into a tile's reset register moved from +4.0 to +123.8 ps between layouts, because the top bounded the path to the tile's pin without clock latency while the tile's timing view folds the tile's insertion delay into the pin's setup.
     - moderate
     - The top's bound into the tiles' reset pins keeps the capture clock's latency, so the top, its flow and flat timing judge the same path. The tile's arc from the pin to its reset register is held by its input budget on ``core_rst_n`` (570 ps of the period).
     - ``make check-flat-timing`` in shift on the one-lane layouts, and the top's flow, which repairs the path at the functional bound

Review of release 1.0
---------------------

The released one-lane design was reviewed from its release record, both sign-off reports, the constraints, the mutant record and the equivalence jobs. The findings that release 1.1 answers:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After a tile error late in a stage 2, a ``SPEED`` write and a new run without a core reset may read the old wave maximum, and a stage-2 error that comes before the next dt may leave the tiles held at the dt gate. Release 1.0 asked the host for a core reset after every error stop.
     - serious
     - The specification now gives a recovery without a reset (section Errors, and the integration notes' section Recovery after an error). Every issued stage finishes before ``sched_done``, a ``SPEED`` write clears a tile's error flag, wave maxima and ghost versions, and the top throws boundary values away until that write. The fix is the functional ECO of release 1.1 (``eco/20`` to ``eco/24``): the tile's routed database with the changed registers' cones copied in, and the top laid out again, since its change is not local.
     - The test patch ``eco/10-recovery-runs.patch`` in the bench runs ``nonphysical`` and ``uneven``: late and early stage-2 errors, the stop of the ``uneven`` case and a partner end of 31, each failing on 1.0 and passing on the patched RTL (``runs/recovery_1_0.rst``), with each fix patch left out in turn.
   * - E2
     - The top's RTL reads past the end of 24-entry arrays (synthesis finding SV-276), so the top's equivalence job passed only with ``golden_x: dont_care``. A partner end of 24 to 31, which the host can write, reached state on 1.0: the run hung.
     - moderate
     - Every index into a runner-end table stays inside it, and a partner end above 23 is read as end 0 where its words are matched and where they are read (``eco/23-array-bounds.patch``).
     - ``make check-eq-top-eco`` with ``golden_x: free``, and the partner end test of ``nonphysical``.
   * - E3
     - Nine mutant survivors of the one-lane draws had reasoning only.
     - moderate
     - Top 22, tile 101, tile 103 and tile 105 are proved equivalent on their own units, on the frozen RTL and the patched copy. Top 94 is caught by the case ``partner_late`` in the ``partner`` run, where a stage 1 waits for a partner ghost before its last cells. Tile 29 and top 2, with tile 108, are caught in the tile bench by a checker of the virus's definition bound into every lane, which sign-off's design check refuses in its own bench, tile 94 by a check there that the solver clock is still while the tile is idle, and top 99 by a tile case with a stage-1 ghost held back; at the top a stage 2 starts too late for top 99 to read a row early, and at the ports tile 94 moves only event times and stall counts. Sign-off's draws keep these five. The release 1.1 draw's new survivor, top 1, is caught by the case ``partner_host`` in the ``partner`` run.
     - ``make check-mutant-proofs`` and its self-test, ``make check-tile-mutants``, the ``partner`` run, and the record ``runs/mutants_1_1.rst``, which lists what stays open with its reason.
