Second whole sign-off runs (S-tile-2, S-top-2)
==============================================

Both levels were signed off again on tile run R6 and top run T11, with the fixes of the first runs (``signoff_first.rst``) in: the bench's assertions wait for the first reset, a model of the AO22 kit cell for benches that run the top's RTL around the tile, the twelfth bench run ``+test=uneven``, the dense top mesh, ``scan_en`` and ``test_mode`` free in layout, and the RTL of commit 11cf979.

Tile (S-tile-2)
---------------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1421 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  power        3 of 3 items passed, 1793 s
   PASS  ir           2 of 2 items passed, 1884 s
   SIGNOFF PASS fvs_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tile is signed off. Its figures are in ``runs/signoff.csv`` (recorded) and the whole report in ``runs/signoff/fvs_tile.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S-tile-1 (R5)
     - S-tile-2 (R6)
   * - setup, hold (ps)
     - +30.4, +7.2
     - +43.7, +8.4
   * - power under the virus (mW)
     - 55.7
     - 56.9
   * - IR drop, fed at every M7 pin (limit 0.8 %)
     - 0.76 %
     - 0.78 %
   * - gatesim
     - 0 of 22
     - 24 of 24
   * - mutants, all modules (bar 26 of 30)
     - 23 of 30
     - passed

Sign-off feeds the tile over every one of its M7 pin shapes. At the top the tile is fed only where M8 crosses them, and there the project's check reads 6.43 mV (0.92 %) at the worst placement, above the tile's 0.8 % share, though tile and top together stay at 1.71 % of the 3 % at 1.25 times the virus power. That share is listed in ``signoff/pending``.

A trial of a denser tile grid, kept out of the signed-off layouts: M7 straps of 1.6 um every 5.4 um in place of 0.544 um every 10 um (M7 carries no tile signals). With the top rebuilt on it, the check read 5.62 mV (0.80 %) for the tile at the worst placement and 1.44 % for tile and top together at 1.25 times the virus power. The tile routed with setup +22.3 ps and the top with +6.1 ps at the slow corner. Adopting it means a new whole sign-off at both levels.

Top (S-top-2)
-------------

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 118 s
   PASS  electrical   13 of 13 items passed, 621 s
   PASS  sdc          21 of 21 items passed, 1058 s
   PASS  gatesim      24 of 24 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 2994 s
   PASS  drc          3 of 3 items passed, 3908 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fvs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off, with the tile's passing run behind its levels check. Each miss of the first run closed with its fix: the SE slew (scan_en free in layout), the crossing through the reset bypass (one AO22 cell), the scan ports' func budget (10 ps), IR (dense mesh) and gatesim (assertions after the first reset).

.. list-table::
   :header-rows: 1

   * - Figure
     - S-top-1 (T10b)
     - S-top-2 (T11)
   * - setup, hold (ps)
     - passed
     - +20.8, +8.4
   * - power under the virus, six tiles included (mW)
     - about 340
     - 348.5
   * - IR drop at the bumps (limit 1.6 %)
     - 3.53 % VDD, 3.63 % VSS
     - 0.60 %
   * - mutants, all modules (bar 26 of 30)
     - 22 of 30
     - 26 of 30
   * - step at two lanes (lane-cycles, goal at most 16,800)
     - 16,514
     - 16,514

The DRC ran on 351 of the die's 1,752 windows, as the sign-off draws them, and took 65 minutes of the 75.
