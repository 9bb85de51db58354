Runs
====

Tile runs
---------

Synthesis and placement runs of the tile, newest last. Runs R1 and later are of the tile's own RTL. Until that was complete, the flow was proven on stand-in netlists with the tile's exact ports and three ``fakeram_256x128`` instances, which are not kept in the repository. Stand-in A has synthetic multiply-add pipes, B is A with fewer of them, and C has the project's FP units, shared unit, port block, BIST and SRAM wrapper, with lanes of its own.

Slack is the worst setup slack after detailed placement at the slow corner, with ideal clocks, the functional SDC, its derates and uncertainty. Utilization counts cells, taps and SRAMs over the core, as measured on the placed DEF. The SLVT share is of all standard cells, at synthesis and after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Cells
     - Core (um)
     - Utilization
     - WNS / TNS (ps)
     - SLVT
     - Floorplan check
     - Record
   * - S1
     - stand-in A
     - 42,608
     - 183.06 x 89.37
     - 66.7 %
     - +6.3 / 0
     - 11.8 %, 8.5 %
     - 10 passed, 1 failed
     - ``tall_core.rst``
   * - S2
     - stand-in B
     - 29,532
     - 172.80 x 84.24
     - 61.8 %
     - +26.5 / 0
     - 10.7 %, 8.5 %
     - 11 passed, 0 failed
     - ``floorplan_margin.rst``
   * - S3a
     - stand-in C
     - 32,374
     - 172.80 x 84.24
     - 63.3 %
     - +12.6 / 0
     - 6.8 %, 7.3 %
     - 11 passed, 0 failed
     - ``tile_id_budget.rst``
   * - S3b
     - C, kept modules by exact name
     - 32,708
     - 172.80 x 84.24
     - 62.0 % (floorplan)
     - -1.9 / -3.2
     - not recorded
     - not run
     - ``tile_id_budget.rst``
   * - S3c
     - C, ``tile_id`` at 95 ps, newer RTL
     - 32,791
     - 172.80 x 84.24
     - 63.0 %
     - +19.9 / 0
     - 6.1 %, 5.6 %
     - 11 passed, 0 failed
     - ``tile_id_budget.rst``
   * - R1
     - ``fvs_tile``
     - 74,411
     - 215.46 x 105.57
     - 67.3 %
     - -18.9 / -21.2
     - 9.3 %, 6.8 %
     - 10 passed, 1 failed
     - ``tile_first_placement.rst``
   * - R2
     - ``fvs_tile``, newer RTL, reset at 570 ps
     - 75,429
     - 216.54 x 106.11
     - 67.5 %
     - +6.1 / 0
     - 9.8 %, 7.9 %
     - 10 passed, 1 failed
     - ``tile_first_placement.rst``
   * - R3
     - ``fvs_tile``, newer RTL
     - 72,820
     - 213.84 x 104.76
     - 67.6 %
     - +3.8 / 0
     - 9.7 %, 5.8 %
     - 10 passed, 1 failed
     - ``tile_first_placement.rst``
   * - R4
     - ``fvs_tile``, newer RTL, with scan
     - 73,110
     - 221.40 x 108.54
     - 67.9 %
     - +2.0 / 0
     - 9.7 %, 7.5 %
     - 11 passed, 0 failed
     - ``tile_routed.rst``
   * - R8
     - ``fvs_tile``, one lane (RTL 8d31c87)
     - 44,610
     - 189.00 x 92.34
     - 67.2 % (legalizer)
     - +6.4 / 0
     - 4.6 %, 6.0 %
     - not run
     - ``one_lane.rst``

From R4 on the tile goes on to a routed database. R5 is the RTL of the registered operands (63,746 synthesized cells, core 213.30 x 104.49 um), R6 adds the virus's register-file traffic (64,382 cells, core 213.84 x 104.76 um), and R7 is R6's netlist on the second power grid. R8 is the tile at one lane, on the RTL of commit 8d31c87 and the flow of b5413fe (44,610 cells, core 189.00 x 92.34 um). Two earlier routes of the one-lane tile, at e0957b3 and c12b942, gave setup +19.0 and +22.9 ps at the slow corner and hold +7.3 and +7.8 ps at the fast corner, with no router violations, and are not tabled. Setup and hold are the worst at any corner on the extracted, routed tile, with the propagated tree; the check columns are those of ``make check-tile-routed`` and ``make check-tile-scan``. The pictures ``fvs_tile_placed.png`` (R8, whose placement E1 keeps) and ``fvs_tile_routed.png`` (E1a) show the tile of releases 1.2 and 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells, routed
     - Utilization, routed
     - Setup / hold (ps)
     - Overflow
     - Router violations
     - SLVT, routed
     - Checks
     - Record
   * - R4
     - 82,232
     - 69.6 %
     - +17.7 / +7.2 (sign-off +24.4 / +6.9)
     - 0
     - 0
     - 10.7 %
     - 11 and 9 passed, 0 failed
     - ``tile_routed.rst``
   * - R5
     - 71,324
     - 69.2 %
     - +19.6 / +7.5
     - 0
     - 0
     - 5.3 %
     - 11 and 9 passed, 0 failed
     - ``final_rtl.rst``
   * - R6
     - 71,310
     - 68.9 %
     - +37.2 / +8.4
     - 0
     - 0
     - 4.8 %
     - 11 and 9 passed, 0 failed
     - ``signoff_first.rst``
   * - R7
     - 71,411
     - 69.0 %
     - +21.3 / +7.9
     - 0
     - 0
     - 4.2 %
     - 11 and 9 passed, 0 failed
     - ``power_grid.rst``, ``signoff_third.rst``, ``signoff_release.rst``
   * - R8
     - 49,402
     - 69 %
     - +28.7 / +6.4 (sign-off slack alone +35.4 / +6.3)
     - 0
     - 0
     - 4.0 %
     - not run
     - ``one_lane.rst``

Early sign-off runs (lock, sdc, constrained, exceptions and taps, in both modes) on a throwaway configuration with the port limits of ``doc/constraints.rst``:

.. list-table::
   :header-rows: 1

   * - On
     - Result
   * - S2, without port limits in the configuration
     - FAIL: sdc, 12 of 20 items, each for a port that no ``[[timing.port]]`` covers
   * - S2, with the port limits
     - PARTIAL: lock, placement (taps), exceptions, constrained and sdc passed
   * - S3c, with ``tile_id`` at 95 ps
     - PARTIAL: all five passed
   * - S1 (rows above the SRAMs)
     - PARTIAL: all five passed
   * - R1
     - PARTIAL: all five passed
   * - R2, reset at 570 ps
     - PARTIAL: all five passed

The floorplan check was also run on a copy of the S2 DEF with prim turned to R270 (DEF ``E``) and ``bus_in_data[0]`` moved to the south edge. It gave ``8 passed, 3 failed``: ``srams upright``, ``srams face the logic`` and ``signal pins north``.

Top runs
--------

Runs of the top, newest last. T1 to T4 place a stand-in top (31,500 cells, the real ports, six stand-in tiles and three stand-in stations), and T5 onwards the top's own RTL. The tiles are stand-in abstracts: of the planned outline (172.8 x 86.4 um) up to T5, and of the tile's run R2 (220.86 x 110.43 um, its pins and supply straps) in T6. None of the stand-ins is kept in the repository. Slack is the worst setup slack after detailed placement at the slow corner with ideal clocks and the functional SDC. Overflow is that of global routing on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Die (um)
     - West column
     - WNS (ps)
     - Overflow
     - Floorplan check
     - Record
   * - T1
     - stand-in top, column fence only
     - 574.13 x 190.89
     - 38.45 um, 65.5 %
     - -384.2
     - not run
     - not run
     - ``top_fences.rst``
   * - T2
     - stand-in top, column and station fences through repair
     - 574.13 x 190.89
     - 38.45 um, 65.5 %
     - -2000.9
     - not run
     - not run
     - ``top_fences.rst``
   * - T3
     - stand-in top, fences lifted after global placement
     - 573.26 x 190.89
     - 37.58 um, 65.8 %
     - -154.9, then -21.6
     - 1 track
     - 25 passed, 0 failed
     - ``top_fences.rst``
   * - T4
     - stand-in top, die to the bump column
     - 583.63 x 190.89
     - 37.58 um, 65.8 %
     - -27.2
     - 1 track
     - not run
     - ``top_bump_column.rst``
   * - T5
     - ``fvs_top``
     - 589.68 x 190.89
     - 54.00 um, 65.8 %
     - -141.5
     - 15,659 tracks
     - 25 passed, 0 failed
     - ``top_first_real.rst``
   * - T5b
     - ``fvs_top``, newer RTL
     - 589.68 x 190.89
     - 54.00 um, 65.8 %
     - +16.0
     - 13,468 tracks
     - 25 passed, 0 failed
     - ``top_first_real.rst``
   * - T6
     - ``fvs_top``, tile outline of R2
     - 733.97 x 238.95
     - 43.20 um, 65.7 %
     - -141.1
     - 18,114 tracks
     - 25 passed, 0 failed
     - ``top_first_real.rst``
   * - T7
     - T6 with tiles moved and turned, a pin moved
     - 733.97 x 238.95
     -
     -
     -
     - 21 passed, 4 failed
     - ``top_checks.rst``

From T8 on the tiles are the tile's own abstract and timing views (the routed run R4), and the top RTL merges the wave speeds in the stations. WNS, TNS and hold are the worst at any corner of the stage reached, at the slow and fast corners from the clock tree on, with ideal clocks before it. Overflow counts routes over the real tracks, and the DRC count is the router's. Area is that of the standard cells, taps and fill aside, with the six tiles (152,849 um² up to T9c, 142,075 um² in T10, 142,781 um² in T11 and T12, 112,118 um² in T13c) left out. Pictures of T12 were ``fvs_top_placed.png`` and ``fvs_top_routed.png``, which now show the top of release 1.3 (E10).

T13a to T13c are at one lane. T13a and T13b ran on earlier routes of the one-lane tile, whose centre pins stood on neighbouring tracks, and T13c on R8. Where global routing left gcells over the router's margin, the overflow column gives their count and the worst excess. The builds of T13a and T13b were replaced by T13c's, so their figures are those noted when they ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um²)
     - Record
   * - T8a
     - placement, synthesis without the layout figures
     - -444.7
     - -8,847
     - +5.3
     - not run
     - not run
     - 7,462
     - ``top_real_tile.rst``
   * - T8b
     - placement, with the layout figures
     - -103.7
     - -523
     - +5.2
     - not run
     - not run
     - 7,480
     - ``top_real_tile.rst``
   * - T8c
     - global route, reset bounds fixed, repair at placement
     - +45.1
     - 0
     - +5.2
     - 0
     - not run
     - 7,485
     - ``top_real_tile.rst``
   * - T9a
     - detailed route, pins on M4 and M6; extraction stopped at its shorts
     - +6.1 (global route)
     - 0
     - +13.8
     - 0
     - 72
     - 8,917
     - ``top_real_tile.rst``
   * - T9b
     - detailed route, pins on M4, rows inside the die's edges
     - -55.5
     - -538
     - +3.4
     - 0
     - 0
     - 8,627
     - ``top_real_tile.rst``
   * - T9c
     - GDS, with repair on extracted routes
     - +5.9
     - 0
     - +9.9
     - 0
     - 0
     - 8,627
     - ``top_real_tile.rst``
   * - T10a
     - clock tree, tile R5, scan chains, bump array centred
     - -74.2
     - -935
     - +4.6
     - not run
     - not run
     - 9,706
     - ``final_rtl.rst``
   * - T10b
     - GDS, synthesis charged for spine skew
     - +48.1
     - 0
     - +8.3
     - 0
     - 0
     - 10,699
     - ``final_rtl.rst``
   * - T11
     - GDS, tile R6, dense mesh, scan_en and test_mode free in layout
     - +8.6
     - 0
     - +8.9
     - 0
     - 0
     - 10,866
     - ``signoff_second.rst``
   * - T12
     - GDS, tile R7
     - +23.5
     - 0
     - +8.4
     - 0
     - 0
     - 10,815
     - ``signoff_third.rst``, ``signoff_release.rst``
   * - T13a
     - detailed route, one lane (flow c12b942, RTL 4a17ca2); stopped unconverged after 16 minutes
     - not recorded
     - not recorded
     - not recorded
     - 232 gcells over the margin at the spine's mouth, worst 9 tracks (capacity 24, usage 33)
     - 1 to 10 a pass
     - not recorded
     - ``one_lane.rst``
   * - T13b
     - detailed route, spine-mouth blockage, RTL 8d31c87; one marker left
     - +7.4
     - 0
     - +9.6
     - 344 gcells over the margin, worst 5 tracks
     - 1
     - not recorded
     - ``one_lane.rst``
   * - T13c
     - GDS, tile R8 with its centre pins a track apart
     - +5.8 (sign-off slack alone +23.3)
     - 0
     - +8.6 (sign-off slack alone +7.4)
     - 0 (268 gcells over the margin, worst 4 tracks)
     - 0
     - 11,638
     - ``one_lane.rst``

ECO runs
--------

Runs of the ECOs of releases 1.1 to 1.3 on the routed 1.0 databases (tile R8, top T13c), newest last. WNS, TNS and hold are the worst at any corner of the final stage's report, with extracted parasitics, unless the stage reached says otherwise. The DRC count is the router's. Area is the sign-off's standard-cell area where a sign-off run read the layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and method
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - DRC count
     - Area (um²)
     - Record
   * - E1
     - tile, cones of 74 register bits copied, 157 gates swept
     - routed, fill, views, GDS
     - +28.7
     - 0
     - +6.4
     - 0
     - 7,739.6
     - ``eco_tile.rst``
   * - E2
     - top, cones of the changed registers copied, first variant
     - routed
     - -93.4
     - -1,352.0
     - +8.6
     - 0
     - 
     - ``eco_top.rst``
   * - E3
     - top, every cone of the ghost exchange copied
     - global route, stopped
     - -943.8
     - -74,039.9
     - +6.3
     - about 2,100
     - 
     - ``eco_top.rst``
   * - E4
     - top, cones of 173 register inputs copied, index clamps
     - routed
     - -138.8
     - -5,613.8
     - +8.6
     - 0
     - 
     - ``eco_top.rst``
   * - E5
     - top laid out again, the flow's own pin stage (trial)
     - routed
     - +9.3
     - 0
     - +8.3
     - 0
     - 
     - ``eco_top.rst`` (271 pins moved)
   * - E6
     - top laid out again, the released pins
     - routed, fill, GDS
     - +7.4
     - 0
     - +8.9
     - 0
     - 11,526.1
     - ``eco_top.rst``
   * - E7
     - top with patch 25 laid out again, the released pins
     - routed, fill, GDS
     - +49.8
     - 0
     - +8.1
     - 0
     - 
     - ``eco_top.rst`` (die 0.432 um narrower than released)
   * - E8
     - top with patch 25 laid out again, the released pins and west column
     - routed, fill, GDS
     - +77.4
     - 0
     - +9.9
     - 0
     - 11,217.6
     - ``eco_top.rst``
   * - E1a
     - tile, release 1.2: cones of 122 register pins and one added register copied (patches 20 to 38)
     - routed, fill, GDS
     - +28.7
     - 0
     - +6.4
     - 0
     - 
     - ``fixes_1_2.rst``
   * - E9
     - top of release 1.2 laid out again, the released pins and west column
     - routed, fill, GDS
     - +36.2
     - 0
     - +9.1
     - 0
     - 
     - ``fixes_1_2.rst``
   * - E10
     - top of release 1.3 laid out again, the released pins and west column
     - routed, fill, GDS
     - +6.1
     - 0
     - +8.8
     - 0
     - 11,594
     - ``fixes_1_3.rst``

Sign-off runs
-------------

Whole runs of the sign-off on either level, newest last. Setup and hold are the worst over both modes and every corner. IR is the worst static drop at the virus power, against 0.8% for the tile and 1.6% for the top, and power is that under the virus, the top's with its six tiles. Where a record gives no commit for the run, the commit of its RTL is given. The records are First whole sign-off runs, Second whole sign-off runs, Third whole sign-off runs and Release sign-off runs, in this folder. Partial runs (``--only``) are left out, among them the DRC at other seeds and the slack of the one-lane layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Layout
     - Verdict
     - Setup / hold (ps)
     - IR drop
     - Power (mW)
   * - S-tile-1
     - tile
     - not recorded
     - R5
     - FAIL: gatesim, mutants, record
     - +30.4 / +7.2
     - 0.76 %
     - 55.7
   * - S-top-1
     - top
     - not recorded
     - T10b
     - FAIL: electrical, crossings, sdc, ir, gatesim, mutants
     - passed, figures not recorded
     - 3.53 % VDD, 3.63 % VSS
     - about 340
   * - S-tile-2
     - tile
     - RTL 11cf979
     - R6
     - PASS
     - +43.7 / +8.4
     - 0.78 %, fed at every M7 pin
     - 56.9
   * - S-top-2
     - top
     - RTL 11cf979
     - T11
     - PASS
     - +20.8 / +8.4
     - 0.60 %
     - 348.5
   * - S-tile-3
     - tile
     - RTL 11cf979
     - R7a
     - FAIL: drc (M7.W.2)
     - passed, figures not recorded
     - passed, figure not recorded
     - passed, figure not recorded
   * - S-tile-4
     - tile
     - RTL 11cf979
     - R7
     - PASS
     - +33.4 / +7.9
     - 0.36 % (2.54 mV), fed at the worst placement
     - 57.1
   * - S-top-3
     - top
     - RTL 11cf979
     - T12
     - PASS
     - +39.6 / +8.3
     - 0.54 % (3.77 mV)
     - 349.1
   * - S-tile-5
     - tile
     - 8f08b93
     - R7, rebuilt
     - PASS under ``--release``
     - +33.4 / +7.9
     - passed
     - 57.07
   * - S-top-4
     - top
     - b20e542
     - T12, rebuilt
     - PASS under ``--release``
     - +39.6 / +8.3
     - passed
     - 349.05
   * - S-tile-6
     - tile
     - 2fc9bc9
     - R7, rebuilt
     - PASS under ``--release``
     - +33.4 / +7.9
     - passed
     - 57.07
   * - S-top-5
     - top
     - 037240f
     - T12, rebuilt
     - PASS under ``--release``
     - +39.6 / +8.3
     - passed
     - 349.05
   * - S-tile-7
     - tile, one lane
     - 28e167e
     - R8
     - PASS, ``--record``
     - +35.4 / +6.3
     - 0.36 %
     - 45.89
   * - S-top-6
     - top, one lane
     - 28e167e
     - T13c
     - PASS, ``--record``
     - +23.3 / +7.4
     - 0.76 %
     - 282.20
   * - S-tile-8
     - tile, one lane
     - 5932816 (Release 1.0)
     - R8, rebuilt
     - PASS under ``--release``
     - +35.4 / +6.3
     - 0.36 %
     - 45.89
   * - S-top-7
     - top, one lane
     - 5932816 (Release 1.0)
     - T13c, rebuilt
     - PASS under ``--release``
     - +23.3 / +7.4
     - 0.76 %
     - 282.20
   * - S-tile-9
     - tile, release 1.1 (ECO)
     - c85d038, working tree
     - E1
     - FAIL, only ``record`` (no row yet)
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-tile-10
     - tile, release 1.1 (ECO)
     - 57e892c (Release 1.1)
     - E1, rebuilt
     - PASS under ``--release``
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-8
     - top, release 1.1 (laid out again)
     - 57e892c (Release 1.1)
     - E6, rebuilt
     - PASS under ``--release``
     - +25.6 / +9.5
     - 0.79 %
     - 282.27
   * - S-tile-11
     - tile, release 1.1 (ECO)
     - 5d3ecd7 (Release 1.1, second release run)
     - E1, rebuilt
     - PASS under ``--release``
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-9
     - top, release 1.1 (laid out again)
     - 5d3ecd7 (Release 1.1, second release run)
     - E6, rebuilt
     - PASS under ``--release``
     - +25.6 / +9.5
     - 0.79 %
     - 282.27
   * - S-tile-12
     - tile, release 1.1 (ECO)
     - 3b736d8, working build
     - E1
     - PASS, with ``--record``
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-10
     - top, release 1.1 (laid out again)
     - 3b736d8, working build
     - E6
     - PASS, with ``--record``
     - +25.6 / +9.5
     - 0.79 %
     - 282.27
   * - S-tile-13
     - tile, release 1.1 (ECO)
     - 0fd7a6f, working build
     - E1
     - PASS, with ``--record``
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-11
     - top, release 1.1 (laid out again)
     - 0fd7a6f, working build
     - E6
     - PASS, with ``--record``
     - +25.6 / +9.5
     - 0.79 %
     - 282.27
   * - S-tile-14
     - tile, release 1.1 (ECO)
     - 2e54b71 with patch 25, working build
     - E1
     - PASS
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-12
     - top, release 1.1 with patch 25 (laid out again)
     - 2e54b71 with patch 25, working build
     - E7
     - stopped after 60 min, with ``frozen`` failed (outline) and every other finished check passed; ``drc`` did not finish
     - 
     - passed
     - 
   * - S-tile-15
     - tile, release 1.1 (ECO), rebuilt on a new machine
     - f1239a3, working build
     - E1
     - PASS, 30 checks (75 min beside a CI run)
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-tile-16
     - tile, release 1.1 with patch 25, release run
     - 8c0c9b9, clean checkout
     - E1
     - PASS, 30 checks
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-13
     - top, release 1.1 with patch 25, release run
     - 8c0c9b9, clean checkout
     - E8
     - PASS, 31 checks
     - +82.9 / +9.6
     - 0.78 %
     - 282.18
   * - S-tile-17
     - tile, release 1.2, release run
     - b74266e, clean checkout
     - E1a
     - PASS, 30 checks
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-14
     - top, release 1.2, release run (same build folder, checkout moved)
     - eb3508c
     - E9
     - PASS, 31 checks
     - +52.2 / +9.1
     - 0.79 %
     - 282.14
   * - S-tile-18
     - tile, release 1.3, release run
     - 13a12d7, clean checkout
     - E1a
     - PASS, 30 checks
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-15
     - top, release 1.3, release run
     - 13a12d7, clean checkout
     - E10
     - PASS, 31 checks
     - +46.2 / +8.8
     - 0.77 %
     - 282.2
   * - S-tile-19
     - tile, release 1.4, release run
     - 8c204f1, clean checkout
     - E1a
     - PASS, 30 checks
     - +35.4 / +6.3
     - 0.36 %
     - 45.90
   * - S-top-16
     - top, release 1.4, release run
     - 8c204f1, clean checkout
     - E10
     - PASS, 31 checks
     - +46.2 / +8.8
     - 0.77 %
     - 282.2

The reports of the record runs at one lane are ``signoff/fvs_tile.txt`` and ``signoff/fvs_top.txt``, those of the release runs ``signoff/fvs_tile_release.txt`` and ``signoff/fvs_top_release.txt``, those of release 1.4 ``signoff/fvs_tile_eco_release.txt`` and ``signoff/fvs_top_eco_release.txt`` (runs S-tile-19 and S-top-16, which replace release 1.3's S-tile-18 and S-top-15, in the history at 85c6d2f, and release 1.2's, at 4278bc2). Release 1.4's figures are release 1.3's, and no record run was made for it, and the recorded figures are in ``signoff.csv``. Release 1.3's top figures were recorded by a partial run with ``--record`` on the release build after S-top-15 (``runs/release_1_3.rst``), and the tile's record was left as it stood, since S-tile-18 gave the same figures. Release 1.2's figures were recorded by partial runs with ``--record`` (``runs/release_1_2.rst``): the top's on the release build, with the tile's release report, and the tile's on the working build, whose tile DEF is the same. The figures of the ECO configurations were first recorded by partial runs (``--only`` with the figure checks and ``--record``), which the table leaves out, and then by the whole runs S-tile-12 and S-top-10 (``make signoff-tile-eco signoff-top-eco SIGNOFF_ARGS=--record``, 102 min), which wrote the same values. The release runs matched them. S-tile-13 and S-top-11 repeated those runs with the bench that catches top 94 (case ``partner_late``, ``runs/mutants_1_1.rst``), after the ECO was rebuilt from the new patched copy, in 80 min; they wrote the same values again, and their reports are ``signoff/fvs_tile_eco.txt`` and ``signoff/fvs_top_eco.txt``. With patch 25 the top's figures moved, and were recorded on E8 by partial runs with ``--record`` (``--only`` with the checks that give the recorded figures). The first of them left out ``macros`` and ``levels``, so the tiles' power was missing and it wrote 6.77 mW, and its figures were not kept. The second, on f1239a3's working build with the report of S-tile-15, ran ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained``, ``exceptions``, ``macros`` and ``levels`` (all passed, 24 min) and wrote the figures now in ``signoff.csv``: setup +82.9 ps, hold +9.6 ps, power 282.18 mW, 36,120 synthesized cells, 525,636 um of wire. The bench figures were not rerun at the top. S-tile-15, whose bench is the same top-level testbench on the same patched copy, gave the recorded values again (16,512 cycles a step, the virus from 1,121.4 to 18,257 ns).

IR maps
-------

``runs/ir/`` holds the per-rail maps of ``make check-ir-placements`` on tile run R8 and top run T13c, at 1.25 times the virus power: the top's grid on each rail (``top_VDD.png``, 0 to 5.31 mV, and ``top_VSS.png``, 0 to 5.36 mV) and the tile's own drop at its worst placement, tile 1 on both rails (``tile_g_tile_1_u_tile_VDD.png``, 0 to 3.30 mV, and ``tile_g_tile_1_u_tile_VSS.png``, 0 to 3.36 mV). The maps are generated by that check and copied here. The IR maps notes in that folder give the drop at all six placements, both rails, at the virus power and at 1.25 times it.
