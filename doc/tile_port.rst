Tile port
=========

The tile port is the tile's registered boundary. Every data and control pin passes exactly one flip-flop on its way in or out, so the spine's budgets end at a register. Behind those registers sit the tile registers, the decoder of the spine bus, the ghost store, the queue of end-cell words and the sender that answers on ``bus_out``. The tile number is registered too, although it is tied at the top, to keep the port's long input path out of the decode logic.

Everything runs on ``core_clk`` with the tile's synchronous reset. The configuration registers and the ghost words have no reset, so a core reset keeps the configuration that the host wrote.

Boundary
--------

The input pins reach the sequencer and the BIST one cycle after the pins (``go_*``, ``dt_valid``, ``dt``, ``bist_start_q``, ``bist_mode_q``). The outputs ``step_done``, ``step_error``, ``cfl_valid``, ``cfl_wave``, ``bist_done`` and ``bist_fail`` are the sequencer's and the BIST's signals one cycle later. Pulses stay one cycle long.

Tile registers
--------------

The registers are those of the interface note (section Tile registers), with one addition.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00 to 0x09
     - ``GAMMA`` to ``VIRUS_CYCLES``
     - read/write
     - as in the interface note; ``CELLS`` and ``SPLIT`` keep 9 bits, ``END_KIND`` 8
   * - 0x0a
     - ``STATUS``
     - read
     - [0] error, [1] busy, [2] BIST fail, [31:8] stall cycles of the last step, 32 for each idle frame of a row or ghost wait
   * - 0x0b
     - ``WAVE``
     - read
     - largest face wave speed of the last step
   * - 0x0c
     - ``SPEED``
     - write
     - any write starts the speed pass (one-cycle ``speed_start``); reads as 0

Other addresses read as 0 and ignore writes. A register write takes effect two cycles after it is on the pins.

Spine bus
---------

A transfer is taken when ``bus_in_tile`` is the tile's number or 7. Row writes arrive as two halves. Half 0 is kept, and half 1 completes the row with the last half 0 received and becomes one SRAM write request. A read request for memory 0 to 2 becomes one SRAM read, and memory 3 reads a tile register at once.

Requests for the SRAMs wait in a single request register until ``host_allowed`` is high. ``host_req_valid`` is raised only in a cycle where the request is allowed, and the mux takes it in that cycle. Read data comes back on ``host_rdata_valid``.

Answers and end-cell words leave on ``bus_out`` in the tile's slot. The slot count is a 3-bit counter that starts at 0 in the first cycle after reset. The tile drives ``bus_out_valid`` only in cycles whose count equals its number, and ``bus_out_tag`` and ``bus_out_data`` are zero in every other cycle, because the top ORs the tiles' buses together.

.. list-table::
   :header-rows: 1

   * - Kind
     - Sub
     - Data
     - Sent for
   * - 0
     - [0] half
     - words 0 and 1 (half 0) or 2 and 3 (half 1) of the row, word 0 in [31:0]
     - a row read, in two slots
   * - 1
     - [2:1] end, [0] pair
     - pair 0 {u, rho}, pair 1 {parity in bit 33, stage in bit 32, p}
     - an end-cell word, in two slots
   * - 2
     - 0
     - register value in [31:0], zero above
     - a register read, in one slot

End-cell words go before a waiting answer.

Ghost store
-----------

The store holds rho, u and p of two versions of each of the four ends. A ghost word writes its word of its version, and word 2 also sets the version's valid bit. A one-cycle ``ghost_release`` clears the valid bit. The top is expected to write all three words of a version, with word 2 last, after the version was released.

End-cell queue
--------------

The queue holds eight words and takes a word in a cycle where ``end_valid`` and ``end_ready`` are both high. A word takes two slots on the bus, so the queue drains one word every 16 cycles. After a speed pass the words of the used ends are queued together, lowest end first, so end 3's word leaves last, and the top takes that word as the end of the pass.

When requests meet
------------------

The top is expected never to cause the cases marked as rejected. Each of them fires an assertion in simulation, and the hardware outcome below is fixed so that a fault stays local.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Row write and then a read of the same row
     - The read returns the new row, because requests reach the SRAM in the order they arrive.
   * - Read of a row whose write still waits for ``host_allowed``
     - Rejected: the read is dropped, since the request register is still full.
   * - Second row write or read while a request waits for ``host_allowed``
     - Rejected: the later request is dropped and the waiting one goes when allowed.
   * - Read request while a previous read has not been answered completely
     - Rejected: the later request is dropped, so the top must wait for the last answer before it asks again.
   * - Register write (also ``SPEED``) while ``host_allowed`` is low
     - Rejected: ignored, because the sequencer and the BIST read the configuration throughout a run.
   * - Register read during a run
     - Answered normally.
   * - Ghost word for a version that is still valid
     - Rejected: dropped, so a stage never reads a version that is half rewritten.
   * - Ghost word 2 in the cycle that releases the same version
     - The write wins and the version is valid with the new word.
   * - End-cell word while the queue holds eight
     - Not taken (``end_ready`` is low). The sequencer holds it, or never offers more than eight a stage.

Memory BIST
-----------

The BIST drives the three SRAMs together, with one address, one write data word and a write enable for each memory. ``start`` is taken only while no test runs, and ``done`` and ``fail`` hold until the next start.

- March C- (mode 0, and also modes 2 and 3): up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with all-zero and all-one words. That is 2,560 accesses, one every cycle. A read is compared in full against the expected word, and any mismatch in any memory sets ``fail``.
- Power virus (mode 1): ``virus_cycles`` cycles of accesses, writes and reads alternating, with ``virus_active`` high for exactly those cycles. Each pair writes one row and reads it back in the next cycle, and the written words alternate between 0x55 and 0xaa bytes from row to row. ``fail`` stays low.

The parameter ``READ_LATENCY`` gives the cycles from a read on the BIST's ports to its word on ``sram_rdata``. It is 1 when the access mux passes the BIST's signals through without a register.

The SRAM wrapper keeps its macro idle while its reset input is asserted. The macro has no reset, and the requesters' state is not yet defined in the first reset cycles.

Verification
------------

Each block has a unit testbench, and the runner builds them in Verilator and can run them in a second simulator. A separate option plants a fault in each block and checks that its testbench fails.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - clock gate
     - closed, enable, reset and test enable; no pulse cut or added while the clock is high; a register behind the gate samples the value from before the edge
   * - synchronizers
     - two and three stages, synchronous assertion and release of the reset, test-mode bypass
   * - SRAM wrapper
     - all rows, write replaces, read during write returns the old word, read word holds, no access during reset, macro clock only on an access, stuck bit selected by tile and memory
   * - tile port
     - boundary registers, every register, row writes and reads, held requests, ghost store and release, queue full and order, slot timing, rejected requests with and without their assertions
   * - BIST
     - exact March sequence, pass, stuck bits in each memory, virus pattern and length, with the SRAMs direct and behind a register

The end-cell queue depth is the parameter ``QUEUE_DEPTH`` (8 by default). The tile sets it to 2, because the sequencer already holds one word set for each end.
