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

The deck runs on a fifth of the die's 10 um windows, drawn with the default seed, in each run. The M7.W.2 markers of R7a lay on every strap, so any sample found them, but a fault confined to a few windows could still hide in the others.

Tile DRC at other draws
-----------------------

The deck was run again on R7 alone (``signoff run signoff/fvs_tile.toml --only drc --seed N``) with seeds 2, 3, 4 and 5, each on another draw of 49 of the 242 windows. All four passed.

Top on T12 (S-top-3)
--------------------

The top was rebuilt on R7's abstract and views (run T12) and signed off after the tile, whose run gives the tiles' power.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 744 s
   PASS  ir           2 of 2 items passed, 1455 s
           note: static, with ideal supplies: VDD at the 380 points of power.sources; VSS at the 370 points of power.sources
   PASS  mutants      2 of 2 items passed, 3227 s
   PASS  drc          3 of 3 items passed, 4137 s
           note: the deck ran on 351 of the die's 1752 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fvs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S-top-2 (T11)
     - S-top-3 (T12)
   * - setup, hold (ps)
     - +20.8, +8.4
     - +39.6, +8.3
   * - power under the virus (mW)
     - 348.5
     - 349.1
   * - IR drop at the bumps (limit 1.6 %)
     - 0.60 %
     - 0.54 % (3.77 mV)

The deck passed again on T12 at a second draw (``--only drc --seed 2``, another 351 of the 1,752 windows).

The project's own checks all passed on R7 and T12: ``make check-ir-placements`` (tile and top together at most 1.04 % at 1.25 times the virus power, VDD at tiles 3 to 5), ``make check-virus-ratio`` (1.213), ``make check-slvt`` (tile 4.2 %, top 4.0 %), ``make check-flat-timing`` (func slow setup +21.3 ps, fast hold +7.9 ps; shift slow setup +123.8 ps), scan shift, reset, MBIST and both equivalence checks. On R7a's top the flat shift setup had been +4.0 ps, on the path from ``core_rst_n`` through a station's test-mode select into tile 2's reset register, against the 4,000 ps bound of that path. That path depends on where repair buffers the 700 um wire, and it is timed only in shift.

