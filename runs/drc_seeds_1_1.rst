Deck windows at further seeds, release 1.1
==========================================

Sign-off's DRC runs the kit's deck on a fifth of a die's windows, drawn by the run's seed: 40 of the tile's 200 and 295 of the top's 1,474. On the ECO'd layouts of release 1.1 we ran the ``drc`` check alone at four further seeds of each level, each in a folder of its own:

.. code-block:: text

   signoff run signoff/fvs_tile_eco.toml --only drc --seed N -j 4 --out build/drc/tile_seedN
   signoff run signoff/fvs_top_eco.toml --only drc --seed N -j 3 --out build/drc/top_seedN   (seed 1; -j 6 for seeds 2 to 4)

The layouts are those of ``make eco-tile eco-top`` in the working build. Their DEF files and netlists are the same, byte for byte, as those of the release run (``runs/release_1_1.rst``), and so are their GDS files but for the date in the header (KLayout's layout compare found no difference in either level).

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Verdict
     - Violations judged
     - Markers in stock-block rules (not judged)
     - Time
   * - tile
     - 1
     - PASS, 3 of 3 items
     - 0
     - 30,085 in 12 rules
     - 489 s
   * - tile
     - 2
     - PASS, 3 of 3 items
     - 0
     - 30,359 in 13 rules
     - 496 s
   * - tile
     - 3
     - PASS, 3 of 3 items
     - 0
     - 28,121 in 12 rules
     - 554 s
   * - tile
     - 4
     - PASS, 3 of 3 items
     - 0
     - 30,077 in 12 rules
     - 655 s
   * - top
     - 1
     - PASS, 3 of 3 items
     - 0
     - 373,876 in 14 rules
     - 5,481 s
   * - top
     - 2
     - PASS, 3 of 3 items
     - 0
     - 366,126 in 14 rules
     - 3,131 s
   * - top
     - 3
     - PASS, 3 of 3 items
     - 0
     - 376,591 in 14 rules
     - 3,026 s
   * - top
     - 4
     - PASS, 3 of 3 items
     - 0
     - 370,677 in 14 rules
     - 3,304 s

Each run also checks that every wire, via and pin of the database is in the GDS and that no cell differs between the two (items ``gds/wires`` and ``gds/cells``), and both passed in every run. No marker fell in a rule that the deck judges, so nothing needed a fix. The markers that the deck does not judge are in rules that a stock block of the kit breaks too (sign-off's own list), and their count moves with the windows drawn.

The report does not list which windows a draw took. Each run keeps one GDS file a window, though, holding the die clipped to that window and a halo of about 0.6 um, and ``scripts/drc_windows.py`` reads the window's place in the die's grid from the extent of its clipped routing layers (section Windows covered).

The top's seeds 2 to 4 ran one after another on six threads, seeds 3 and 4 at the lowest priority beside the release run of commit 5d3ecd7 (50 to 55 minutes each). The layouts they read are those of the working build, whose DEF files are the same, byte for byte, as those of the release run of commit 5d3ecd7.

Windows covered
---------------

The windows tile the die in a grid: 20 x 10 windows of 9.666 um on the tile, and 67 x 22 windows of 9.955 x 9.610 um on the top. ``scripts/drc_windows.py`` placed every window of every draw on a place of its own in that grid, with window edges within 0.6 um of a grid line on the tile and within 2.0 um on the top (half a window is 4.8 um). With a wrong grid (10 x 5) it finds windows on places already taken and exits 1, as it does for a folder without window files.

.. code-block:: text

   python3 scripts/drc_windows.py --die 193.32 96.66 --grid 20 10 build/signoff/fvs_tile_eco build/drc/tile_seed1 ... build/drc/tile_seed12
   python3 scripts/drc_windows.py --die 667.008 211.41 --grid 67 22 build/signoff/fvs_top_eco build/drc/top_seed1 ... build/drc/top_seed8

The first folder of each level is the working build's whole record run (S-tile-13, S-top-11), which draws the same windows as the release run, since neither gives a seed (both find 29,493 unjudged markers on the tile and 382,370 on the top). The draws do not take windows evenly, so they overlap more than even draws would (five even draws of 40 in 200 would cover 134 windows on average):

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows read at least once
   * - tile
     - record run and seeds 1 to 4
     - 113 of 200
   * - tile
     - record run and seeds 1 to 12
     - 138 of 200
   * - top
     - record run and seeds 1 to 4
     - 683 of 1,474
   * - top
     - record run and seeds 1 to 8
     - 928 of 1,474

We also ran seeds 5 to 12 of the tile, two at a time (and seeds 5 to 8 of the top, below). Each passed (PASS, 3 of 3 items, no violation judged, 29,018 to 30,594 unjudged markers in 12 or 13 rules, 431 to 509 s at ``-j 4``). The tile's count grows slowly after the eighth draw. How often each tile window was read over the 13 draws, north at the top (``--map``):

.. code-block:: text

     .  .  .  1  1  3  3  2  5  1  2  1  6  3  1  2  1  .  1  .
     .  .  .  .  3  4  2  3  3  9  5  3  2  5  6  2  4  2  1  1
     .  .  1  .  5  6  5  3  5  2  7  2  4  4  1  .  2  5  .  .
     .  .  .  .  6  3  4  .  3  6  5  8  1  2  5  4  2  1  .  .
     .  .  1  .  4  8  3  7  3  4  6  4  5  8  2  3  4  6  .  .
     .  .  1  .  2  5  8  3  7  5  5  6  7  2  7  5  6  3  .  .
     .  .  .  .  3  3  4  8  3  7  3  4  4  6  5  6  6  4  .  .
     .  .  .  .  5  4  2  4  1  3  6  4  5  5  6  2  2  1  1  .
     .  .  1  .  3  3  6  2  5  3  6  3  5  1  4  3  .  .  .  .
     .  .  .  .  .  .  .  .  4  3  3  6  2  4  4  2  .  .  .  .

Of the 62 tile windows that no draw read, 51 lie half or more over one of the three SRAMs (columns 0 to 3 and 18 to 19), which the deck takes as their LEF pins only. The other 11 lie in logic: columns 4 to 7 and 16 to 17 of the bottom row, column 16 and 17 of the second row, and the windows at column 7 row 6, column 15 row 7 and column 17 row 9 (counted from 0 at the south-west corner).

Seeds 5 to 8 of the top ran two at a time on six threads each (each PASS, 3 of 3 items, no violation judged, 367,548 to 376,848 unjudged markers in 14 rules, 2,918 to 3,015 s). The top's draws favour its own logic: each of the first five read every window of the west column, and most read the rows of the spine. After the first five draws, 364 of the 990 windows that lie wholly inside a tile had been read, and 319 of the other 484, which hold some of the top's own layout (``--blocks build/eco/fvs_top/final.def fvs_tile 193.32 96.66``). After nine draws the counts are 559 of 990 and 369 of 484, so 546 windows of 1,474 are still unread. The 115 unread windows of the second kind lie along the die's edges and over the channels between the tiles. So neither level has been checked by the deck over the whole die. The tile's 11 unread logic windows, and the top's unread windows beside the tiles, are where a marker could still stand.

The top with patch 25
---------------------

Patch 25 laid the top out again (ECO run E8), so the top's draws above read the top of the first release (E6) and say nothing of E8. The tile is unchanged: E1 gives the same DEF and the same sign-off figures. On E8 the release run of 8c0c9b9 drew its own 295 windows (PASS, no violation judged, 386,622 unjudged markers in 14 rules), and seed 1 was run in the working build, whose DEF is the same, byte for byte, as the release run's:

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Verdict
     - Violations judged
     - Markers in stock-block rules (not judged)
     - Time
   * - top, E8
     - 1
     - PASS, 3 of 3 items
     - 0
     - 378,646 in 14 rules
     - 10,240 s (``-j 4``, beside the release run)

Seeds 2 and 3 were started beside the release run and stopped unfinished (seed 3 after 91 of its 295 windows, seed 2 after 12), to give the release run the cores, and seed 4 was not started. So seeds 2 to 4 have not been run on E8. The release run's draw and seed 1 together read 421 of the top's 1,474 windows (``scripts/drc_windows.py`` on both folders), against 928 for the nine draws of E6.
