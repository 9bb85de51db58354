Third whole sign-off runs (S-tile-3, S-tile-4, S-top-3)
=======================================================

The RTL is that of the freeze (commit 11cf979). What changed is the tile's power grid, which ``power_grid.rst`` derives, and the tile's sign-off feed points. Before, sign-off fed the tile over every M7 pin shape, while at the top it is fed only where the top's M8 lands on those pins. The tile's configuration now includes ``signoff/fvs_tile_feeds.toml``, the landing points of the placement where the tile's own grid drops most (tile 3, turned FS, on both rails), which ``make tile-feeds`` writes and ``make check-ir-placements`` compares with the layouts.

Tile on R7a (S-tile-3)
----------------------

R7a had M5 straps every 2.7 um a net and 1.6 um M7 straps every 5.4 um. Everything passed but the deck:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1410 s
           fail rule/M7.W.2: 57 of 'Max. horizontal width of M7 : 640nm' at (138.51, 54.54) in fvs_tile, (141.21, 54.54) in fvs_tile, (143.91, 54.54) in fvs_tile and 54 more; stock blocks have none
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1894 s
   SIGNOFF FAIL fvs_tile (not signed off): 26 passed; failed: drc

Cause: M7 wires may be at most 0.64 um across. The technology LEF gives no maximum width for M7, so the grid generator, the router's checker and the flow's DRC accepted the 1.6 um straps. Fix: the straps went back to 0.544 um, at the denser pitch (R7). The tile's own drop at its worst placement rose from 2.41 to 2.81 mV, which is 0.40% of the supply at the virus power against the tile's 0.8%.

Tile on R7 (S-tile-4)
---------------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2654 s
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
   PASS  power        3 of 3 items passed, 3135 s
   PASS  mutants      2 of 2 items passed, 3136 s
   PASS  ir           2 of 2 items passed, 3347 s
           note: static, with ideal supplies: VDD at the 702 points of power.sources; VSS at the 720 points of power.sources
   SIGNOFF PASS fvs_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tile is signed off on R7, with its rails fed at the worst placement's landing points. Its figures are in ``runs/signoff.csv`` (recorded) and the whole report in ``runs/signoff/fvs_tile.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S-tile-2 (R6)
     - S-tile-4 (R7)
   * - setup, hold (ps)
     - +43.7, +8.4
     - +33.4, +7.9
   * - power under the virus (mW)
     - 56.9
     - 57.1
   * - IR drop (limit 0.8 %)
     - 0.78 %, fed at every M7 pin
     - 0.36 % (2.54 mV), fed at the worst placement
   * - DRC, windows of the deck
     - 49 of 242
     - 49 of 242

The deck runs on a sample of windows, and both passing runs drew the same 49. The M7.W.2 markers of R7a lay on every strap, so any sample found them, but a fault confined to a few windows could still hide in the others.
