Reference model
===============

The reference model reproduces Drumfish-FVS at its ports, bit for bit. It holds the six tiles' memories and registers and the top's registers, decodes host packets, runs the speed pass and the steps, and produces every output packet. It evaluates the iteration's operation list in ``model/kernel.py`` with the arithmetic of the specification (section Arithmetic), so the model and the schedule generator share one definition of the lane. The model writes the test cases that the top-level testbench reads.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``model/fp32.py``
     - the operations of the lanes and the shared unit on 32-bit words, with Python integers, and the same operations on numpy arrays
   * - ``model/fvs_model.py``
     - the machine model (``Chip``), packet builders and the host's rules for geometry, state and ghosts
   * - ``model/make_cases.py``
     - writes ``tests/cases/``
   * - ``model/reference.py``
     - a double-precision solver of the same scheme and an exact Riemann solver
   * - ``model/check_sod.py``, ``model/check_mass.py``
     - the Sod tube and the closed-duct mass check
   * - ``tests/model/``
     - unit tests: ``python3 -m unittest discover tests/model``

Arithmetic
----------

Each operation decodes its operands into sign, 24-bit significand and exponent, forms the exact result as an integer, and rounds once with an unbounded exponent before the flush and overflow tests. A quotient or root that is not exact keeps a sticky bit in a bit place of its own below at least 26 result bits, so that it rounds as the exact value would. ``div_rz`` is the CFL division, rounded toward zero, with the same flush and overflow rules.

The array versions (``fma_array`` and so on) form a sum of two terms in a signed 64-bit window 61 bits below the larger term. A term that falls partly below the window leaves a sticky bit, which can happen only when the terms are at least 12 bits apart, so the result keeps more than 26 bits above that bit. The machine model uses only the array versions.

We check the scalar operations against an independent oracle that rounds exact fractions (``tests/model/oracle.py``), on every pair of 36 corner words, on 4,000 random draws of each operation with cancellation, ties and flush and overflow edges, and on the square root by bracketing with midpoints. The array operations are checked against the scalar ones on 80,000 draws each. Both also agree with the FP units' reference on its own vectors:

.. list-table::
   :header-rows: 1

   * - Vectors of the FP units' reference
     - Scalar model
     - Array model
   * - FMA, 400,000
     - 0 differ
     - 0 differ
   * - adder (sum, half, min, max, sel), 1,000,000
     - 0 differ
     - 0 differ
   * - shared unit (div, sqrtg), 440,000
     - 0 differ
     - 0 differ

Machine model
-------------

``Chip`` takes host beats with ``beat(data, last)`` or whole packets with ``send``, and a ``sched_start`` pulse with ``start()``. Output packets collect in ``outputs``, each a list of (data, last) beats. A run is advanced lazily: the model runs a step as soon as that step's boundary packet is present, so a case can send boundary packets after the start, as the host does.

A stage is computed for all cells of all tiles at once, so no result depends on an order of visits:

- the primitive rows at the start of the stage, and the ghosts formed from them and from the step's boundary values, give every half-slope;
- the face fluxes are computed once for every face of every runner, face-only faces included;
- every cell's residual takes the fluxes of its two faces, and every row is written once.

The face between cells i - 1 and i of a runner uses the area in word 3 of cell i - 1's slope row, and a runner's first face uses ``AREA_A`` or ``AREA_B``. Cells of the lower half of a tile use the up-sweeping residual list and the others the down-sweeping one. Both lists add the same two fluxes in the same order, so no result depends on the sweep direction or on LANES, and the only effect of LANES on the model is the ID register.

A run of six tiles of 256 cells takes about 0.1 s a step.

Decisions
---------

Where the specification leaves a choice, the model takes the one below. The notes on the top and on the tile core record the same choices for errors, answers, packet checks and wave speeds.

Arithmetic and slopes:

- A ghost's half-slopes are +0 in all three words.
- The slope limiter takes the smaller-magnitude difference only when both differences are nonzero and of one sign. A zero of either sign gives +0, and a NaN gives the NaN.
- ``sel``, ``min`` and ``max`` return their chosen word flushed (a denormal becomes a signed zero) and any NaN as the canonical NaN.
- The root of -0 is -0, and so is the root of a negative product that flushes.

Wave speeds and dt:

- The wave speed of a face is max(\|S_L\|, \|S_R\|), face-only iterations included. A tile's wave of a step is the largest over both stages, starting from +0, with NaN above every number.
- s_max starts from +0 and takes the six tiles' waves and word 3 of every boundary beat whose ``GHOST_SRC`` kind is host, whether or not the tile uses that end.
- Every step needs one boundary packet, even when no end is host. Packets form a queue across runs, and a packet is used when its step's dt is formed.
- dt goes to the tiles even when it raises the CFL error, and each tile then sets its own flag if dt is zero or not finite. A NaN ghost speed therefore gives an error immediate of 0x13F.

Errors and the end of a run:

- A tile flag is set by a primitive row whose rho or p is not above zero, and by a non-finite word in any primitive, conservative or slope row that the solver writes.
- The step in which a flag is set runs to its end. It sends no end states, the error packet takes their place, and the run ends. ``STEP_COUNT`` counts the steps that ended without error.
- A CFL error for step n stops the run before step n, with the end states of the steps before it sent.
- Flags are cleared only by a core reset. A start while a flag is set sends the error packet at once.

Packets:

- An end-state beat of an unused end (ends 1 and 2 when ``SPLIT`` = ``CELLS``) is zero.
- Answers carry target 14 (end states, BIST result, error) or repeat the request: register data gives target and address with the value in the immediate, row data gives target, memory select, first row and count, and every other field is zero.
- A row read is one beat whose count field gives the rows. Register writes, register reads and BIST must have a zero count and no payload, a row write's count is its payload, and a boundary packet has 24 beats. Other packets are dropped and counted in ``STATUS``, which wraps at 256. So are row accesses to memory 3 or to a target that is not a tile (15 is every tile for a row write) and register reads of a target that is neither a tile nor 14. A row write of the wrong length still writes the rows it carried, up to its count.
- ``GHOST_SRC`` keeps bits [16], [12:8] and [1:0]. ``CELLS`` and ``SPLIT`` keep 9 bits and ``END_KIND`` 8.
- After a March BIST every memory word is zero. The power-virus pattern leaves the memories unknown, and the model refuses to read them.
- The tile ``STATUS`` register holds the stall count, which the model does not know, so no case reads it.

Host rules
----------

The host forms every word it writes in FP32 with the lane's operations, from the face areas A(i+1/2) of a runner and the double-precision (rho, u, p) of each cell rounded to the nearest word:

.. list-table::
   :header-rows: 1

   * - Word
     - Rule
   * - ``GM1``, ``IGM1``
     - sum(GAMMA, -1), div(1, GM1)
   * - ``CFL_DX``
     - mul(C, DX)
   * - cell area, ``cons`` word 3
     - half(A(i-1/2), A(i+1/2))
   * - area difference, ``prim`` word 3
     - sum(A(i+1/2), -A(i-1/2))
   * - right face area, ``slope`` word 3
     - A(i+1/2); words 0 to 2 are +0
   * - ``cons`` words 0 to 2
     - Q0 = mul(A, rho), Q1 = mul(Q0, u), Q2 = fma(half(Q1, -0), u, mul(mul(A, p), IGM1))
   * - ``prim`` words 0 to 2
     - the lane's conversion of the ``cons`` row: div(Q0, A), div(Q1, Q0), div(mul(GM1, fma(-half(Q1, -0), u, Q2)), A)
   * - ``AREA_A``, ``AREA_B``
     - A of the first face of each runner
   * - ghost wave speed, boundary word 3
     - sum(\|u\|, sqrtg(div(p, rho)))

Because the primitive row is converted from the conservative one, the rows agree exactly as a stage would leave them.

Test cases
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases/`` in about one second; the files are committed with the generator, and a unit test fails when they differ from its output. Every case sets all registers it relies on, loads all three memories of every tile, sends one boundary packet before the start and the rest after it, and ends with register reads behind a wait for the end of the run.

.. list-table::
   :header-rows: 1

   * - Case
     - Cells a tile (SPLIT)
     - Steps
     - Content
     - Generation
   * - ``small``
     - 16 (8)
     - 2
     - ID read, host and wall ends, a partner pair between tiles 2 and 3, dt held at ``DT_MAX``, a ``prim`` readback; for resets and back-pressure
     - 0.1 s
   * - ``workload``
     - 256 (128)
     - 3
     - intake and exhaust runners of varying area, host ends at plenum, collector and some valves, walls at the others; ``cons`` readback of tile 4, every tile's ``WAVE``
     - 0.3 s
   * - ``boundary_jump``
     - 64 (32)
     - 3
     - the collector ghost of tile 5 jumps to 1,140 m/s at step 2, which halves dt(2) in the end-state header
     - 0.1 s
   * - ``nonphysical``
     - 32 (16)
     - 2
     - step 0 is held short by a host ghost speed of 1e5, step 1 runs at C = 2.5 and two parting streams in tile 3 give a negative pressure: end states of step 0, then the error packet with immediate 0x08, then ``STEP_COUNT`` = 1 and ``STATUS`` = 0x08
     - 0.1 s
   * - ``partner``
     - 256 (128)
     - 2
     - end 1 of tile 0 partnered with end 2 of tile 1, and the right ends of tiles 4 and 5 joined with the velocity negated; ``prim`` readback of tile 1
     - 0.2 s
   * - ``uneven``
     - 8 to 64 (1 to 40)
     - 3, 2 and 1, in three runs
     - tiles of different sizes, one of one runner and one with a first runner of one cell, partner pairs inside tiles 0 and 2, one with the velocity negated; a second run on damaged words that stops with errors, and a third start that stops at once; reads of every tile's ``prim`` rows
     - 0.1 s
   * - ``partner_wrap``
     - 256 (128, tile 0 256)
     - 2
     - tile 0 one runner closed on itself, and tile 3's second runner closed on itself, so that an end reads the row that a stage writes last
     - 0.2 s
   * - ``partner_ring``
     - 256 (128)
     - 2
     - tiles 1 and 2, and tiles 4 and 5, feed each other's end 0 from the row that a lane writes last
     - 0.2 s
   * - ``partner_host``
     - 32 (16)
     - 3
     - tile 4's intake runner joined to tile 5's exhaust runner (ends 17 and 22), beside tile 5's end 21 fed by the host with values that change every step; the bench holds the third boundary packet back until the end states of step 1 have arrived, so partner words reach the top while it holds no host ghost for end 21; ``prim`` readback of tile 5
     - 0.1 s
   * - ``partner_late``
     - 16 (8), tiles 1 and 4 8 (8), tiles 0 and 3 32 (32)
     - 2
     - the right ends of the one-runner tiles 1 and 0, and 4 and 3, joined with the velocity negated; tiles 0 and 3 write that row last in a stage, so in step 1 the first stage of tiles 1 and 4 waits for its ghost at its last cells and writes its last row frames after the others, and the second stage waits for that row; ``prim`` readback of tiles 1 and 4
     - 0.1 s

In ``in.hex`` the first digit holds the flags: bit 0 the beat's ``last``, bit 1 wait before the beat until the run has ended and all expected output has arrived, bit 2 pulse ``sched_start`` once after the beat and every beat before it have been accepted, and bit 3 the end of the input (its data are ignored). ``out.hex`` holds the expected beats in order with ``last`` in the first digit. ``meta.txt`` gives ``steps``, ``tiles``, ``cells``, ``lanes``, ``runs``, the beat and packet counts, and ``nominal_step_cycles``, the frames of a step without stalls times 32 (8,256 for the workload). The generator takes the lane count from the RTL package and writes it into the ID answer of ``small``.

Scheme checks
-------------

``model/check_sod.py`` runs the Sod tube (rho, u, p from 1, 0, 1 to 0.125, 0, 0.1, gamma 1.4) on tile 0 as one runner of 256 cells, with constant area and far-field or wall ends, at C = 0.5 until t = 0.2. The other tiles hold quiet gas whose sound speed never sets dt. The double solver repeats the run with the model's dt sequence. The error bound is the L1 error of the shock smeared over 4 cells and the contact over 16, d w dx / 4 for a jump d over w cells, doubled for the rarefaction's corners. The allowed FP32 departure from the double solver is three standard deviations of a random walk of four roundings of each density a step.

.. list-table::
   :header-rows: 1

   * - Sod tube, 223 steps to t = 0.20006
     - L1 density error
   * - FP32 model against the exact solution
     - 3.4022e-3
   * - double solver against the exact solution
     - 3.4022e-3
   * - bound on both
     - 6.12e-3
   * - FP32 model against the double solver
     - 1.31e-7 (allowed 3.0e-6)

Wall and far-field ends give the same figures, because no wave reaches an end by t = 0.2. The run takes about 8 s. With ``--plant-fault`` the right-side density is reconstructed with the half-slope of the wrong sign. The error against the exact solution stays within its bound (3.47e-3), but the departure from the double solver is 3.35e-5 and the check fails.

``model/check_mass.py`` runs twelve closed runners of 128 cells (two in each tile, walls at every end, varying area, a pressure pulse and a 5 m/s flow) for 300 steps in about 18 s. The mass of a runner, the sum of its ``cons`` word 0, is not conserved by the scheme itself: a wall ghost has zero slope while the end cell's velocity half-slope is not zero, so the wall face carries a mass flux. The check therefore balances each runner's mass against lambda/2 times the wall-face fluxes of both stages, taken from the model, and requires the remainder to stay within the sum of UNIT = 2^-24 times the magnitudes of every rounded Q*, H, Qn+1 and lambda R0 of the runner.

.. list-table::
   :header-rows: 1

   * - Closed ducts, 300 steps
     - Largest over the runners, relative to runner mass
   * - mass drift
     - 7.23e-5
   * - wall-face flux total
     - 7.23e-5
   * - change not explained by the wall faces
     - 1.5e-7
   * - rounding bound
     - 5.4e-5

With ``--plant-fault`` the down-sweeping lane forms its mass residual in the up-sweeping lane's operand order, and the check fails at step 0 (the remainder reaches 29 times the bound).

Findings
--------

- The wall ghost leaks mass at second order. In the closed ducts above the wall faces moved 7.2e-5 of a runner's mass in 300 steps, more than the rounding bound over the same steps, and the double solver of the same scheme shows the same drift. Mirroring the end cell's half-slopes into the wall ghost, or a zero slope in the end cell, would close the wall.
- The interface's packet rule drops a packet whose count disagrees with its ``last``, but a row read carries its row count in that field and has no payload. The model and the top treat the row read as the exception.
- The specification does not say what an end-state beat of an unused end holds. The model sends zeros, and no case has an unused end.

Not done
--------

- The tile ``STATUS`` stall count, stall timing and the power-virus memory pattern are not modelled.
- Runs that are sent non-boundary packets while they are active are refused, because the order of their answers depends on timing.
- Kind 3 of ``GHOST_SRC`` is refused. The top takes it as no source, which the specification leaves undefined.
- No case exercises a one-runner tile, BIST, a dropped packet or a second run.
