Drumfish-FVS interface
======================

Drumfish-FVS is driven by a host over one 128-bit stream in each direction on link_clk, and by the real-time scheduler through a start/done pair on core_clk. Every top-level port is on the west edge. This note gives what is seen at the ports and at the registers, fully enough to verify from. Numbers are FP32 words (IEEE-754 binary32) unless a field says otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Solver clock, 952 ps
   * - ``link_clk``
     - in
     - 1
     -
     - Host stream clock, 2.0 ns, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     - Link reset, active low
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1, 1
     - link_clk
     - Host-to-chip handshake; a beat moves when both are high at a rising edge
   * - ``host_in_data``
     - in
     - 128
     - link_clk
     - Beat
   * - ``host_in_last``
     - in
     - 1
     - link_clk
     - Last beat of a packet
   * - ``host_out_valid``, ``host_out_ready``
     - out, in
     - 1, 1
     - link_clk
     - Chip-to-host handshake
   * - ``host_out_data``
     - out
     - 128
     - link_clk
     - Beat
   * - ``host_out_last``
     - out
     - 1
     - link_clk
     - Last beat of a packet
   * - ``sched_start``
     - in
     - 1
     - core_clk
     - One-cycle pulse: run the configured number of steps
   * - ``sched_done``
     - out
     - 1
     - core_clk
     - One-cycle pulse when the run has ended (completed or stopped by an error)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in func
     - Scan shift enable, test mode (both 0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - shift
     - Scan chains 0 to 3 run through the six tiles' chains 0 to 3, chain 4 holds the top's core_clk flops and chain 5 its link_clk flops

The stream handshake follows the usual valid/ready rule. ``host_out_valid`` never falls before its beat is taken, and ``host_out_data`` and ``host_out_last`` hold while it waits. ``host_in_ready`` may fall at any time.

Packets
-------

A packet is one header beat followed by zero or more payload beats. ``last`` marks the final beat, which is the header itself for a packet without payload. The header fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:124]
     - type
   * - [123:120]
     - target: tile 0 to 5, 14 for the top, 15 for every tile, ignored in boundary and BIST packets
   * - [119:112]
     - register address, or memory select in [113:112] (0 ``prim``, 1 ``slope``, 2 ``cons``)
   * - [111:104]
     - first row
   * - [103:96]
     - reserved, 0
   * - [95:80]
     - payload beats that follow
   * - [79:32]
     - reserved, 0
   * - [31:0]
     - immediate value

Host to chip:

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Action
   * - 1
     - register write
     - none
     - writes the immediate to the register of the target (14 the top, 15 every tile)
   * - 2
     - row write
     - N rows
     - writes N consecutive rows of one memory of one tile from the first row on (rows past 255 wrap to row 0); beat k holds word 0 in [31:0] up to word 3 in [127:96]
   * - 3
     - boundary values
     - 24 beats
     - host ghost values of the next step that has none yet; beat e is runner end e = 4 * tile + end and holds rho in [31:0], u in [63:32], p in [95:64] and the ghost's wave speed abs(u) + c in [127:96]. At most two are held ahead of the steps that use them, and the input stalls behind a third until a run frees a bank
   * - 4
     - row read
     - none
     - sends N rows of one memory of one tile back as a row data packet, wrapping as a row write does; N is in the count field
   * - 5
     - register read
     - none
     - sends one register of the target back as a register data packet
   * - 6
     - BIST
     - none
     - runs the March test (immediate 0) or the power-virus pattern (immediate 1) in all six tiles; answered by a BIST result packet. One that reaches the decoder while a run waits for a boundary packet behind it is thrown away and counted as dropped

Chip to host:

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Content
   * - 8
     - end states
     - 24 beats
     - sent after every completed step; header immediate is the step number, bits [63:32] the dt of the step; beat e holds rho, u and p of the cell at runner end e in [31:0], [63:32], [95:64], and 0 in [127:96]
   * - 9
     - row data
     - N beats
     - answer to a row read, fields of the request repeated in the header
   * - 10
     - register data
     - none
     - answer to a register read; the value is in the immediate
   * - 11
     - BIST result
     - none
     - immediate bits [5:0] are the fail flags of the six tiles; bit 31 is set
   * - 12
     - error
     - none
     - the run stopped; immediate bits [5:0] are the tiles' error flags and bit 8 a CFL error

The answers to register reads and row reads leave in the order of their requests.

A packet whose type is unknown, or whose length field disagrees with its ``last``, is dropped up to its ``last`` beat and counted in the top's status register. A row read is the exception: its count field gives the rows to send back, and the packet itself is the header alone.

Boundary-values packets are read through their ``last`` beat and thrown away while an error flag is set, and after a run that an error ended until the next ``SPEED`` write to a tile. A packet behind a ``SPEED`` write is not thrown away for the flags that the write clears. While they are thrown away, a boundary packet whose header carries count 24 without ``last`` is not counted as dropped, whatever its length, and any other boundary header is dropped and counted. Release 1.0 keeps boundary packets queued once the flags are clear, and needs a core reset after an error stop.

Top registers (target 14)
-------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - read
     - [31:28] tile count (6), [27:24] lanes a tile, [23:12] cells a tile (256), [11:0] revision (1)
   * - 0x01
     - ``STATUS``
     - read
     - [5:0] tile error flags, [8] CFL error, [9] run active, [23:16] dropped packets. A flag that a ``SPEED`` write clears reads set until the write has reached the tile, up to about ten cycles, and reads clear once a read of that tile has been answered after the write.
   * - 0x02
     - ``STEPS``
     - read/write
     - steps a run, 1 to 65,535, taken with ``sched_start``, so a write during a run acts from the next run
   * - 0x03
     - ``CFL_DX``
     - read/write
     - C times dx, FP32, a write during a run applies from a later dt on
   * - 0x04
     - ``DT_MAX``
     - read/write
     - upper bound of dt, FP32, a write during a run applies from a later dt on
   * - 0x05
     - ``STEP_COUNT``
     - read
     - steps completed in the current or last run
   * - 0x10 to 0x27
     - ``GHOST_SRC[e]``
     - read/write
     - source of runner end e: [1:0] kind (0 host, 1 wall, 2 partner, 3 none), [12:8] partner end, [16] negate the partner's velocity, written only while no run is active. Kind 3 may stand only on an unused end or on one whose ``END_KIND`` is wall. A partner must be an end that its tile uses

A write to a read-only register is ignored and not counted as dropped. Other addresses read as 0.

A partner end above 23 names no runner end and is read as end 0. Release 1.0 leaves such a ghost undefined.

Tile registers (target 0 to 5, or 15 for all)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0x00
     - ``GAMMA``
     - ratio of specific heats
   * - 0x01
     - ``GM1``
     - gamma - 1
   * - 0x02
     - ``IGM1``
     - 1 / (gamma - 1)
   * - 0x03
     - ``DX``
     - grid spacing
   * - 0x04
     - ``CELLS``
     - active cells, 8 to 256, even (integer)
   * - 0x05
     - ``SPLIT``
     - first cell of the second runner, 1 to CELLS (CELLS for one runner) (integer)
   * - 0x06
     - ``AREA_A``
     - area of the left face of cell 0
   * - 0x07
     - ``AREA_B``
     - area of the left face of cell SPLIT
   * - 0x08
     - ``END_KIND``
     - [2e+1:2e] kind of tile end e (0 host, 1 wall, 2 partner), copied from the top's table by the host
   * - 0x09
     - ``VIRUS_CYCLES``
     - cycles of the power-virus pattern (integer)
   * - 0x0a
     - ``STATUS`` (read)
     - [0] error, [1] busy, [2] BIST fail, [31:8] stall cycles of the last step, 32 for each idle frame of a row or ghost wait
   * - 0x0b
     - ``WAVE`` (read)
     - largest face wave speed of the last step
   * - 0x0c
     - ``SPEED`` (write)
     - any write starts the speed pass; in a tile that is not busy it also clears the error flag, the wave maxima and the ghost versions. The top holds tile accesses, BIST and a run start until the pass has ended and its end-cell words have reached the top. A ``SPEED`` write that reaches the decoder while a run waits for a boundary packet behind it is thrown away and counted as dropped

As at the top, a write to ``STATUS`` or ``WAVE`` is ignored and not counted as dropped.

Runner ends of a tile: end 0 is the left end of cell 0, end 1 the right end of cell SPLIT - 1, end 2 the left end of cell SPLIT and end 3 the right end of cell CELLS - 1. With SPLIT = CELLS the tile holds one runner and ends 1 and 2 are unused.

The partner of a runner end may be in the same tile or another. A tile waits for a ghost with idle frames and keeps its pipeline running meanwhile. A partner end that the tile writes last in a stage (end 3 at one lane, end 1 or 2 at two lanes with SPLIT = CELLS / 2) that feeds an end read first in the next stage (end 0, or end 3 at two lanes) makes a step's second stage wait about nine idle frames for the ghost. Its first stage waits most of that time for its dt, which ``STATUS`` does not count.

Memory rows
-----------

.. list-table::
   :header-rows: 1

   * - Memory
     - Word 0
     - Word 1
     - Word 2
     - Word 3
   * - ``prim``
     - rho
     - u
     - p
     - area difference A(i+1/2) - A(i-1/2) of the cell
   * - ``slope``
     - half-slope of rho
     - half-slope of u
     - half-slope of p
     - area A(i+1/2) of the cell's right face
   * - ``cons``
     - A rho
     - A rho u
     - A E
     - cell area A(i)

The host writes all four words of every row before the first run. The solver rewrites words 0 to 2 and keeps word 3. Rows of the second runner hold that runner's geometry in the same form.

Tile ports
----------

Data and control ports are registered at the tile boundary, and so is ``tile_id``, which is static. ``scan_*``, ``test_mode``, ``core_clk`` and ``core_rst_n`` are not.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``tile_id``
     - in
     - 3
     - tile number, tied at the top
   * - ``bus_in_valid``, ``bus_in_tile``, ``bus_in_addr``, ``bus_in_data``
     - in
     - 1, 3, 16, 64
     - spine bus from the top; a tile takes a transfer whose ``bus_in_tile`` is its number or 7
   * - ``bus_out_valid``, ``bus_out_tag``, ``bus_out_data``
     - out
     - 1, 8, 64
     - spine bus to the top; a tile drives it only in cycles whose slot count equals its number
   * - ``step_go``, ``step_stage``, ``step_parity``
     - in
     - 1, 1, 1
     - queue a stage (0 for stage 1, 1 for stage 2) of the step of the given parity
   * - ``step_dt_valid``, ``step_dt``
     - in
     - 1, 32
     - dt of the next step, which loads the idle lambda register
   * - ``step_done``
     - out
     - 1
     - one-cycle pulse when the last row of a stage or of the speed pass is written
   * - ``step_error``
     - out
     - 1
     - sticky error flag
   * - ``cfl_valid``, ``cfl_wave``
     - out
     - 1, 32
     - largest face wave speed of a step, or of the speed pass
   * - ``bist_start``, ``bist_mode``
     - in
     - 1, 2
     - start the March test (mode 0) or the power-virus pattern (mode 1)
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - BIST ended; a memory failed
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains

Spine bus addresses (``bus_in_addr``):

.. list-table::
   :header-rows: 1

   * - [15:14]
     - Meaning
     - Fields
   * - 0
     - register write
     - [7:0] register, ``bus_in_data[31:0]`` value
   * - 1
     - row write, half a row
     - [13:12] memory, [11:4] row, [0] half (0 words 0 and 1, 1 words 2 and 3; the row is written when half 1 arrives)
   * - 2
     - read request
     - [13:12] memory (3 for a register, number in [7:0]), [11:4] row
   * - 3
     - ghost word
     - [5:4] end, [3] version (stage 1 or 2), [1:0] word (0 rho, 1 u, 2 p), value in ``bus_in_data[31:0]``; writing word 2 marks the version valid

A tile sends the end-cell words of ends 0 and 3 after every stage and after the speed pass, and those of ends 1 and 2 too when SPLIT is below CELLS. After a stage they carry the row that the stage wrote, after the speed pass the row as loaded, and the speed pass tags them as stage 2 of the parity before step 0 (parity 1), since they are the ghosts of step 0's first stage. In an end-states packet the beat of an end without words is zero.

``bus_out_tag`` is {tile[2:0], kind[1:0], sub[2:0]}. Kind 0 is read data (sub[0] the half), kind 1 an end-cell word pair (sub[2:1] end, sub[0] pair: pair 0 carries {u, rho}, pair 1 carries {stage in bit 32, parity in bit 33, p in [31:0]}), kind 2 register data. The tile's slot count is a 3-bit counter that runs from core reset, so the six tiles' slots never meet at the top.
