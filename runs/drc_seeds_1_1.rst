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

The report does not list which windows a draw took, but the counts of unjudged markers differ from draw to draw (29,493 in the tile's release run and 28,121 to 30,359 here; 366,126 to 376,591 in the top's four seeds), so the draws cover different windows. Five draws of a level cover at most all of its windows, fewer where draws overlap.

The top's seeds 2 to 4 ran one after another on six threads, seeds 3 and 4 at the lowest priority beside the release run of commit 5d3ecd7 (50 to 55 minutes each). The layouts they read are those of the working build, whose DEF files are the same, byte for byte, as those of the release run of commit 5d3ecd7.
