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
     - 5.4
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
     - 10.0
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

M7 pitch. The top's M8 crosses every M7 strap, wherever a tile stands. Each net repeats every 10 um, which divides the 50 um bump pitch, and no point of the tile is more than 5 um along M8 from a strap of either net. So the drop from a bump column into a tile is the same at every offset of the six tiles, and one grid serves all six.

Between M6 and M7 the via arrays use a cut pitch of 0.34 by 0.08 um, since the default arrays break the V6 spacing rule. The grid generator found every shape of both nets connected on S2 and S3c. Not done yet: the drop analysis itself, and the current density of the vias under the virus load.
