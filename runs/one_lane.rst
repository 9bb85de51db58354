Resize to one lane (R8, T13a to T13c)
=====================================

At two lanes the tile synthesized to 64,382 cells (run R6), 40% over the specification's estimate of about 46,000 a tile. The estimate implied about 9,000 cells a lane, but a lane with its FMA, adder, register file and ROM is about 17,600. After the review of the sizing the design was rebuilt with one lane a tile and re-frozen there (design review, section Review at one lane). The single lane sweeps every cell of a stage, so a step of 256 cells in two runners takes 516 frames, or 16,512 cycles, against the throughput goal of 16,800 lane-cycles.

What changed
------------

- ``LANES`` = 1, with the lane ROM and slot tables generated again for one lane (e0957b3). The package takes another count from ``FVS_LANES``, and the tile stops elaboration when the generated schedule's lane count differs from ``LANES`` (finding L2). ``make check-lanes2`` and ``make check-lanes3`` build the other counts that way, and ``make check-schedule-files`` compares the committed tables with the generator.
- A ghost wait issues idle frames and no longer lowers the enable (finding L1, 4a17ca2), and the specification and notes follow (cfe25ec). A partner end that the stage before writes last costs about nine idle frames a stage, so a step of 256 cells in one runner fed that way takes 17,024 cycles instead of 16,448.
- The top's bound on ``core_rst_n`` into the tiles' reset pins keeps the capture clock's latency (finding V2, c12b942).
- Each virus operand alternates with its bitwise complement (finding V1, 8d31c87). On a trial layout the virus ratio rose from 1.326 to 1.447 (Virus power by unit at one lane).
- The tile's centre pins stand a track apart, and the top's spine mouth is kept sparse (b5413fe, below).
- The specification is re-frozen at one lane, and flat timing keeps the latency on the tiles' reset bound as the top does (103b2ae).

Tile (R8)
---------

R8 is the RTL of 8d31c87 on the flow of b5413fe. The floorplan solves the core for 66% as before. At one lane the solved height is still 8.1 um above the upright SRAM, so utilization sets the outline and not the SRAM (finding m6 had expected the reverse).

.. code-block:: text

   cell area           7247.8 um2
   sram area           4213.4 um2
   die                193.320 x 96.660 um
   core               189.000 x 92.340 um
   utilization           65.7 % (target 66 %)
   pins: 165 west, 2 centre, 81 east, over 41.60 to 173.44 um
   slow     setup  worst     28.7 ps  total        0.0 ps
   fast     hold   worst      6.4 ps  total        0.0 ps
   Design area 11972 um^2 69% utilization.

Synthesis gave 44,610 cells (9,642 registers). Global routing left 9 gcell edges over the router's margin, all with free tracks, and 3 after repair. Detailed routing ended with no violation. Every corner met at the final extraction, typical included (setup +190.9 ps, hold +10.7 ps). The routed tile has 49,402 cells, 4.0% of them SLVT:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, routed
     - Area (um²)
   * - lane (``g_lane[0].u_lane``)
     - 18,302
     - 3,002.4
   * - shared unit (``u_shared``)
     - 7,930
     - 1,178.4
   * - sequencer (``u_seq``)
     - 7,199
     - 1,155.5
   * - port (``u_port``)
     - 5,788
     - 994.5
   * - slope unit (``u_slope``)
     - 3,447
     - 548.5
   * - MBIST (``u_mbist``)
     - 674
     - 81.8
   * - tile level, with the clock tree and the buffers that layout added
     - 6,062
     - 751.6
   * - total
     - 49,402
     - 7,712.7

Two earlier routes of the one-lane tile, at e0957b3 and at c12b942, gave setup +19.0 and +22.9 ps at the slow corner and hold +7.3 and +7.8 ps at the fast corner, with no router violations. A sign-off run of the slack alone (``--only slack``) on R8 gives setup +35.4 ps and hold +6.3 ps.

``make check-virus-ratio`` on R8 gives 1.442, with 35.174 mW of standard cells under the virus against 24.395 mW in the sustained workload. The feed points of ``make tile-feeds`` on R8 and T13c put the tile at 45.674 mW under the virus (the cells and 3.5 mW for each SRAM), and its own drop at the worst placement at 2.69 mV (0.38%), on VSS at tiles 0 to 2. Neither figure is sign-off's.

Top (T13a to T13c)
------------------

The first one-lane top (T13a) ran on the flow of c12b942, with the RTL of 4a17ca2, and synthesized to 36,323 cells. Global routing left 232 gcells over the router's margin at the spine's west end, where every spine net leaves the west column, the worst of them with 33 routes against a capacity of 24. Detailed routing started from it but did not converge. After 16 minutes it still left 1 to 10 markers a pass, and the run was stopped.

The cells crowded at the mouth took the tracks and pin access that the spine's wires need there. Commit b5413fe adds a partial blockage that lets cells take at most 25% of the sites from the column's edge to 6 um past the first tile column's edge (x = 56.592 to 66.912 um), between the spine's halo rows. With it and the RTL of 8d31c87 (T13b), global routing left 344 gcells over the margin, but the worst was 5 tracks over. The router converged to one marker, with setup +7.4 ps and hold +9.6 ps:

.. code-block:: text

   violation type: Cut Spacing
     srcs: net:_16965_ net:clknet_leaf_2_core_clk
     bbox = (572.7600, 110.5680) - (572.7840, 110.5920) on Layer V4

The marker lies at tile 5's centre pins, between the top's clock leaf and the net of ``core_rst_n``, whose tile pins stood on neighbouring M5 tracks. The leaf net carries a wider rule, and its via beside the reset's via broke the cut spacing. Rerouting both nets three times from their guides kept it. The tile's centre pins now take every second free track (R8), and T13c, on R8's views, routed with no marker.

.. list-table::
   :header-rows: 1

   * - Stage (T13c)
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - placement (ideal clocks)
     - +39.1
     -
   * - clock tree
     - +51.6
     - +8.0
   * - global route (no overflow)
     - +22.2
     - +8.2
   * - detailed route (no marker), extracted
     - +5.8
     - +8.6

T13c synthesized to 36,360 cells. Global routing left 268 gcells over the margin, the worst 4 tracks over and none over the real tracks, 247 of them at the spine's west end. The layout holds 123,756 um² of cells and tiles (88%), of which 11,638 um² lie outside the six tiles, and 22,178 hold buffers. Typical setup is +269.7 ps and hold +18.5 ps. A sign-off run of the slack alone on T13c gives setup +23.3 ps and hold +7.4 ps.

Before and after
----------------

The two-lane figures are those of the layouts that were signed off (tile R7, top T12) unless a run is named. The one-lane figures of the whole sign-off come from the record runs S-tile-7 and S-top-6 (``--record``, commit 28e167e).

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes
     - One lane
   * - tile cells, synthesized
     - 64,382 (R6, R7)
     - 44,610 (R8)
   * - tile cells, routed
     - 71,411
     - 49,402 (R8)
   * - top cells, synthesized
     - 36,258 (T11)
     - 36,360 (T13c)
   * - block cells, synthesized (six tiles and the top)
     - 422,550 (R6, T11)
     - 304,020 (R8, T13c)
   * - tile die
     - 218.16 x 109.08 um, 23,796.9 um²
     - 193.320 x 96.660 um, 18,686.3 um²
   * - top die
     - 722.304 x 236.250 um, 170,644.3 um²
     - 667.008 x 211.410 um, 141,012.2 um²
   * - setup, hold at sign-off, tile (ps)
     - +33.4, +7.9 (S-tile-6)
     - +35.4, +6.3 (S-tile-7)
   * - setup, hold at sign-off, top (ps)
     - +39.6, +8.3 (S-top-5)
     - +23.3, +7.4 (S-top-6)
   * - IR drop at sign-off, tile and top
     - 0.36 % (S-tile-4), 0.54 % (S-top-3)
     - 0.36 % (S-tile-7), 0.76 % (S-top-6)
   * - virus ratio, standard cells (``make check-virus-ratio``)
     - 1.209 (R7)
     - 1.442 (R8)
   * - power under the virus at sign-off, tile and top (mW)
     - 57.07 (S-tile-6), 349.05 (S-top-5)
     - 45.89 (S-tile-7), 282.20 (S-top-6)
   * - step of 256 cells
     - 8,256 cycles x 2 lanes = 16,512 lane-cycles (bench in S-top-5: 8,257 and 16,514)
     - 16,512 cycles x 1 lane = 16,512 lane-cycles (bench in S-tile-7 and S-top-6)

The tile's die shrank by 21.5% in area and the top's by 17.4%. The top's own netlist hardly changed, so its west column grew from 50.544 to 56.592 um on the lower die.

Own checks on these layouts
---------------------------

The build folder of R8 and T13c also holds the reports of these checks, and all of them passed:

- flat timing across both levels (func slow setup +5.8 ps, func fast hold +6.4 ps, shift slow setup +283.7 ps)
- equivalence of both routed netlists with their RTL, with ``scan_en`` held at 0
- scan shift through every chain (tile 4 of 4, top 6 of 6)
- reset from unknown on the tile's and the top's netlists
- MBIST on the tile's netlist, clean and with a fault in each of the three memories, each found

Not run or not checked
----------------------

- T13a and T13b were not kept. Their figures are those noted when they ran, and T13a's timing and area were not noted.
- Every own check and the whole sign-off of both levels have since run on these layouts, rebuilt byte for byte from commit 28e167e: ``make check-ir-placements`` (at most 1.10% at 1.25 times the virus power), ``make check-slvt`` (tile 4.0%, top 4.9%), the floorplan, routing and scan checks of both levels, and SIGNOFF PASS at both levels (S-tile-7, S-top-6). The pictures in this folder are of R8 and T13c.
