IR maps of release 1.1
======================

The maps are those of ``make check-ir-placements`` in the release run of release 1.1 (commit 8c0c9b9), on the ECO's tile (run E1) and the top laid out again with patch 25 (run E8), under the power virus of the gate-level simulation of the tile and of the top, at 1.25 times that power. Each SRAM counts at the specification's 3.5 mW. The drop is static, from the supply bumps of the top (VDD and VSS in a checkerboard at 50 um) to every cell's supply pin.

.. list-table::
   :header-rows: 1

   * - Map
     - Shows
     - Range at 1.25 times the virus power
   * - ``top_VDD.png``, ``top_VSS.png``
     - the top's grid, from the bumps to its own cells and to the tiles' M7 straps
     - 0 to 6.75 mV (VDD), 0 to 5.54 mV (VSS)
   * - ``tile_g_tile_1_u_tile_VDD.png``, ``tile_g_tile_1_u_tile_VSS.png``
     - the tile's own drop at its worst placement (tile 1 on both rails), its grid fed where the top's mesh lands on it
     - 0 to 3.30 mV (VDD), 0 to 3.36 mV (VSS)

The check adds the tile's own drop to the top's drop at the tile's feed points, for every placement and rail. The grid is linear in its load currents, so the sum at the virus power is the sum at 1.25 times it divided by 1.25.

.. code-block:: text

   placement              rail  tile (mV)   top (mV)    sum x1.00    share    sum x1.25  of 3.0%
   g_tile[0].u_tile   N   VDD        2.64       3.37    6.01 mV    0.86%    7.51 mV    1.07% PASS
   g_tile[0].u_tile   N   VSS        2.69       3.47    6.16 mV    0.88%    7.70 mV    1.10% PASS
   g_tile[1].u_tile   N   VDD        2.64       3.39    6.04 mV    0.86%    7.54 mV    1.08% PASS
   g_tile[1].u_tile   N   VSS        2.69       3.49    6.18 mV    0.88%    7.72 mV    1.10% PASS
   g_tile[2].u_tile   N   VDD        2.64       3.38    6.02 mV    0.86%    7.52 mV    1.07% PASS
   g_tile[2].u_tile   N   VSS        2.69       3.46    6.15 mV    0.88%    7.69 mV    1.10% PASS
   g_tile[3].u_tile   FS  VDD        2.54       3.46    6.01 mV    0.86%    7.51 mV    1.07% PASS
   g_tile[3].u_tile   FS  VSS        2.61       3.33    5.94 mV    0.85%    7.43 mV    1.06% PASS
   g_tile[4].u_tile   FS  VDD        2.54       3.49    6.03 mV    0.86%    7.54 mV    1.08% PASS
   g_tile[4].u_tile   FS  VSS        2.61       3.35    5.96 mV    0.85%    7.45 mV    1.06% PASS
   g_tile[5].u_tile   FS  VDD        2.54       3.46    6.00 mV    0.86%    7.50 mV    1.07% PASS
   g_tile[5].u_tile   FS  VSS        2.61       3.34    5.95 mV    0.85%    7.44 mV    1.06% PASS

The worst is 0.88% of the 0.7 V supply at the virus power and 1.10% at 1.25 times it (VSS, tiles 0 to 2), against the specification's 3%. The virus power of the tile in this check is 45.69 mW (cells, the three SRAMs at 3.5 mW each, and the clock tree); sign-off's own drop analyses, one level at a time, give the tile 0.36% fed at its worst placement (S-tile-16, limit 0.8%) and the top 0.78% (S-top-13, limit 1.6%). The maps do not include glitch power, which the gate-level simulation leaves out.
