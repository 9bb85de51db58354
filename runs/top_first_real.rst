First placement of the top RTL (T5, T6)
=======================================

The top RTL synthesized to 37,106 cells with 16,428 registers and 6,784 um² outside the stations, against about 30,000 cells that we had planned for. We placed it twice, with the tiles as stand-in abstracts: T5 with the planned outline of 172.8 x 86.4 um, and T6 with the outline and pins of the tile's placed run R2 (220.86 x 110.43 um, pins on M5 along the north edge, M7 straps every 10 um). Both are global-routed with M2 to M7 for signals and ideal clocks.

.. list-table::
   :header-rows: 1

   * -
     - T5
     - T6
   * - die (um)
     - 589.680 x 190.890
     - 733.968 x 238.950
   * - west column
     - 54.000 um at 65.8%
     - 43.200 um at 65.7%
   * - gaps between tiles, east edge (um)
     - 4.32, 4.32
     - 8.10, 7.67 (widened for the bump column at x = 725 um)
   * - spine, other channels (um)
     - 9.99; 4.05 to 4.32
     - 9.99; 4.05 to 8.10
   * - WNS / TNS at placement (ps)
     - -141.5 / -7,804
     - -141.1 / -3,645
   * - WNS at global route (ps)
     - -198.2
     - -243.1
   * - global-route overflow
     - 15,659 tracks, tightest 161%
     - 18,114 tracks, tightest 157%
   * - floorplan check
     - 25 passed, 0 failed
     - 25 passed, 0 failed
   * - bump feed points
     - 48 bumps, 120 VDD and 120 VSS points
     - 75 bumps, 190 VDD and 185 VSS points

The spine is over-full. All but a few dozen tracks of the overflow are horizontal and inside the spine, and the worst spot is its mouth beside the first tile column. Counting the nets whose route crosses the spine in T6:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 45
     - 160
     - 270
     - 330
     - 500
     - 560
   * - nets
     - 458
     - 468
     - 360
     - 365
     - 296
     - 265

The spine holds about 35 free rows. Its horizontal tracks (M2 between the cells' pins, M4 and M6), less the router's 25% margin and the supply rails, come to about 400. The 64-bit bus each way and its controls account for about 160 of the nets, the six 33-bit wave-speed buses to ``cfl_reduce`` for 198, and the step, dt, BIST, status and scan wires for the rest. We changed the router's margins (0.5 on M2 and 0.1 above) on T5, and the overflow grew to 12,838 tracks, so the margins are not the cause.

The worst setup paths are long one-cycle paths from the west column into the far end of the spine:

- T5: the core reset from its synchronizer to the registers of station 2, about 500 um, at -141 ps. This is the synchronous reset tree, which repair builds as a chain of buffers.
- T6: ``u_cfl.dt`` to ``step_dt`` of tiles 2 and 5, about 700 um, at -141 ps. The tile's timing view here is a stand-in with 60 ps of setup.

A rerun of T5 on newer RTL (T5b, 37,148 cells) placed at +16.0 ps and +8.6 ps at global route, with the reset path met, and overflowed by 13,468 tracks. The two long paths above sit at the edge of the period, and placement noise decides them.

What failed or was not checked: global routing overflows in both runs, and no detailed routing was tried. Clocks are ideal, so hold and the clock tree are unchecked. The tile views are stand-ins, and the timing across the tile boundary follows them.
