Tile floorplan and clock plan
=============================

The tile ``fvs_tile`` is a 2:1 block with its three ``fakeram_256x128`` SRAMs standing on the south edge of the core, two at the west end and one at the east end, and the logic between and above them. Every signal pin is on the north edge, which faces the top's spine, and the supply pins are the M7 straps. Signals route on M2 to M6. The flow scripts are ``flow/tile/*.tcl`` and their settings ``flow/tile/settings.tcl``. The steps and the tools that run them are listed in ``tools/README.rst``.

Outline
-------

The core is sized for the scan netlist. Synthesis gives plain flops, and layout swaps each one for its scan twin right after the floorplan, so the floorplan counts every flop at its twin's size. An SDFH is 0.073 um² larger than its DFFHQN, which for the 9,642 flops of the one-lane RTL is 703 um², or 9.7% of the cells.

We size the core for 66% utilization of cells and SRAMs together, keep the die at 2:1, and keep a margin m of 2.16 um between core and die on every side (whole rows and whole M4 tracks, see ``runs/floorplan_margin.rst``). For a core of height h and width w, the die is h + 2m tall and 2(h + 2m) wide, so w = 2h + 2m and the area A needs

   2h² + 2mh − A = 0.

The height is then rounded up to whole rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells at scan size
     - 7,247.8 um²
   * - SRAMs
     - 4,213.4 um²
   * - core area at 66%
     - 17,365 um²
   * - core height, solved and rounded
     - 92.11 um, 92.34 um (342 rows)
   * - core width
     - 189.00 um
   * - die
     - 193.32 x 96.66 um
   * - utilization at the floorplan, placed, routed
     - 65.7%, 67.2%, 68.7%

The figures are those of run R8, the one-lane RTL of commit 8d31c87 on the flow of commit b5413fe. The script takes the larger of the solved height and the SRAM's height of 84.00 um. At two lanes the solved height was 20.5 um above the SRAM. At one lane the design review (finding m6) feared that 66% would leave the core lower than an upright SRAM, but the netlist came to 44,610 cells and the solved height still lies 8.1 um above it, so utilization and not the SRAM sets the outline. The core is 8.34 um taller than the SRAMs, and the rows above them run across the full width. The clock tree, the hold buffers and timing repair add the three points between the floorplan and the routed tile.

SRAMs and pins
--------------

The SRAMs' signal pins are all on one side edge, on M4. ``slope`` stands at the west end of the core, ``prim`` 5 um east of it, and ``cons`` at the east end, each turned so that its pins face the logic. The 5 um channel between ``slope`` and ``prim`` has no rows, so ``slope``'s nets leave the channel on M6 over ``prim``. Rows keep 1 um off the SRAMs' sides.

The 248 signal pins are M5 stubs 0.6 um deep on the north edge, on free tracks between ``prim``'s east face and ``cons``'s west face, kept 1 um clear of each (41.60 to 173.44 um). The BIST, bus and ``tile_id`` pins (165) spread evenly over the free tracks west of the middle of the logic, and the step, CFL, scan and test pins (81) over those east of it.

``core_clk`` and ``core_rst_n`` take every second free track nearest the middle, at x = 107.484 and 107.580 um, so a free track lies between each of them and its neighbours. At the top the clock's leaf net carries a wider rule, and with the two pins on neighbouring tracks its via beside the reset's via broke the V4 cut spacing, which the router could not mend in three reroutes (run T13b).

Power grid
----------

The grid is derived in ``runs/power_grid.rst``. M1 and M2 rails run on every row, VDD and VSS straps alternate on M5 every 1.35 um, on M6 every 2.7 um and on M7 every 2.7 um, and M5 straps every 1.08 um over each SRAM pick up its M4 supply bars. The M7 straps are 0.544 um wide, run over the whole die height and are the tile's supply pins. Fed at the points where the top's M8 lands on its pins, the tile's own drop at its worst placement (tiles 0 to 2, on VSS) is 2.69 mV, 0.38% of the supply at the virus power (``make tile-feeds`` on runs R8 and T13c). At two lanes it was 2.81 mV (run R7).

Scan
----

Every flop is a scan flop and there is one clock, so the tile has four chains of one domain, ``scan_in[n]`` to ``scan_out[n]``, of 2,410 or 2,411 flops each (run R8). The chains are stitched by place after a first global placement without timing. The flops are sorted west to east and cut into four quarters of equal count, one a chain. A chain runs down the west half of its quarter and back up the east half, in passes of 2.16 um that alternate direction, so that it begins and ends near the scan pins on the north edge. The placement that follows starts again with the chain nets in place.

- SDFH has only a QN output, so every stage inverts while ``scan_en`` is high.
- The RTL ties ``scan_out`` low. Stitching moves each ``scan_out`` port onto the QN net of its chain's last flop and removes the tie cell and buffers that drove it.
- A chain must not end on a synchronizer's first stage. The tile has no synchronizer today, and the stitch swaps the last two flops of a chain that would.
- ``scan_en`` reaches all SE pins through a buffer tree that placement repair builds, at most 53 SE pins a net in R8.
- The clock gates' SE pins are ``test_mode`` in the RTL, so every gate is open in test.

The chain order is written to ``build/fvs_tile/scan_chains.txt``, one flop a line, for the scan-shift simulation. ``scripts/check_scan_chains.py`` traces each chain in the routed DEF through the buffers that repair added, and checks that every scan flop is on exactly one chain and that no link carries an odd number of inverters.

Clock plan
----------

``core_clk`` enters at the middle of the north edge and drives the 9,642 flops and the 36 clock gates of the one-lane RTL (run R8), three of which clock the SRAMs. The tree is built after placement from LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``, with a ``BUFx16f`` root), because the edge rate is the binding limit. As built in R8 it has 595 buffers, 508 of them at the leaves, five to seven levels deep, and 13,479 um of wire.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - slew at register pins, slow corner
     - 75 ps
     - the specification's 60 ps holds at typical, where edges are about two thirds as slow
   * - skew limit
     - 30 ps
     - sign-off holds registers on port paths within 30 ps of the mean arrival
   * - sink cluster
     - 24 sinks, 20 um
     -
   * - SRAM clock gate
     - ``ICGx5``, beside the SRAM's clock pin
     - the pin's 25 fF would slow an ``ICGx1`` to 190 ps at typical
   * - register file gates
     - 12 sites of padding either side in placement
     - their trees' first buffers otherwise pile up beside them

Each SRAM is clocked through its own clock gate from ``rtl/sram_256x128.sv``. The placer leaves that gate near its enable logic, so the flow moves it next to the SRAM's clock pin and sizes it up before the tree is built. The SRAMs stay on the clock while the tree is built: the builder then treats each gate as a branch of the register tree and balances the SRAM with the registers. Taking the SRAM pins off the clock during the build left the gates as plain sinks, and the SRAMs were clocked 100 ps after the registers, which took twice the hold buffers (``runs/tile_routed.rst``).

The routed tree of run R8 has these figures, from the final extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register latency (ps)
     - Slowest clock edge at a register (ps)
   * - slow
     - 203 to 264
     - 58.3
   * - typical
     - 147 to 190
     - 40.6
   * - fast
     - 114 to 151
     -

The latencies include the 5% early and late derates, which account for about 23 ps of the spread at the slow corner. The latest sink is the ``cons`` SRAM's clock pin. The slowest edge at typical is read from the typical timing view of the same layout. The two-lane tree of run R5 had 226 to 303 ps at the slow corner.

Timing margins
--------------

After the tree the SDC is read again, so that the port budgets count from the tree's mean arrival. Repair aims for 10 ps of setup slack after the tree and 5 ps after global routing, for the wires still to come. Hold repair aims for 5 ps at both corners, because hold inside the top reads a few ps worse than in the tile alone. Detailed routing starts only when global routing has no overflow and setup and hold are within 10 ps and 5 ps of met.
