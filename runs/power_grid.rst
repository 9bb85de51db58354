Power grid of the tile (S2, S3c)
================================

The grid was sized by hand before any drop analysis, which comes with the routed tile. It has M1 and M2 rails on every row, VDD and VSS straps alternating at half the pitch on M5 to M7, and M5 straps over each SRAM that pick up its M4 supply bars:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one net (um)
     - Joined to
   * - M1, M2
     - 0.018
     - rows (0.54)
     - M5
   * - M5
     - 0.12
     - 5.4, from R7 on 2.7
     - M6
   * - M5 over an SRAM
     - 0.12
     - 2.16
     - SRAM M4, M6
   * - M6
     - 0.288
     - 5.4
     - M7
   * - M7, the tile's pins
     - 0.544
     - 10.0, from R7 on 5.4
     - the top's M8

Load. A power estimate of stand-in C at an activity of 0.5 on every net gave 35 mW, 10 mW of it in the SRAMs. We size for 60 mW, the real tile's larger lanes, its clock tree and 3.5 mW an SRAM, which is 95 mA at 0.63 V over about 15,700 um2, or 6 uA/um2.

Drop at that load, VDD, with the platform's wire values and each strap fed from both ends:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
     - Drop (mV)
   * - rails, 28 ohm/um, 1.6 uA/um, 5.4 um between straps
     - I R L^2 / 8
     - 0.16
   * - M5, 3.9 ohm/um, 32 uA/um, 5.4 um between M6 straps
     - I R L^2 / 8
     - 0.46
   * - M6, 1.3 ohm/um, 32 uA/um, 10 um between M7 straps
     - I R L^2 / 8
     - 0.53
   * - via stacks M2 to M5, 46 ohm, about 9 uA each
     - I R
     - 0.44
   * - total
     -
     - 1.6

That is 0.25% of the supply against the specification's 0.8%, which leaves room for the multiply-add arrays, where the density may be three times the mean.

M7 pitch. The top's M8 runs across the whole tile, so it crosses every M7 strap wherever a tile stands, and one grid serves all six placements. With R6's 10 um a net, no point of the tile was more than 5 um along M8 from a strap of either net.

Between M6 and M7 the via arrays use a cut pitch of 0.34 by 0.08 um, since the default arrays break the V6 spacing rule. The grid generator found every shape of both nets connected on S2 and S3c. The drop analysis follows below. The current density of the vias under the virus load is not checked, since the kit's LEF gives no current limits.

Drop analysis and the second grid (R7)
--------------------------------------

The first analysis, on run R6, fed the tile only where the top's M8 lands on its M7 pins (``make check-ir-placements``). The tile's own drop at the worst placement was 6.43 mV on VSS, 0.92% of the supply at the virus power, above the tile's 0.8%. Sign-off, which then fed every M7 pin shape, read 0.78%. The worst cells were hold buffers at the row ends beside the west SRAMs' pins (x = 41.7 um), where the rails ran 5 um from the row end to the first VSS strap on M5. Elsewhere the worst drop was about 4.1 mV.

We halved the M5 pitch, so that no row end is more than 2.7 um of rail from a strap of either net, and put the M7 straps of each net every 5.4 um in place of 10 um:

.. list-table::
   :header-rows: 1

   * - Run
     - M5 pitch (um)
     - M7 width / pitch (um)
     - Tile drop, worst placement
     - Tile and top at 1.25 x virus
     - Tile setup, routed (ps)
   * - R6
     - 5.4
     - 0.544 / 10.0
     - 6.43 mV (0.92%)
     - 1.71%
     - +37.2
   * - trial
     - 5.4
     - 1.6 / 5.4
     - 5.62 mV (0.80%)
     - 1.44%
     - +22.3
   * - R7a
     - 2.7
     - 1.6 / 5.4
     - 2.41 mV (0.34%)
     - 0.88%
     - +18.9
   * - R7
     - 2.7
     - 0.544 / 5.4
     - 2.81 mV (0.40%)
     - 1.04%
     - +21.3

R7a failed the sign-off's DRC on rule M7.W.2, which limits an M7 wire to 0.64 um across. The technology LEF has no such limit, so the router and the grid generator accepted the 1.6 um straps. R7 keeps the 0.544 um straps of R6 at the denser pitch. The M5 straps cost some M5 tracks, and global routing's overflow before repair rose from 119 to 157 gcell tracks, with none left after it.

From R7 on the tile's sign-off feeds its rails at the points where the top lands on them at the placement with the worst drop of the tile's own grid, which ``make tile-feeds`` writes to the sign-off configuration.
