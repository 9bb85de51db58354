Top-level logic
===============

The top ``fvs_top`` wraps the six tiles with the logic of the west column: the host stream interface on ``link_clk``, and on ``core_clk`` the packet decoder, the boundary buffer, the ghost exchange, the CFL reduction, the step sequencer and BIST control. Three spine stations carry the shared bus to the tiles and back. These notes record how the RTL meets the Drumfish-FVS interface and specification, and the decisions we took where those documents leave a choice.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - host input
     - ``host_rx``, ``async_fifo``
     - link, core
     - port registers, packet framing across a core reset, 16-deep FIFO into the core
   * - host output
     - ``host_tx``, ``async_fifo``, ``top_tx_arbiter``
     - core, link
     - whole-packet arbiter, 16-deep FIFO out of the core, port registers, closing beat after a core reset
   * - decoder
     - ``pkt_decode``, ``top_regs``
     - core
     - packet checks, top registers, tile accesses over the spine, answers
   * - boundary buffer
     - ``bnd_buffer``
     - core
     - two banks of 24 host ghosts, largest host ghost speed of each bank
   * - ghost exchange
     - ``ghost_xchg``
     - core
     - host and partner ghost writes, end-states packet
   * - CFL reduction
     - ``cfl_reduce``, ``top_srt_divide``, ``top_srt_step``, ``top_speed_key``
     - core
     - running maximum, division, cap, dt to the spine
   * - sequencer
     - ``step_seq``
     - core
     - start and done, speed pass, stage issue, step completion, errors
   * - BIST
     - ``bist_ctrl``
     - core
     - BIST start and result packet
   * - spine
     - ``top_bus_arbiter``, ``spine_station``
     - core
     - bus, run signals and reset out to the tiles, OR chain and wave-speed maximum back

Host link
---------

Each stream port is registered. ``host_in_ready`` and ``host_out_valid`` are registers, gated by the link side's held state so that neither is high in the cycle that a reset arrives. The input ready register is set when the FIFO, as the write side counts it, has room for the beat in the port register and one more, so a beat that the host hands over is never lost.

Both FIFOs are 16 deep and 129 bits wide (beat and ``last``). A beat's round trip, from its write through the pointer synchronizer to the core and back, is about 7 link cycles, so 16 entries keep the link busy in both directions. A deeper output FIFO would not help the end states, which wait in their own buffer until they can leave. Every FIFO entry sits behind its own clock gate, which also serves as its write enable.

The output arbiter takes packets whole, in the order end states, error, BIST result, decoder answers. The end states come first because the sequencer holds the next step's second stage until they have left.

Resets
------

Each reset pin is synchronized in its own domain and in the other one, so each domain has two synchronized resets. A side is held while either of its resets is asserted. Each synchronized reset is registered once more before it fans out. In test mode the synchronizers pass the pin, and synthesis may build that bypass in a form which still passes the pin when ``test_mode`` is 0. The pin's delay bound from the port then reaches only these four registers, not the logic behind them.

- Held sides take no beat, offer none, and keep their FIFO pointers at zero.
- A FIFO side clears its pointer only once it also sees the other side held, through one more synchronizer. The pointer that the other side samples therefore never jumps while that side is running.
- A core reset resets every core register, so nothing stays in flight. It travels east through one register in each station, which also resets that station. The tiles of columns 0 and 1 take it through two and one more registers, so all six tiles leave reset in the same cycle and their slot counts start together. In test mode the pin drives the tiles' resets directly. A link reset leaves the tiles, the run and the configuration alone.
- The link side keeps each stream's packet state through a core reset. If the host was inside an input packet, its remaining beats are thrown away through the next ``last``. If an output packet was cut, one beat of zeros with ``last`` set closes it.
- A link reset makes the decoder give up a packet whose payload it still waits for, and makes the arbiter drop the rest of the packet it was sending, so output restarts at a header. A packet that the output FIFO held is lost as well, so a link reset can cost two packets.
- The decoder's answers and the end states that were not yet sent wait while the link is held, and a run goes on, held at the next step's second stage if its end states cannot leave.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronizer of two stages passes a pin change after more than one and at most three cycles of its clock, allowing one for metastability, and the register behind it adds one more. From a pin falling at time 0, with T\ :sub:`c` = 0.952 ns and T\ :sub:`l` = 2.0 ns:

- The far side is held by 4 T\ :sub:`l` = 8.0 ns (core reset) or 4 T\ :sub:`c` (link reset). Each hold crosses back through its own register and a synchronizer, so each side sees the other held by 5 T\ :sub:`c` + 3 T\ :sub:`l` = 10.8 ns or 5 T\ :sub:`l` + 3 T\ :sub:`c` = 12.9 ns.
- Both pointers are zero one cycle later, by 13.8 ns.
- The zero pointers must pass the other side's pointer synchronizers, 3 T\ :sub:`l` or 3 T\ :sub:`c`, before that side leaves its hold, which it does no earlier than two cycles after the pin rises. The link side binds: 13.8 + 6.0 - 4.0 = 15.8 ns.

The reset pipeline to the tiles (synchronizer, the register behind it, three station registers, the tile's register) and the clock gates' one cycle of latency delay the tiles' reset by at most 9 core cycles at both ends, so the tiles see nearly the full length, far more than the few cycles their gated registers need.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 20 ``core_clk`` cycles and 10 ``link_clk`` cycles
   * - ``link_rst_n``
     - 20 ``core_clk`` cycles and 10 ``link_clk`` cycles

Both counts must be met, which at the nominal periods is 20 ns against the 15.8 ns derived above.

Packets
-------

The decoder checks a header's type, count and ``last`` as the reference model does, and drops the packet through its ``last`` beat otherwise:

- a register write, register read or BIST packet has a zero count and ends at the header;
- a row read ends at the header and carries its row count;
- a row write's count is its payload length, and a boundary packet's count is 24.

We also drop, and count, a row write to a target other than a tile or 15, a row read of a target other than a tile, a register read of a target other than a tile or 14, and either row access to memory select 3. A register write to targets 6 to 13, or to a top address without a register, is ignored and not counted. The dropped count in ``STATUS`` wraps at 256, like the model's.

A payload that ends early or runs past its count is counted as dropped as well. A row write still writes every row that it carried up to its count, the row of the beat that shows the mismatch included, and a boundary packet is kept only when its 24th beat carries ``last``.

Answers repeat the request's fields as the model builds them:

.. list-table::
   :header-rows: 1

   * - Packet
     - Header
   * - register data (10)
     - target and register address of the request, the value in the immediate, every other field zero
   * - row data (9)
     - target, memory select, first row and count of the request, every other field zero
   * - end states (8), BIST result (11), error (12)
     - target 14

A row read sends one read request at a time, since a tile answers one read before it takes the next. The two halves are joined into a beat, and the next row is asked for once the beat is handed to the arbiter.

The BIST immediate 1 starts the power-virus pattern, and any other value March, as in the tile. A tile counts as finished on a rising edge of its ``bist_done``, because the flag may still be high from the last BIST when the start goes out.

BIST starts no earlier than the fourth cycle after the decoder's last spine grant, because ``bist_start`` goes to the tiles without the stations' registers. A transfer granted in cycle g is applied in the far column's port at the end of cycle g + 5, and a row's memory request is registered a cycle later. A start sent in cycle b is taken there in b + 2, which latches ``VIRUS_CYCLES``, and holds the memories from b + 3.

Tile accesses and runs
~~~~~~~~~~~~~~~~~~~~~~

Row writes, row reads, tile register writes and BIST wait in the decoder, with the input FIFO backed up, while a run is active and while BIST runs, because the tiles take them only while idle. Tile register reads and top register accesses go on during a run.

A held access acts at the run's end, unless the run comes to wait for a step's boundary packet with no stage queued or running and the end states of every earlier step sent. The packet may stand behind the access, so the decoder then lets tile accesses through, and the sequencer can issue the next stage only once that bank has loaded, which comes after them. A ``SPEED`` write or a BIST packet met in such a wait is thrown away and counted as dropped, because a speed pass would clear the run's ghost versions and BIST its memories.

A ``SPEED`` write from the host starts a speed pass in each tile that it reaches, and a tile that runs one ignores register writes and reads its primitive memory. The top keeps a flag for each tile, set when a ``SPEED`` write for that tile or for all tiles leaves on the spine, the host's or the sequencer's at a run start. It is cleared once the tile has given ``step_done`` and the pass's last end-cell word, that of end 3, has reached the top, about 70 cycles later, because a word still on its way would become a ghost of the next run. While any flag is set, tile accesses and BIST wait in the decoder as during a run, and a start stays pending. Only the pass can clear a flag, since nothing else runs in the tile meanwhile.

A ``sched_start`` that comes while no run is active is held as pending while the decoder holds a tile access, from the check of its header to its last spine grant or answer, while BIST runs and while the tiles' speed passes run and send their end-cell words. It is then taken as the start of the run, and from that cycle the decoder holds new tile accesses. A pulse during a run is ignored. This order keeps a row write from being split by the speed pass, and a run never waits on a row access whose packet stands ahead of its boundary values.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Notes
   * - ``STEPS``
     - 0
     - 0 runs the speed pass and no step. A run takes it with its ``sched_start`` pulse, so a write after the pulse acts from the next run
   * - ``CFL_DX``, ``DT_MAX``
     - 0
     -
   * - ``STEP_COUNT``
     - 0
     - steps completed without error in the current or last run, zeroed at a start
   * - ``GHOST_SRC[e]``
     - 0 (host)
     - kind 3 is taken as no source
   * - ``STATUS``
     - 0
     - [5:0] the tiles' error flags as they stand, [8] sticky until a core reset

The top also keeps the ``CELLS`` and ``SPLIT`` values that it last wrote to each tile. Like the tiles' own registers, these copies have no reset, so they agree with the tiles after a core reset. A tile uses ends 1 and 2 only while ``SPLIT`` is below ``CELLS``, and only then does it send their words, does the top write their ghosts and does the end-states packet wait for them.

Boundary buffer
---------------

Boundary packets fill two banks in turn, so the packet of step n + 1 loads while step n runs. The buffer has three readers, and each counts the banks it has finished with: the sequencer, which issues step n's first stage only once bank n is loaded, the ghost exchange and the CFL reduction. A reader's take counts only while it has a loaded bank ahead of it, and the ghost exchange takes banks only during a run. A bank is free again when all three have moved past it, and a third packet waits in the decoder until then. The banks form a plain queue across runs: packets sent before a start serve steps 0 and 1.

While a bank loads, it keeps the largest wave speed (word 3) over the ends whose ``GHOST_SRC`` kind is host, as an order key, for the reduction. Each beat's key is registered before it joins the maximum, so a bank counts as loaded one cycle after its last beat. The decoder needs four cycles at least before the next packet's first beat, so the bank in use never changes under it.

After an error stop every bank counts as taken by all three readers until the host writes ``SPEED`` to a tile (see Errors). Meanwhile the decoder reads a boundary packet through its last beat and throws it away, so that the banks never back up the input and a read of ``STATUS`` behind them is answered. Such a packet does not count as dropped. The reference model keeps these packets queued until a core reset, but since its runs also end at once while an error flag is set, the outputs are the same.

Ghost exchange
--------------

The sequencer counts, for every tile, the stages that tile has finished (the first ``step_done`` of a run belongs to the speed pass and is not counted). Global stage j is 2 n + s for step n and stage s, and reads ghost version j mod 2. A tile has released that version when it has finished stage j - 2, so a ghost for stage j is written only once the tile has finished j - 2. This one rule covers host and partner ghosts.

- Host ghosts of step n go to version 0 and then version 1 of every used host end, once bank n is loaded and, for step 0, once the speed pass has ended. When both versions are written the bank is released.
- End-cell words of stage g of a tile's end k go to version (g + 1) mod 2 of every used end whose ``GHOST_SRC`` is partner 4 t + k, with u negated where bit 16 asks. The speed pass's words count as stage -1. The tag gives g modulo 4, and g is found from the stages all tiles have finished, since words of stage g arrive while that count is g - 1, g or g + 1.
- Ends 1 and 2 of a tile whose ``SPLIT`` equals ``CELLS`` get no ghost, since the tile never reads or releases them.
- No ghost is written for a stage beyond the run, and the host writer and its waiting ghosts are cleared while no run is active, so a stopped run leaves nothing that can take a bank. The run's ``SPEED`` write clears the tiles' versions, so they are free when its speed pass sends its words.
- Each end has at most one ghost waiting, with its stage modulo 16. A single engine writes them in end order, three spine transfers each, p last.

The words of every end after a step's second stage go to a single end-state buffer. The sequencer issues step n's second stage only once step n - 1's end states have been handed to the output FIFO, so the buffer is always free when the next words come. The end-states packet of step n leaves once every tile has finished step n, every end that sends words has sent them, and the step has completed without error.

CFL reduction
-------------

Reduction r gives dt(r): reduction 0 takes the tiles' speed-pass speeds, reduction n + 1 those of step n, and each takes the host ghost speeds of bank r. The reduction of the last step's speeds only collects them, and the run ends after it. A tile's ``cfl_valid`` is taken as one pulse for each step.

The spine stations merge the tiles' speeds on their way west. Each station registers the largest of its two tiles' new speeds and the word from the station to its east, and adds its tiles' bits to a valid bit for each tile. A tile's speed is a maximum of magnitudes, so its sign bit is clear. For such words the unsigned order of the integers is the FP32 order, with +0 lowest and every NaN above +inf, so the stations compare them as integers and drop bit 31. A column without a new speed sends +0.

``cfl_reduce`` keeps the running maximum of the merged word, the bank's host speed and its own value, which starts at +0 as the model's maximum does. The host speed comes from the boundary buffer as an order key. A key of +0 or above carries the word in its low 31 bits (a NaN key gives a NaN word), and a lower key becomes +0, since it cannot raise the maximum. Counted on the far column (tiles 2 and 5):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - the last tile's wave-speed port register
   * - 1
     - station 2: the larger of tiles 2 and 5, valid bits
   * - 2
     - station 1: with tiles 1 and 4
   * - 3
     - station 0: with tiles 0 and 3, in the west column, beside the host speed taken one cycle earlier
   * - 4
     - running maximum of three words, all pairs compared at once, and the start of the division
   * - 5
     - division set-up: special cases, exponent, divisor bounds and multiples, the digits of the first iteration
   * - 6 to 12
     - seven radix-16 iterations of two radix-4 digits, each selecting the digits of the next at its end, the last of them also rounding both candidate quotients
   * - 13
     - the residual's sign picks a candidate, cap with ``DT_MAX``, error test, output register
   * - 14 to 16
     - stations 0, 1 and 2
   * - 17
     - the dt input registers of tiles 2 and 5 (those of the nearer columns one and two cycles earlier)

The division is SRT with digits -2 to 2 on a carry-save residual. The digit is selected from a four-fraction-bit estimate against bounds chosen for each eighth of the divisor range, which keep the residual within two thirds of the divisor. The digits of an iteration are selected at the end of the one before, the second for each of the five first digits that may come, so every iteration starts from registered digits. The quotient and the quotient less one unit are formed on the fly from the digits, and both are rounded with the last digits, so the sign of the final residual only picks one of them. 28 quotient bits leave at least 25 significant ones, and truncation after the sign correction rounds toward zero. Results below 2^-126 become zero and those of 2^128 or more infinity, as the specification's Arithmetic section says. ``DT_MAX``'s order key and tests are registered, so a write of ``DT_MAX`` takes effect one cycle later.

The path is 17 cycles, the specification's limit. An assertion in ``cfl_reduce`` checks the bound on every dt. It counts from the later of the last merged word and the host speed at its input, and adds the three station stages each way and the tile's register.

Sequencer
---------

A start is taken one cycle after its conditions hold, because it clears the run state of three units and is registered for that. The conditions cannot fall back meanwhile, since the decoder holds new tile accesses and BIST from the cycle in which the start is taken. On a start the sequencer writes ``SPEED`` in every tile, then waits for every tile's speed pass to end, for dt(0), and for step 0's host ghosts. It issues the two stages of step 0, and then each further stage as soon as no tile would hold more than two: a step's first stage once its boundary values are in and its dt has gone out without a CFL error, a step's second stage once the previous step's end states have left. Because a first stage waits for its dt, it cannot start before the step ahead of it has finished, which adds about five frames to a step (16,672 cycles at 256 cells and one lane). Each dt goes to the tiles as soon as it is computed. The run ends with ``sched_done`` when every step has completed, its end states have left and the last reduction has collected its speeds.

Errors
~~~~~~

The reference model finishes a step before it looks at the error flags, loads dt into the tiles before it checks the CFL error, and emits no end states for a step with an error. We follow it:

- A tile error stops the run after the step it came in. That step's remaining stage is still issued, no further step follows, and the step's end states are not sent. A next step's first stage that was issued before the error finishes, since it already has its dt.
- A flag is charged to the stage after those that its tile has finished when the flag comes, because a stage's last row raises its flag in the cycle of that stage's done. A step is completed without error in the cycle in which every tile has finished it, unless a flag is charged to one of its stages. The next stage's slope rows are written up to about six rows before that done and would be charged one stage early. Only a non-finite slope can raise such a flag, which needs a NaN ghost value whose wave speed word is finite, and the reference model would charge it to the later step.
- A CFL error for dt(r) stops the run before step r. Step r's first stage waits for dt(r) and is never issued, so the rows stay as step r - 1 left them. The bad dt still goes to the tiles, which raise their own flags on it, and those flags do not count against the steps before r, whose end states are sent.
- Once the completed steps' end states have left and every issued stage has finished, the sequencer waits 128 cycles for late flags, sends the error packet with the flags as they stand, and pulses ``sched_done``. The tiles are idle then.
- A run started while an error flag is set sends the error packet and ends at once.

The top recovers without a reset. Every issued stage finishes before ``sched_done``, and from then on the boundary buffer counts every bank as taken by all three readers, those loaded meanwhile too, until the host writes ``SPEED`` to a tile. The host's ``SPEED`` write clears the tiles' error flags, wave maxima and ghost versions, and the next run starts from the first bank loaded after it. A boundary packet is thrown away while the CFL error or a tile's flag stands, and the decoder takes a tile's flag as clear from the host's ``SPEED`` write to that tile on, because the cleared flag comes back from the tile only once the write has reached it. A packet behind the write is therefore kept, one ahead of it is thrown away, and the flag of a tile that the write did not reach still throws packets away. A partner or beat index above 23 is read as 0 at every use, so no read leaves the 24-entry arrays. The host's sequence is in the integration notes (section Recovery after an error).

Spine
-----

The bus into the tiles leaves a register in the west column and is registered again at each station before it reaches the column's two tiles and the next station. The run signals (``step_go``, ``step_stage``, ``step_parity``, ``step_dt_valid`` and ``step_dt``) pass the same registers, so a tile in column c sees them c + 1 cycles after the west column sent them, go and dt alike and in the order they were sent. The core reset takes the same way (see Resets), and the tiles' speeds come back merged (see CFL reduction). The tiles' done, error and BIST signals go straight to the west column.

The bus out is an OR chain: station c registers tile c, tile c + 3 and station c + 1. A tile drives zeros outside its slot, so the OR needs no gating. Tile t drives in cycles t modulo 8, so its words reach the west column in these slots, all different:

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - slot at station 0's output
     - 1
     - 3
     - 5
     - 4
     - 6
     - 0

Each station asserts that at most one of its three inputs is valid in any cycle.

Test and clock gating
---------------------

Scan chains 0 to 3 run through the tiles in order, tile 0 first. Chains 4 and 5 hold the top's own flops and are stitched in layout, so ``scan_out[5:4]`` is tied low in the RTL. Every clock gate takes ``scan_en`` as its test enable. We gate the FIFO entries, the boundary bank entries, the ghost source words, the end-state buffer and the divider's set-up and iteration registers, all of which load rarely or idle for most of a step.

Clock domain crossings
----------------------

The top has two clocks, ``core_clk`` and ``link_clk``, and two reset pins. Everything that crosses between them is listed below, as the sign-off's crossing check wants it in the top's configuration:

- the Gray pointers of both host FIFOs, each into a two-stage synchronizer of the other clock
- the hold handshake of each FIFO side, a register (``write_hold_q``, ``read_hold_q``) into a two-stage synchronizer of the other side
- the FIFO words, which the other side reads only behind the synchronized write pointer
- both reset pins, each into a two-stage synchronizer in each clock domain.

In the shift mode ``test_mode`` is 1 and the synchronizers pass the pins straight to the resets, so the reset entry holds for the functional mode only, and the shift mode has an entry of its own.

.. code-block:: toml

   [[crossing]]
   scheme = "reset"
   from = ["core_rst_n", "link_rst_n"]
   modes = ["func"]
   reason = "reset pins into two-stage reset synchronizers in both clock domains"

   [[crossing]]
   scheme = "other"
   from = ["core_rst_n", "link_rst_n"]
   modes = ["shift"]
   reason = "test mode bypasses the reset synchronizers, so the pins drive the resets directly"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_host_rx.u_fifo.write_gray", "u_host_tx.u_fifo.read_gray"]
   reason = "Gray pointers from link_clk into two-stage synchronizers on core_clk"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_host_rx.u_fifo.read_gray", "u_host_tx.u_fifo.write_gray"]
   reason = "Gray pointers from core_clk into two-stage synchronizers on link_clk"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_host_rx.u_fifo.write_hold_q", "u_host_rx.u_fifo.read_hold_q",
           "u_host_tx.u_fifo.write_hold_q", "u_host_tx.u_fifo.read_hold_q"]
   reason = "hold handshake of the FIFO sides, one register into a two-stage synchronizer"

   [[crossing]]
   scheme = "qualified"
   from = ["u_host_rx.u_fifo.g_entry*.word*", "u_host_tx.u_fifo.g_entry*.word*"]
   reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

Verification
------------

``tests/top/run.py`` builds the unit tests with Verilator and runs one of them again in the second simulator. With ``--planted`` it also checks that each planted fault makes a test fail, and ``--build`` moves the builds and logs out of ``build/top``.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - ``link_tb``
     - both FIFOs and the arbiter, looped back in the core domain, under random gaps and stalls, with core, link and both resets of the minimum length at random phases and from a random start state. It checks packet framing, the closing beat and the ports held in reset
   * - ``station_tb``
     - the station's maximum against FP32 compares: every pair of +0, +inf, the canonical NaN, the largest and smallest normals, denormals and a NaN of another payload, on each two of the three inputs, stale speeds without their valid bit, and 20,000 random cycles, with the valid bits checked as well
   * - ``cfl_tb``
     - the three stations and ``cfl_reduce`` together, with 3,000 reductions against vectors that ``tests/top/cfl_vectors.py`` draws from the reference model, special values included (tile speeds only of the kinds a tile sends). It checks dt and the CFL error bit for bit, and on every reduction the exact cycle in which dt reaches the far tiles, 17 cycles after the last tile speed at most

``tests/bench/run.py`` runs the whole top with the real tile in the top-level testbench.
