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
     - running maximum, division, cap, dt to the tiles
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
     - bus into the tiles, OR chain out of them

Host link
---------

Each stream port is registered. ``host_in_ready`` and ``host_out_valid`` are registers, gated by the link side's held state so that neither is high in the cycle that a reset arrives. The input ready register is set when the FIFO, as the write side counts it, has room for the beat in the port register and one more, so a beat that the host hands over is never lost.

Both FIFOs are 16 deep and 129 bits wide (beat and ``last``). A beat's round trip, from its write through the pointer synchronizer to the core and back, is about 7 link cycles, so 16 entries keep the link busy in both directions. A deeper output FIFO would not help the end states, which wait in their own buffer until they can leave. Every FIFO entry sits behind its own clock gate, which also serves as its write enable.

The output arbiter takes packets whole, in the order end states, error, BIST result, decoder answers. The end states come first because the sequencer holds the next step's second stage until they have left.

Resets
------

Each reset pin is synchronized in its own domain and in the other one, so each domain has two synchronized resets. A side is held while either of its resets is asserted.

- Held sides take no beat, offer none, and keep their FIFO pointers at zero.
- A FIFO side clears its pointer only once it also sees the other side held, through one more synchronizer. The pointer that the other side samples therefore never jumps while that side is running.
- A core reset resets every core register, so nothing stays in flight. The tiles take it through one register each, alike for all six, so their slot counts start together. A link reset leaves the tiles, the run and the configuration alone.
- The link side keeps each stream's packet state through a core reset. If the host was inside an input packet, its remaining beats are thrown away through the next ``last``. If an output packet was cut, one beat of zeros with ``last`` set closes it.
- A link reset makes the decoder give up a packet whose payload it still waits for, and makes the arbiter drop the rest of the packet it was sending, so output restarts at a header. A packet that the output FIFO held is lost as well, so a link reset can cost two packets.
- The decoder's answers and the end states that were not yet sent wait while the link is held, and a run goes on, held at the next step's second stage if its end states cannot leave.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronizer of two stages passes a pin change after more than one and at most three cycles of its clock, allowing one for metastability. From a pin falling at time 0, with T\ :sub:`c` = 0.952 ns and T\ :sub:`l` = 2.0 ns:

- The far side is held by 3 T\ :sub:`l` = 6.0 ns (core reset) or 3 T\ :sub:`c` (link reset). Each hold crosses back through its own register and a synchronizer, so each side sees the other held by 4 T\ :sub:`c` + 3 T\ :sub:`l` = 9.8 ns or 4 T\ :sub:`l` + 3 T\ :sub:`c` = 10.9 ns.
- Both pointers are zero one cycle later, by 11.8 ns.
- The zero pointers must pass the other side's pointer synchronizers, 3 T\ :sub:`l` or 3 T\ :sub:`c`, before that side leaves its hold, which it does no earlier than one cycle after the pin rises. The link side binds: 11.8 + 6.0 - 2.0 = 15.8 ns.

The reset pipeline to the tiles (synchronizer, our register, the tile's register) and the clock gates' one cycle of latency delay the tiles' reset by at most 6 core cycles at both ends, so the tiles see nearly the full length, far more than the few cycles their gated registers need.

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

A payload that ends early or runs past its count is counted as dropped as well. Rows already written stay written, and a boundary packet is kept only when its 24th beat carries ``last``.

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

Tile accesses and runs
~~~~~~~~~~~~~~~~~~~~~~

Row writes, row reads, tile register writes and BIST wait in the decoder, with the input FIFO backed up, while a run is active, while a start is pending and while BIST runs, because the tiles take them only while idle. Tile register reads and top register accesses go on during a run.

A ``sched_start`` that comes while no run is active is held as pending until the decoder has finished the tile access packet it is in and BIST has ended. It is then taken as the start of the run. A pulse during a run is ignored. This order keeps a row write from being split by the speed pass, and a run never waits on a row access whose packet stands ahead of its boundary values.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Notes
   * - ``STEPS``
     - 0
     - 0 runs the speed pass and no step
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

The top also keeps the ``CELLS`` and ``SPLIT`` values that it last wrote to each tile, because a tile sends words of ends 1 and 2 only while ``SPLIT`` is below ``CELLS``, and the end-states packet waits only for the ends that send.

Boundary buffer
---------------

Boundary packets fill two banks in turn, so the packet of step n + 1 loads while step n runs. The buffer has three readers, and each counts the banks it has finished with: the sequencer, which issues step n's first stage only once bank n is loaded, the ghost exchange and the CFL reduction. A bank is free again when all three have moved past it, and a third packet waits in the decoder until then. The banks form a plain queue across runs: packets sent before a start serve steps 0 and 1.

While a bank loads, it keeps the largest wave speed (word 3) over the ends whose ``GHOST_SRC`` kind is host, as an order key, for the reduction.

Ghost exchange
--------------

The sequencer counts, for every tile, the stages that tile has finished (the first ``step_done`` of a run belongs to the speed pass and is not counted). Global stage j is 2 n + s for step n and stage s, and reads ghost version j mod 2. A tile has released that version when it has finished stage j - 2, so a ghost for stage j is written only once the tile has finished j - 2. This one rule covers host and partner ghosts.

- Host ghosts of step n go to version 0 and then version 1 of every host end, once bank n is loaded and, for step 0, once the speed pass has ended. When both versions are written the bank is released.
- End-cell words of stage g of a tile's end k go to version (g + 1) mod 2 of every end whose ``GHOST_SRC`` is partner 4 t + k, with u negated where bit 16 asks. The speed pass's words count as stage -1. The tag gives g modulo 4, and g is found from the stages all tiles have finished, since words of stage g arrive while that count is g - 1, g or g + 1.
- No ghost is written for a stage beyond the run, so the versions are free when the next run's speed pass sends its words.
- Each end has at most one ghost waiting, with its stage modulo 16. A single engine writes them in end order, three spine transfers each, p last.

The words of every end after a step's second stage go to a single end-state buffer. The sequencer issues step n's second stage only once step n - 1's end states have been handed to the output FIFO, so the buffer is always free when the next words come. The end-states packet of step n leaves once every tile has finished step n, every end that sends words has sent them, and the step has completed without error.

CFL reduction
-------------

Reduction r gives dt(r): reduction 0 takes the tiles' speed-pass speeds, reduction n + 1 those of step n, and each takes the host ghost speeds of bank r. The reduction of the last step's speeds only collects them, and the run ends after it. A tile's ``cfl_valid`` is taken as one pulse for each step. Speeds are compared as order keys, with NaN above every number, and the running value starts at +0, so that the maximum is never below +0, as the model's is.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - the last tile's wave-speed port register
   * - 1
     - top input registers of the six speeds and the bank's host speed
   * - 2
     - running maximum, by all-pairs comparison of eight keys (six speeds, host speed, running value)
   * - 3
     - division set-up: special cases, exponent, divisor bounds and multiples
   * - 4 to 10
     - seven radix-16 steps, each two radix-4 digits with the second selected for all five first digits
   * - 11
     - sign of the final residual
   * - 12
     - quotient, corrected by the residual's sign and truncated to 24 bits
   * - 13
     - cap with ``DT_MAX``, error test, output register to the tiles
   * - 14
     - every tile's dt input register

The division is SRT with digits -2 to 2 on a carry-save residual. The digit is selected from a four-fraction-bit estimate against bounds chosen for each eighth of the divisor range, which keep the residual within two thirds of the divisor. 28 quotient bits leave at least 25 significant ones, and truncation after the sign correction rounds toward zero. Results below 2^-126 become zero and those of 2^128 or more infinity, as the specification's Arithmetic section says. The path is 14 cycles against the specification's limit of 17, and an assertion in ``cfl_reduce`` checks the bound on every dt, counted from the later of the last speed and the host speeds.

Sequencer
---------

On a start the sequencer writes ``SPEED`` in every tile, then waits for every tile's speed pass to end, for dt(0), and for step 0's host ghosts. It issues the two stages of step 0, and then each further stage as soon as no tile would hold more than two: a step's first stage once its boundary values are in, a step's second stage once the previous step's end states have left. Each dt goes to the tiles as soon as it is computed. The run ends with ``sched_done`` when every step has completed, its end states have left and the last reduction has collected its speeds.

Errors
~~~~~~

The reference model finishes a step before it looks at the error flags, loads dt into the tiles before it checks the CFL error, and emits no end states for a step with an error. We follow it:

- A tile error stops the run after the step it came in. That step's remaining stage is still issued, no further step or dt follows, and the step's end states are not sent. A step counts as completed without error only when no flag has come in for 32 cycles after its last stage, the time a last row's flag may lag its done pulse.
- A CFL error for dt(r) stops the run before step r. The bad dt still goes to the tiles, which raise their own flags on it, and those flags do not count against the steps before r, whose end states are sent.
- Once the completed steps' end states have left and every stage that can still finish has finished, the sequencer waits 128 cycles for late flags, sends the error packet with the flags as they stand, and pulses ``sched_done``.
- A run started while an error flag is set sends the error packet and ends at once.

A tile can be left inside a stage after an error, and the boundary banks and ghost versions keep what the stopped run left in them, so the host applies a core reset before the next run.

Spine
-----

The bus into the tiles leaves a register in the west column and is registered again at each station before it reaches the column's two tiles and the next station. The bus out is an OR chain: station c registers tile c, tile c + 3 and station c + 1. A tile drives zeros outside its slot, so the OR needs no gating. Tile t drives in cycles t modulo 8, so its words reach the west column in these slots, all different:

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

Scan chains 0 to 3 run through the tiles in order, tile 0 first. Chains 4 and 5 hold the top's own flops and are stitched in layout, so ``scan_out[5:4]`` is tied low in the RTL. Every clock gate takes ``scan_en`` as its test enable. We gate the FIFO entries, the boundary bank entries, the ghost source words, the end-state buffer and the divider, all of which load rarely or idle for most of a step.

Verification
------------

``tests/top/run.py`` builds the unit tests with Verilator and runs one of them again in the second simulator. With ``--planted`` it also checks that each planted fault makes a test fail.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - ``link_tb``
     - both FIFOs and the arbiter, looped back in the core domain, under random gaps and stalls, with core, link and both resets of the minimum length at random phases and from a random start state. It checks packet framing, the closing beat and the ports held in reset
   * - ``cfl_tb``
     - 3,000 reductions against vectors that ``tests/top/cfl_vectors.py`` draws from the reference model, special values included, with the 13 cycles from the last speed to ``dt_valid`` checked on every one

The whole top was run against a behavioural stand-in of the tile, with runs, partner and host ghosts, both error kinds, BIST, dropped packets and resets in mid-run. The stand-in is not part of the repository, so those runs are not repeated here. The top-level testbench covers the same ground with the real tile.
