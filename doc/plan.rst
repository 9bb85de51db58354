Drumfish-FVS specification
==========================

Drumfish-FVS advances the gas state of six cylinders' intake and exhaust runners with a second-order MUSCL-HLLC finite-volume scheme and a two-stage Heun step. Six identical tiles (``fvs_tile``) each hold up to 256 cells of one cylinder's two runners. The top (``fvs_top``) feeds them from the host stream, exchanges ghost cells at runner ends, and reduces the CFL time step that gates every step. The block runs at 1.05 GHz (952 ps) at the slow corner on ASAP7.

Equations
---------

We solve d(A U)/dt + d(A F)/dx = (0, p dA/dx, 0) for U = (rho, rho u, E) on a uniform spacing dx. The conservative state is stored per unit length, Q = A U. Primitive rows hold W = (rho, u, p). gamma, dx, the CFL number C (given to the top as C dx) and the cap dt_max are configuration.

Arithmetic
----------

Every operation is on IEEE-754 binary32 words and is defined bit for bit, so the reference model reproduces every result.

- Rounding is to nearest, ties to even, except the CFL division, which rounds toward zero.
- Denormal inputs are read as zeros of their sign. A result is rounded with an unbounded exponent first. If its magnitude is then below 2^-126 it becomes a zero with the sign of the exact result, and if it is 2^128 or more it becomes an infinity.
- Every NaN result is 0x7FC00000. NaN inputs, inf - inf, 0 * inf, 0/0, inf/inf and the square root of a negative nonzero value give it.
- An exact zero sum of operands with opposite signs is +0.

The lane and shared units offer these operations:

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
     - Unit
   * - fma(a, b, c)
     - RN(a b + c), one rounding
     - FMA
   * - mul(a, b)
     - fma(a, b, -0)
     - FMA
   * - sum(a, b)
     - RN(a + b); equal to fma(a, 1, b)
     - adder or FMA
   * - half(a, b)
     - RN((a + b)/2), one rounding; half(a, -0) equals mul(a, 0.5)
     - adder (FMA for b = -0)
   * - min(a, b), max(a, b)
     - NaN if either is NaN, else the smaller or larger, with -0 < +0
     - adder
   * - sel(f, a, b)
     - b if the sign bit of f is set, else a
     - adder
   * - div(a, b)
     - RN(a / b)
     - shared
   * - sqrtg(a)
     - RN(sqrt(RN(gamma a)))
     - shared

Operands may be negated or taken as magnitudes before an operation.

Lane iteration
--------------

A lane runs one iteration every 32-cycle frame. An iteration computes the area-weighted HLLC flux of one new face and updates one cell with it and with the flux of the cell's other face, carried from the previous iteration. The operation list of an iteration is given, in the order of its data flow, in the reference model's kernel file, and the schedule generator and the model both use that list. Its steps are:

- Reconstruction from stored half-slopes h: W_L = W_i + h_i and W_R = W_i+1 - h_i+1.
- Sound speeds c = sqrtg(p/rho), Davis speeds S_L = min(u_L - c_L, u_R - c_R) and S_R = max(u_L + c_L, u_R + c_R).
- The contact speed S* = (p_R - p_L + m_L u_L - m_R u_R)/(m_L - m_R) with m_K = rho_K (S_K - u_K), and p_LR = p_L + m_L (S* - u_L).
- The upwind side K is R when the sign bit of S* is set, else L. The flux is A F = a U_K + b F_K + c (0, 1, S*) with q = A/(S_K - S*), b = -S* q, a = S_K S* q and c = S_K p_LR q. A face is supersonic when S_L >= 0 with K = L, or -S_R >= 0 with K = R, and then (a, b, c) = (0, A, 0).
- The residual R_i = -(A F)_i+1/2 + (A F)_i-1/2 + p_i dA_i on momentum, where dA_i = A_i+1/2 - A_i-1/2 is word 3 of the primitive row.
- Stage 1 forms Q* = Qn + lambda R and writes H = half(Qn, Q*) to ``cons``. Stage 2 forms Qn+1 = H + (lambda/2) R and writes it to ``cons``. Both write the primitive row of the new Q: rho = Q0/A, u = Q1/Q0 and p = (gamma - 1)(Q2 - (Q1/2) u)/A, with A from word 3 of ``cons``.

The up-sweeping lane computes the right face of its cell and carries the left one. The down-sweeping lane computes the left face and carries the right one. A face-only iteration computes a face and suppresses every write, so that the first cell of a lane and of a runner inside a lane's segment has its other face.

The budget of an iteration is 13 adder-only operations (selects, min, max, and the three two-operand halves), 28 FMA-only operations, 21 that either unit can take (sums and the halves of one operand), and 9 shared-unit operations. That is 62 of the 64 FMA and adder slots of a frame, and 9 of the shared unit's 10 slots a lane.

Sweep, stages and steps
-----------------------

The tile is built with one lane (``LANES`` = 1, from the sizing under Floorplan and clocks). Lane 0 sweeps up from cell 0 to cell CELLS - 1, with a face-only iteration at the left end of cell 0 and another at the left end of cell SPLIT. A stage of 256 cells in two runners of 128 has 258 iterations, so a step sweeps 516 frames, or 16,512 cycles. A step's first stage also waits for its dt, which the reduction forms from the wave speeds of the step before, and the workload's step takes 16,672 cycles (bench run ``workload``), against the throughput goal of 16,800 lane-cycles. Two and three lanes stay buildable, as follows.

With two lanes, lane 0 sweeps up from cell 0 and lane 1 down from cell CELLS - 1, and they meet in the middle. The lanes run in lockstep on one iteration counter, so a stall holds every lane and the slope unit together. Where one lane needs a face-only iteration that the other does not, the other lane runs an idle iteration in that frame. The two cells beside the meeting face are computed in the same frame, and a lane that reaches its last cell first runs idle iterations until the other lane's last cell can issue with it. Otherwise a ghost wait between the two would let the first lane's row write land before the other lane's face reads that row. For the same reason each lane's last slope item is left out when it reads three rows. It would form the half-slopes of the row across the meeting face from a row two cells into the other segment, which that lane may have rewritten by then, and the other lane formed the same half-slopes in an earlier frame. An item that reads a ghost is kept, because its two rows are those beside the face, which only the last cells rewrite.

The iteration sequence of a stage, for lane 0, is a face-only iteration at the left end of cell 0, then cells 0 to the end of its segment, with another face-only iteration at the left end of cell SPLIT when SPLIT lies inside the segment. Lane 1 mirrors it. A stage of 256 cells in two runners of 128 has 129 iterations a lane, so a step has 258 frames, or 8,256 cycles.

With three lanes the cells are cut at A = (171 CELLS) >> 9, about a third, and at B = 2A. Lane 0 sweeps up from cell 0 to A - 1, lane 1 down from cell CELLS - 1 to B, and lane 2 up from A to B - 1. Lanes 2 and 1 meet at the face between B - 1 and B as the two lanes meet in the middle, with the same rules for their last cells and last slope items. Lane 2 has A + 2 iterations and lane 1 has CELLS - 2A + 1, which differ by at most one, so the lane that waits for the other's last cell does not lengthen the stage.

At the face between A - 1 and A the order is reversed: lane 2 starts there and lane 0 arrives there last. The following rules keep both lanes on the rows of the previous stage.

- Lane 2 begins with an idle iteration whose slope item computes row A - 1, then a face-only iteration for the face between A - 1 and A, whose slope item computes row A. Both items read only rows that no lane has rewritten yet.
- Lane 0 leaves out its slope items for rows A - 1 and A and reads the half-slopes that lane 2 wrote.
- Lane 2 rewrites row A about seven frames into the stage, while lane 0 needs the old row for its last face. The sequencer keeps words 0 to 2 of row A as lane 2's face-only iteration read them and returns that copy to lane 0's reads of row A. Both lanes then compute the face from the same words, and the flux that leaves cell A - 1 is the one that enters cell A.
- The copy is replaced by the next stage's face-only iteration of lane 2, which cannot issue before lane 0 has read it. Lane 2's first slope item reads rows A - 2 and A - 1, which lane 0 writes last, and the readiness rule holds it until they are written. An assertion must check that no copy is replaced before it is read.

That readiness wait is the stall that three lanes cost. Every stage waits for the previous stage's last primitive writes, one iteration latency (about eight frames) after its last iteration. A stage of 256 cells in one runner has 87 iterations in lanes 1 and 2 and 86 in lane 0, plus the wait.

At LANES = 3 the lanes run 0, 12 and 22 cycles into the frame. The sequencer builds the sweep order and the held row above only at that count, and ``make check-lanes3`` runs them against the reference model (design review, D2 and S4).

A stage queued in the tile begins issuing in the frame after the last iteration of the previous stage. A step's first stage is queued once its dt has gone out. Each iteration carries its stage and the parity of its step through the pipeline. The tile holds two lambda registers, selected by parity. An incoming dt loads the register of the next parity, as lambda = div(dt, dx), and lambda/2 = half(lambda, -0). The first use of lambda by a step waits, with every lane and the slope unit held by one enable, until the register of its parity is valid. Every iteration produces its wave-speed results before any iteration issued one frame later first reads lambda, so a tile held at the dt gate has already sent the wave speed that the next dt needs.

Ghosts
------

Each runner end has one ghost cell with zero slope. The source of each end is the host's boundary value for the current step, a wall (rho, -u, p of the end cell itself), or the end cell of a partner runner end, in the same tile or another, with its velocity negated where the configuration asks for it. A ghost used in a stage is the partner's value at the start of that stage. The tile keeps two versions of every ghost, one for each stage, and reads the version of the iteration's stage. A version is free for new data once the last iteration of the stage that reads it has issued.

The sweep waits for a host or partner ghost before it issues the iteration or slope item that reads it, and issues idle frames in every lane until the version is valid. A ghost wait never holds the enable, because the row that a partner ghost comes from may still be in flight in the same tile, and its writer must go on. Rings of tiles therefore cannot deadlock on ghosts either.

A partner end that the stage before writes last makes every stage wait. This is end 0 fed from end 3 at one lane, and end 0 or end 3 fed from end 1 or end 2 at two lanes with the split at the meeting face. The row is written 284 cycles after its iteration issues, which makes a step's second stage wait about nine idle frames (288 cycles) for the ghost. Its first stage waits most of that time for its dt, which STATUS does not count. A step of 256 cells in one runner at one lane then takes 17,024 cycles instead of 16,448, which is above the throughput goal of 16,800 lane-cycles. Such a configuration works but runs about 3.5% slower.

Slope unit
----------

The slope unit forms the half-slopes of rho, u and p of a cell from the rows of the cell and its two neighbours (a ghost at a runner end): dl = W_i - W_i-1 and dr = W_i+1 - W_i by sum, then h = half(m, -0), where m is the one of dl and dr with the smaller magnitude when both are positive or both negative, and +0 otherwise (NaN if either is NaN). It writes words 0 to 2 of the slope row and keeps word 3. It runs far enough ahead of the lanes that a cell's half-slopes of the current stage are written before any lane reads them, and that it has read a row before the lane that updates it writes it.

The slope unit serves every lane with one set of registers: the three rows, the differences, the half-slopes and the kept word 3. Each is written at a fixed step of a lane's item and read until a later one, the half-slopes and word 3 until the row is written. A lane that follows another by d cycles writes each register d steps later, so no register may be held longer than the smallest distance between two lanes: 16 cycles at two lanes, 10 at three. The schedule generator places the slope row's read and write within that limit and proves it.

Speed pass
----------

Before step 0 of a run each tile forms max(abs(u) + sqrtg(div(p, rho))) over its active cells, the Davis bound of a first-order face, with two shared-unit operations a cell (about 512 cycles).

A host ``SPEED`` write starts the same pass outside a run. The top holds tile register writes, row accesses, BIST and a run start until every tile that the write reached has ended its pass and sent the pass's end-cell words, since a tile ignores register writes while the pass runs and its memories take one master. Release 1.0 does not hold them, and the host waits for the tiles' busy flags to clear.

CFL reduction
-------------

The top forms s_max, the largest of the six tiles' wave speeds of step n (or of the speed pass) and of the host ghost wave speeds sent with step n+1's boundary values, and dt(n+1) = min(dt_max, RZ(C dx / s_max)). max treats NaN as larger than every number, and a NaN, an infinite or zero s_max, or a dt that is zero or not finite, sets the CFL error. The reduction of the last step's speeds forms no dt and raises no CFL error. The path takes 17 cycles from the last tile's wave-speed port register to the dt input register of the farthest tile, the limit: three spine stations merge the tiles' wave speeds, the running maximum and ten cycles of division follow, and three station registers carry dt back along the spine. Nearer tiles get dt one or two cycles earlier.

Errors
------

A tile sets its sticky error flag when it writes a primitive row whose rho or p is not above zero, or a word that is not finite, or when it receives a dt that is zero or not finite. The top then starts no further step, sends an error packet, and ends the run with ``sched_done``.

From release 1.1 the run ends only once every stage that was issued has finished, so every tile is idle at ``sched_done``, and the host can go on without a core reset. A ``SPEED`` write to an idle tile clears its error flag, its wave maxima and its ghost versions and starts its speed pass. After a run that an error ended, the top throws boundary values away until the host's next ``SPEED`` write, so that no bank of the stopped run reaches the next one. A stage 1 that was issued before the error still runs, so the error packet can also name a tile that failed only in that stage. A CFL error stays set until a core reset. Release 1.0 needs a core reset after every error stop.

Reset
-----

Each reset pin is synchronized in its own domain and used synchronously, and each is also synchronized into the other domain. In scan test mode the pin itself is selected. While either domain is in reset, both sides of each host FIFO hold their pointers at zero, ``host_in_ready`` and ``host_out_valid`` stay low, and no port accepts a transfer while the logic behind it is in reset. The clock-gate wrapper's enable is ORed with the domain's synchronized reset, so gated registers see the reset.

- A core reset alone clears everything in flight in the core domain and the tiles: the run, the lanes, the queues and the ghost versions. Memories and the tile configuration registers are kept. The link side keeps the packet state of each stream. It discards host input through the next ``last`` when the reset cut a packet, and closes an output packet that the reset cut with one beat of zeros with ``last`` set.
- A link reset alone clears the host FIFOs and the link side. The tiles' memories and configuration are kept, and output restarts at a packet header.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
   * - ``core_rst_n``
     - 20 core_clk cycles and 10 link_clk cycles
   * - ``link_rst_n``
     - 20 core_clk cycles and 10 link_clk cycles

The lengths cover the two-stage synchronizers in both domains and the FIFO pointer handshake (15.8 ns at the nominal periods), the reset pipeline to the tiles (at most 6 core_clk cycles) and the clock gates, which pass edges while the reset is asserted. The top's design notes derive them (section Minimum lengths).

Power virus and memory test
---------------------------

The BIST command starts the same test in all six tiles at once, and each tile answers with its pass flags in one BIST result packet.

- March C- (immediate 0) runs up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0) on each of the three memories with all-zero and all-one words, one access a cycle, and compares every read in full. A memory with a mismatch gets its fail flag. The memories hold zeros afterwards.
- The power virus (immediate 1) runs for ``VIRUS_CYCLES`` cycles. In every cycle each lane issues a multiply-add and an add on operands that alternate between a normal value and its complement, so that every operand bit toggles, and writes both results into its register file, whose seven read ports and two write addresses move on by one entry every cycle, the slope unit's adder and the shared unit issue too, and every memory is accessed, writes and reads alternating on words of alternating 0x55 and 0xaa bytes. The memories' contents are unknown afterwards. The specification requires the virus to draw at least 1.2 times the standard-cell power of the sustained workload.

The tile notes give the exact sequences (sections Power virus and BIST of the tile core notes, and BIST of the tile port notes).

Floorplan and clocks
--------------------

The tile is a 2:1 block sized for 66% utilization of its cells, counted at the size of their scan twins, and its three SRAMs. Its signal pins are on the north edge and its supply pins are M7 straps. It routes on M2 to M6. At one lane the RTL synthesizes to 44,610 cells with 7,247.8 um² of cells at scan size and 4,213.4 um² of SRAMs. That needs a core of 17,366 um², which at 2:1 with a 2.16 um margin gives a core of 189.000 x 92.340 um (65.7% in whole rows) and a die of 193.320 x 96.660 um. The core is taller than the upright SRAM (84 um), so utilization and not the SRAM sets the outline. The SRAMs stand upright on the south edge, two at the west end and one at the east end.

The estimate of about 46,000 cells a tile holds at one lane (44,610, 3% under). At two lanes the tile synthesized to 64,382 cells, 40% over, because a lane with its FMA, adder, register file and ROM is about 17,600 cells and not the 9,000 or so that the estimate implied. The top's own logic synthesizes to 36,360 cells against its estimate of about 30,000 (21% over, from the stations and repeaters along the spine), and the block to 304,020 (six tiles and the top) against about 306,000.

The top places the six tiles in two rows of three with the upper row mirrored, so that the tiles' pin edges face a spine of 9.99 um between the rows, and its own logic in a column of 56.592 um on the west edge, sized at 66% for the top's cells (65.7% after the fences). Channels are at most 10 um (8.856 um between tiles), and the die is 667.008 x 211.410 um. All top-level pins are on the west edge. The top routes on M2 to M7 and keeps M8 and M9 for its supply mesh.

``core_clk`` (952 ps) enters each tile at the middle of its pin edge, and one tree at the top serves both the tiles' pins and the top's registers, with the tiles' pins clocked ahead by their own insertion delay. ``link_clk`` (2 ns) clocks only the host side of the west column. Scan shift runs both clocks at 100 MHz.

The floorplan notes of the tile and of the top derive every number here from the netlists and give the clock tree's figures.

Power
-----

VDD and VSS bumps sit in a checkerboard at 50 um pitch, in an array centred on the die. The top's mesh on M8 and M9 (2.0 um straps, 6.25 um a net) follows the bump array and lands on the tiles' M7 supply straps at every crossing. The tile's grid rises from M1 and M2 rails through M5 and M6 straps to its M7 straps, which are its supply pins. The specification allows a static drop of 3% of the supply on each rail at 1.25 times the virus power. We give the tile 1.0% and the top 2.0% of that, which at the virus power itself is 0.8% for the tile and 1.6% for the top. The tile's share is judged with its grid fed only where the top lands on it, at the placement where the tile's own drop is largest. Each SRAM counts at the specification's estimate of 3.5 mW, in place of the internal power of its Liberty view.

RTL freeze
----------

The RTL was frozen at commit 11cf979 with two lanes. A later change needs a reason from a report, a review finding or a failing test, named in its commit message.

The design is re-frozen at one lane, after the review of the sizing (design review, section Review at one lane). The outlines are those that 66% gives for the one-lane netlists, and no later change may grow them:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um²)
     - Core or column utilization
   * - ``fvs_tile``
     - 193.320 x 96.660
     - 18,686.3
     - 65.7% at the floorplan
   * - ``fvs_top``
     - 667.008 x 211.410
     - 141,012.2
     - west column 65.7% at the floorplan
