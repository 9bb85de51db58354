Both levels on the registered-operand RTL (R5, T10)
===================================================

The tile's RTL now registers the lanes' operand selects, and synthesis gives 63,746 cells (13,523 registers) against 73,110 for R4. The flow sizes the core from the synthesized area at 66%, so the tile shrank from 225.72 x 112.86 um to 217.62 x 108.81 um.

Tile (R5)
---------

The unchanged scripts took the new netlist to GDS in about two and a half minutes on eight threads.

.. code-block:: text

   cell area          10473.5 um2
   sram area           4213.4 um2
   core               213.300 x 104.490 um
   utilization           65.9 % (target 66 %)
   [INFO GRT-9010] 57 gcell edges exceed the adjusted capacity by 57 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   slow     setup  worst     19.6 ps  total        0.0 ps
   fast     hold   worst      7.5 ps  total        0.0 ps

The routed tile has 71,324 cells at 69.2% of the core, 5.3% of them SLVT. ``make check-tile-routed`` and ``make check-tile-scan`` pass (11 and 9 checks), with all 13,523 flops on the four chains. A second ``make`` on the same inputs redid nothing and gave identical reports.

Top (T10)
---------

Three things changed at once at the top, since the smaller tile moved the die's east edge:

- The old rule widened the gaps until the die reached the bump column within half a pitch of the tiles' east end. With the R5 tile that column lay 25.7 um past the tiles, and the gaps would have passed the 10 um limit, so the floorplan stopped with an error (``the bump column at x 725.0 needs gaps over 10.0 um``), as the last CI run on record shows. The bump array is now centred on the die, and the die widens only where one more column then fits within the limit. Beside R5 that takes the gaps from 4.32 to 4.428 um and gives 15 columns with 10.5 um margins. The M8 and M9 straps follow the array.
- The top's 16,822 flops became scan flops at the floorplan and were stitched after a first global placement, one chain a clock (14,441 on ``core_clk``, 2,381 on ``link_clk``). The west column grew from 41.5 to 50.5 um at 65.8%.
- The first run (T10a) missed setup by 74 ps after the clock tree, on the wave-speed merge between stations 2 and 1.

.. code-block:: text

   4_cts: slow     setup  worst    -74.2 ps  total     -934.6 ps  20 ends
   g_station[2].u_station/west_wave[2] ... clock network delay 661.3
   16 x OA332x1 (the 31-bit compare as a ripple)
   g_station[1].u_station/west_wave[8] ... clock network delay 577.2

The capturing station's clock came 84 ps before the launching one's, and synthesis, which times with ideal clocks, had built the compare as a ripple with 2 ps to spare. Top synthesis now charges half its estimated tree (about 80 ps) as skew between registers. It then built the compare shorter, for 572 cells more (36,436), and T10b met timing at every stage.

.. list-table::
   :header-rows: 1

   * - Stage (T10b)
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - placement (ideal clocks)
     - +61.9
     -
   * - clock tree
     - +30.1
     - +8.0
   * - global route (0 overflow)
     - +49.4
     - +8.3
   * - detailed route (0 violations), extracted
     - +48.1
     - +8.3

Global routing left 299 gcell edges over the router's margin, all with free tracks, the tightest at the spine's mouth (123% of what detailed routing fills). ``make check-top-routed`` passes 25 of 25. The tiles' clock pins are clocked at 295 to 304 ps and the top's registers at 516 to 669 ps at the slow corner.

Not yet checked on these layouts: the whole sign-off runs, IR at the bumps, and the scan shift simulation through the new top chains.
