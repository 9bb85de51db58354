Drumfish-FVS integration notes
==============================

Drumfish-FVS is a hardened block, ``fvs_top``, that holds six hardened tiles (``fvs_tile``, each with three ``fakeram_256x128`` SRAMs) and the logic of its west column. It runs ``core_clk`` at 952 ps (1.05 GHz) at the slow corner of ASAP7 and talks to the chip over two 128-bit host streams on ``link_clk`` and a start/done pair on ``core_clk``.

The block is built with one solver lane a tile. Figures that depend on the layout are collected in one table (Layout figures) with the run that made them, beside those of the earlier two-lane layout.

Views
-----

``make handoff`` writes the views to ``build/handoff/`` from the databases that the flow leaves in ``build/fvs_tile`` and ``build/fvs_top``. The tile's abstract and timing views are the ones its flow writes and the top's sign-off reads. The top's abstract, bump list and timing models are written by the hand-off itself from the top's final DEF and SPEF. Nothing in the folder is committed. The make variables ``HANDOFF_TILE_DIR``, ``HANDOFF_TOP_DIR`` and ``HANDOFF_DIR`` move the sources and the hand-off, and ``HANDOFF_SIGNOFF_DIR`` the sign-off runs that the manifest reads. On the two-lane databases ``make handoff`` took 26 s, ``make check-handoff`` 3 min 39 s and ``make check-handoff-self-test`` 2 min 10 s, on four threads. On the one-lane databases (tile R8, top T13c) ``make handoff`` and ``make check-handoff`` took 3 min 3 s together.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corners
   * - ``fvs_top/fvs_top.gds``
     - layout of the top with the six tiles merged as instances of the tile's own cell
     -
   * - ``fvs_top/fvs_top.lef``
     - abstract: outline, signal pins, supply pins, every layer blocked over the die
     -
   * - ``fvs_top/fvs_top_bumps.csv``
     - bump sites: net, centre, pad size and layer
     -
   * - ``fvs_top/fvs_top_{slow,fast,typical}.lib``
     - timing models, one corner a session
     - slow, fast, typical
   * - ``fvs_top/fvs_top.v``, ``fvs_top/fvs_top.spef``
     - final netlist with the tiles as cells, and its extraction
     - one extraction for every corner
   * - ``fvs_top/constraints/fvs_top_{func,shift,common}.sdc``
     - SDC of each mode and their common part, as signed off
     -
   * - ``fvs_tile/fvs_tile.gds``, ``fvs_tile/fvs_tile.lef``
     - layout and abstract of the tile
     -
   * - ``fvs_tile/fvs_tile_{slow,fast,typical}.lib``
     - the tile's timing views
     - slow, fast, typical
   * - ``fvs_tile/fvs_tile.v``, ``fvs_tile/fvs_tile.spef``
     - final netlist of the tile with its SRAMs, and its extraction
     - one extraction for every corner
   * - ``fvs_tile/constraints/fvs_tile_{func,shift,common}.sdc``
     - SDC of each mode and their common part, as signed off
     -
   * - ``manifest.csv``
     - every file with its size, SHA-256, commit, state of the tree and the sign-off run that read it
     -

The corners are those of the kit's Liberty files: slow is SS at 0.63 V and 100 °C, typical TT at 0.70 V and 25 °C, and fast FF at 0.77 V and 0 °C. The SPEF files come from one extraction with the kit's RC rules, which sign-off also takes for every corner.

Notes on the views:

- The timing models of both levels are written from the layout's SDC, in which ``scan_en`` is free with a multicycle of 10 on its paths (and at the top ``test_mode`` is free too), and without port drivers, so that the chip's own buffers are not counted twice. The top's models leave out path exceptions that name ``-to`` or ``-through`` (the reset and crossing bounds), which makes them tighter than the SDC on those paths.
- The SDC files source their common part by a path relative to the level's folder (``constraints/``), and the common part sources the sign-off kit's port-budget helper (``sdc.tcl``), which sets each budget against the clock's mean arrival at the block's registers. They are read from the level's folder, after the SPEF, with ``clock_tree_built`` set.
- The SRAM has no layout. In both GDS files ``fakeram_256x128`` is a reference without a definition (three in the tile's cell), and sign-off's LVS takes it as its LEF pins.
- The abstract of the top carries the supply pins that its DEF has, the ends of the M1, M2, M6 and M8 straps at the die's edges. The bumps are not drawn in the GDS or the LEF, and ``fvs_top_bumps.csv`` gives their sites.

Outline and pins
----------------

The top is a rectangle with the tiles in two rows of three and its own logic in a column on the west edge. Every signal pin is on the west edge on M4, in bands from north to south:

.. list-table::
   :header-rows: 1

   * - Band
     - Ports
   * - from 12 um above the spine to 4 um below the die's top
     - ``host_in_*``
   * - 2 to 11 um above the spine
     - ``scan_*``, ``test_mode``
   * - the spine's mouth, 2 um below to 1 um above it
     - ``core_clk`` (on the spine's centre line), ``core_rst_n``, ``link_clk``, ``link_rst_n``
   * - 3 to 6 um below the spine
     - ``sched_start``, ``sched_done``
   * - from 4 um above the die's bottom to 12 um below the spine
     - ``host_out_*``

The top routes signals on M2 to M7 and its supply mesh on M8 and M9, and no layer is left for routing over it. It has 282 signal pins.

Interfaces and budgets
~~~~~~~~~~~~~~~~~~~~~~

Budgets are in ps, of the ``func`` mode. An input's budget is the delay outside the top, counted from the clock's mean arrival at the top's registers, and an output's is the delay outside the top to the capturing register. Every minimum is 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. In the ``shift`` mode both clocks run at 10 ns and every port has 3,000 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
   * - host to chip
     - ``host_in_valid``, ``host_in_data[127:0]``, ``host_in_last`` in, ``host_in_ready`` out
     - ``link_clk``
     - 900
   * - chip to host
     - ``host_out_valid``, ``host_out_data[127:0]``, ``host_out_last`` out, ``host_out_ready`` in
     - ``link_clk``
     - 900
   * - scheduler
     - ``sched_start`` in, ``sched_done`` out
     - ``core_clk``
     - 420
   * - scan, chains 0 to 4
     - ``scan_en``, ``test_mode``, ``scan_in[4:0]`` in, ``scan_out[4:0]`` out
     - ``core_clk``
     - 10 (idle in ``func``)
   * - scan, chain 5
     - ``scan_in[5]`` in, ``scan_out[5]`` out
     - ``link_clk``
     - 10 (idle in ``func``)
   * - resets
     - ``core_rst_n``, ``link_rst_n`` in
     - asynchronous
     - 400 from the pin to the first synchronizer stage, no hold check. In ``shift`` 3,400, and the pins must move no earlier than 2,000 after the edge of their clock, because the test-mode bypass then drives reset registers straight from the pins and their hold is checked
   * - clocks
     - ``core_clk``, ``link_clk`` in
     -
     -

The two clocks are asynchronous. Data that crosses between them inside the top does so through Gray-coded FIFO pointers and two-stage synchronizers, bounded to one ``core_clk`` period, so the chip sees no crossing at the pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Loads inside the top
   * - ``core_clk``
     - 952 ps
     - 29 ps
     - 8 ps
     - the six tiles' clock pins and the top's registers on one tree
   * - ``link_clk``
     - 2.0 ns
     - 60 ps
     - 8 ps
     - the host side of the west column

The two clocks may have any ratio, with each period no shorter than the one in the table. Both levels are timed with 5% early and late derates on cell and net delays. The tree of ``core_clk`` clocks the tiles' pins ahead of the top's registers by the tiles' own insertion delay, which it reads from the tile's timing views, so that the tiles' registers and the top's see about the same edge.

The top's timing models carry its insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, and their arcs count from the clock pin. The chip's tree should clock the top's pins ahead of its own registers by that delay, as the top does for its tiles. The figures are in the table of layout figures.

Resets
------

Both reset pins are active low and asserted without regard to either clock. Each is synchronized in both clock domains and used synchronously, so both clocks must run while a reset is held. A domain is held while either of its resets is asserted, so the pins can be released in either order.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
   * - ``core_rst_n``
     - 20 ``core_clk`` cycles and 10 ``link_clk`` cycles
   * - ``link_rst_n``
     - 20 ``core_clk`` cycles and 10 ``link_clk`` cycles

Both counts must be met. At the nominal periods that is 20 ns, against the 15.8 ns that the synchronizers and the FIFO pointer handshake need (Top-level logic, section Minimum lengths).

- A core reset clears the run, the tiles' lanes, queues and ghost versions, and keeps the memories and the tiles' configuration. All six tiles enter and leave it in the same cycle, at most 9 core cycles after the pin changes. A ``sched_start`` pulse in the first four ``core_clk`` cycles after ``core_rst_n`` rises may be lost.
- A link reset clears the host FIFOs and the link side, and output restarts at a packet header. It can cost two output packets. It also loses every input packet whose last beat the decoder has not taken, though rows already written stay written. After a link reset with input in flight, the host applies a core reset before the next run.
- After a run has stopped on a CFL error, the host applies a core reset before the next run. A tile error needs none from release 1.1 (see Recovery after an error).
- ``host_in_ready`` and ``host_out_valid`` are low at the end of every reset. ``host_out_last`` and ``host_out_data`` have no reset and are unknown until the first 16 beats have passed the output FIFO, so the chip must qualify them with ``host_out_valid``.

In test mode the synchronizers pass the pins straight through, and ``core_rst_n`` drives the tiles' resets directly.

Host and scheduler
------------------

The host streams follow the usual valid/ready rule on ``link_clk``: a beat moves when both are high at a rising edge. ``host_out_valid`` never falls before its beat is taken, and ``host_out_data`` and ``host_out_last`` hold while it waits. ``host_in_ready`` may fall at any time. Each input FIFO and output FIFO is 16 beats deep. The packets, the top's registers (target 14) and the tiles' registers are given in the interface notes (Drumfish-FVS interface, sections Packets, Top registers and Tile registers).

``sched_start`` is a one-cycle pulse on ``core_clk`` that runs the configured number of steps (``STEPS``). A pulse during a run is ignored, and so is a pulse while a start is pending. A pulse that comes while the decoder holds a tile access (a row write, row read, tile register write or BIST packet whose header it has read), while BIST runs, or while a speed pass runs, is held until they have ended, and the run starts after them. A speed pass ends once the tile has sent its end-cell words, about 70 cycles after the tile's ``step_done``.

A tile access that reaches the decoder during a run, such as one still in the input FIFO when the pulse came, waits for the run's end. If the run comes to wait, with every tile idle, for a boundary packet that stands behind the access, the access acts there, between two stages, and the run goes on once it has taken effect. A ``SPEED`` write or a BIST packet met in such a wait is thrown away and counted in ``STATUS[23:16]``, so the host sends them only between runs. ``sched_done`` is a one-cycle pulse when the run has ended, completed or stopped by an error. A run stopped by an error hands the error packet (type 12) to the output FIFO before the pulse, and the packet can reach ``host_out`` after it.

Memory test after a speed write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``SPEED`` write starts a speed pass in each tile that it reaches, outside any run. The pass takes about 80 cycles at 16 cells and grows with ``CELLS``. While it runs the tile reads its primitive memory and ignores register writes. The top holds the packets that would meet the pass: tile register writes, row writes, row reads and BIST wait in the decoder, and a ``sched_start`` stays pending, until every tile that the write reached has reported its pass done (``step_done``) and its end-cell words from the pass have reached the top. Tile register reads, such as ``STATUS``, and top register accesses go on meanwhile. BIST starts only once the tile writes ahead of it have taken effect in every tile.

Release 1.0, and release 1.1 as first released (5d3ecd7), do not hold them. There a BIST packet right behind a ``SPEED`` write starts the memory test beside the pass (the tile's SRAMs have two masters and the pass reports a wrong wave speed), and a tile register write right behind it is lost. On those releases the host reads ``STATUS`` of each tile until busy (bit 1) is clear after a ``SPEED`` write, before it sends anything else to the tiles (``tests/hazards``).

Run length
~~~~~~~~~~

A run takes ``STEPS`` with its ``sched_start`` pulse, and a write after the pulse acts from the next run. A host that must stop a run early uses a core reset. Releases 1.0 and 1.1 compare the steps completed with the live register, so there a write during a run can end the run with stages still in the tiles, or leave it active until a core reset (``tests/steps_write``), and the host writes ``STEPS`` only between runs.

Recovery after an error
~~~~~~~~~~~~~~~~~~~~~~~

A run that a tile error stopped ends only when every stage that it issued has finished, so the tiles are idle at ``sched_done``. The host then starts again without a core reset:

1. Write ``SPEED`` to target 15. Each tile clears its error flag, wave maxima and ghost versions and runs a speed pass, and the top stops throwing boundary values away.
2. Read ``STATUS`` of each tile (targets 0 to 5) until busy (bit 1) is clear. The top holds the writes of step 3 until then anyway. The poll, or any read answered after the ``SPEED`` write, also shows that the write has reached the decoder. A pulse before that starts a run that ends at once with the error packet, and the host then pulses again. On release 1.0 a tile ignores register writes while it is busy.
3. Rewrite the registers and rows that the next run needs.
4. Send the boundary values of steps 0 and 1, and pulse ``sched_start``.

The next run then gives the dt and end states of a run started after a core reset. A CFL error (top ``STATUS`` bit 8) stays set until a core reset, and so does release 1.0's whole error state: on that release the host applies a core reset after every error stop.

Power
-----

VDD and VSS are each one net. The bumps sit on a 50 um grid centred on the die, with as many sites along each edge as whole 16 um pads fit. VDD is on the sites whose column and row indices add up to an even number and VSS on the others, so each net forms a checkerboard. Each pad lands on two M9 straps of its own net (2.0 um straps, 6.25 um apart for each net), and the hand-off checks that every site covers at least one. The grid continues on M8 and lands on the tiles' M7 supply straps at every crossing.

The supply current at the virus load is the top's sign-off power under the virus over the typical supply of 0.70 V. That power counts each SRAM at the specification's estimate of 3.5 mW. The specification allows a static drop of 3% on each rail at 1.25 times the virus power, which we split 1.0% for the tile and 2.0% for the top.

Test
----

Scan
~~~~

Every flop of both levels is a scan flop (``SDFH``, whose output is ``QN``, so every stage inverts while shifting).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Contents
   * - 0 to 3
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``core_clk``
     - chain n of each of the six tiles, tile 0 first
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``core_clk``
     - the top's own ``core_clk`` flops
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``link_clk``
     - the top's own ``link_clk`` flops

No chain mixes clocks, and none ends on a synchronizer's first stage. In shift both ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. ``scan_en`` selects the scan inputs of every flop and is the test enable of the top's clock gates. ``test_mode`` opens the tiles' clock gates and makes the reset pins drive the resets directly. In functional mode both are held low.

MBIST
~~~~~

There are no MBIST pins. The host starts the test with a BIST packet (type 6), which starts the same test in all six tiles at once: March C- on the three memories of each tile together (immediate 0, 2,560 accesses at one a cycle, memories zero afterwards) or the power-virus pattern (immediate 1, for ``VIRUS_CYCLES`` cycles, memories unknown afterwards). The top answers with one BIST result packet (type 11), whose immediate has bit 31 set and the six tiles' fail flags in bits [5:0]. Row accesses and runs wait while BIST runs.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes (tile R7, top T12, sign-off S-tile-6 and S-top-5)
     - One lane (tile R8, top T13c, sign-off S-tile-7 and S-top-6)
   * - top outline
     - 722.304 x 236.250 um
     - 667.008 x 211.410 um
   * - tile outline
     - 218.16 x 109.08 um
     - 193.320 x 96.660 um
   * - bump array
     - 15 columns by 5 rows, first site at (11.152, 18.125) um, 38 VDD and 37 VSS
     - 14 columns by 4 rows, first site at (8.504, 30.705) um, 28 VDD and 28 VSS (``fvs_top_bumps.csv``)
   * - virus power of the top, supply current at 0.70 V
     - 349.05 mW, 499 mA (S-top-5)
     - 282.20 mW, 403 mA (S-top-6)
   * - static drop of the top (sign-off, bumps as sources)
     - 0.54% (S-top-5)
     - 0.76% (S-top-6)
   * - ``core_clk`` insertion in the top's models, slow, typical, fast
     - 512 to 683, 392 to 534, 322 to 450 ps
     - 488 to 622, 366 to 473, 296 to 388 ps
   * - ``link_clk`` insertion in the top's models, slow, typical, fast
     - 177 to 260, 134 to 202, 110 to 171 ps
     - 174 to 256, 130 to 198, 105 to 163 ps
   * - ``core_clk`` mean arrival at the top's registers, slow, typical, fast (sign-off)
     - 626.4, 481.0, 398.2 ps
     - 557.6, 417.4, 337.2 ps
   * - ``core_clk`` insertion in the tile's views, slow, typical, fast
     - 213 to 308, 159 to 233, 127 to 190 ps
     - 192 to 278, 142 to 210, 112 to 171 ps
   * - scan chains 0 to 3, 4, 5 (flops)
     - 20,298, 20,298, 20,298, 20,304, 14,441, 2,381
     - 14,460, 14,466, 14,460, 14,466, 14,441, 2,381
   * - worst setup and hold of the top, ``func`` (sign-off)
     - +39.6 ps at slow, +8.3 ps at fast
     - +23.3 ps at slow, +7.4 ps at fast

The insertion figures span the models' range of input slew at the clock pin. The chains 0 to 3 are six times the tile's chains, of 3,383, 3,383, 3,383 and 3,384 flops at two lanes and 2,410, 2,411, 2,410 and 2,411 at one. The insertion figures come from ``make check-handoff`` on each set of databases, and the others from the sign-off reports and scan chain lists of those databases.

Read-back
---------

``make check-handoff`` reads the views back with tools other than the ones that wrote them, and fails on any miss.

- Every file must match its size and SHA-256 in the manifest.
- The pins of each Liberty view must be the module ports of the final netlist, and the top's connections to each tile must match the tile's views.
- Both abstracts are loaded in OpenROAD with the kit's technology LEF. They must load without a warning, be of class ``BLOCK``, have the netlist's pins and VDD and VSS, and keep every pin inside the outline.
- The top's netlist, SPEF and SDC are timed with the tile's views in OpenROAD's ``sta``, one corner a session as sign-off times them, at the slow and fast corners, in the layout's mode, ``func`` and ``shift``. No end may fail. The tile's netlist is timed with its SRAM in ``func`` and ``shift`` as well.
- Each level's netlist, SPEF and views are timed again with the layout's own SDC by the timer of the layout flow, with the three corners loaded and the SDC read before the SPEF, as the flow's final report does. At every corner the worst setup and hold must be within 1 ps of that report.
- Both GDS files are opened in KLayout. Each must have one top cell of the level's name, every cell defined and not empty except the SRAM, and the LEF's outline. The top must hold six instances of a tile cell with the same shapes as the tile's GDS.

On the one-lane databases (tile R8, top T13c), at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Flow's final report (slow, fast)
   * - top, layout's SDC
     - +6.5
     - +23.4
     - +331.2
     - +8.6
     - +5.8 and +23.5, +332.9 and +8.6
   * - top, ``func``
     - +6.5
     - +23.4
     - +331.2
     - +8.6
     -
   * - top, ``shift``
     - +283.7
     - +27.4
     - +336.9
     - +10.9
     -
   * - tile, ``func``
     - +29.8
     - +16.4
     - +245.3
     - +6.4
     - +28.7 and +16.4, +237.1 and +6.4
   * - tile, ``shift``
     - +9,077.8
     - +18.8
     - +9,291.7
     - +6.8
     -

Slacks are in ps. Sign-off, which extracts its own parasitics, reads the top's worst setup 16.8 ps better, at +23.3 ps (S-top-6).

The ``sta`` figures are printed beside the flow's final report and held to no bound, because the two timers differ in two ways:

- The flow's timer adds delay where inputs of one gate switch together, and ``sta`` does not. On the re-laid top of release 1.1 the worst path (tile 5's ``cfl_wave`` into station 2) reads +7.4 ps in the flow's timer and +15.1 ps in ``sta``, and 6.6 ps of the difference is one ``OA33x2`` gate, at the same input slew and load.
- The port budgets count from the clock tree's mean arrival, which the SDC takes from the timer when it is read. The flow's final report reads the SDC before the SPEF and ``sta`` after it, so a different register can become the reference. On the tile of release 1.1 the flow's timer, with the SDC read after the SPEF, reads fast setup at +231.3 ps and typical at +182.5 ps, against +237.1 and +190.9 ps in the final report, and ``sta`` reads fast setup at +245.8 ps. The slow figures and every hold figure move by less than 1.2 ps.

The flow's timer, reading the hand-off's files in the order of the final report, agrees with that report within 0.1 ps at both levels and every corner. ``make check-handoff-self-test`` breaks four copies of the hand-off, each with a manifest that agrees with it, and the check must fail on each: a pin taken out of the tile's slow view, the top's slow setup figure of the flow's final report moved by 10 ps, a standard cell's definition dropped from the tile's GDS, and the tile's cell emptied in the top's GDS.

What is not signed off
----------------------

- The manifest marks every file whose SHA-256 no passing sign-off run read as not signed off. The common SDC files, the top's abstract, bump list and timing models are among them by design.
- The top's abstract, bump list and timing models are written by the hand-off from the signed-off DEF and SPEF and read by no sign-off run. The read-back is all that checks them.
- The common SDC files are read by sign-off through the mode files but are not among its hashed inputs.
- Paths through the SRAMs rest on its typical view alone, derated by 10% either way at every corner, and sign-off calls them estimates. The tile's slow and fast views carry those paths.
- The virus power, the supply current and the IR drop rest on the estimate of 3.5 mW a SRAM.
- The SRAM has no layout, and the bumps have no pads in the GDS.
- ``host_out_last`` and ``host_out_data`` are unknown after reset until 16 beats have passed the output FIFO (see Resets).
