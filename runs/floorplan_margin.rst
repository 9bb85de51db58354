Core margin and core height (S2)
================================

The first floorplans put the core on the die, with the SRAMs flush with the die's edges and the core exactly 84.000 um tall, the SRAM's height. Two stages failed on that.

Supply pins off M7. The SRAMs' own M5 straps ended on the die's south edge, so the grid generator made them pins of VDD and VSS beside the M7 straps:

.. code-block:: text

   - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
       + LAYER M5 ( -60 -12 ) ( 60 12 )
       + LAYER M5 ( -2220 -12 ) ( -2100 12 )

SRAM outside the core. The floorplan fits whole rows into the core, so an 84.000 um core became 311 rows, 83.970 um, and the macro stage refused the SRAM, whose box (2.16, 2.16) to (18.88, 86.16) ended 0.03 um above the core's top at 86.13.

Fix. The core now sits 2.16 um inside the die on every side, which is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so the SRAM's M4 pins stay on track. The die keeps the 2:1 outline, and the core's height solves (2 h + 2 m) h = area for margin m. The height is rounded up to whole rows, so a core held at the SRAM's height is 312 rows, 84.240 um, and an SRAM at the core's bottom edge leaves 0.24 um above it, less than a row. The floorplan check calls an SRAM flush when the gap to the core's edge is under one row.

A third point came from the grid: with a halo of 1 um on the SRAMs' grid, the grid generator warned that the first rail above each SRAM had no via up, since that halo kept the core's M5 straps away. The SRAM grid now has no halo of its own, and the rows keep their 1 um.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - die
     - 172.800 x 84.000 (planned)
     - 177.120 x 88.560
   * - core
     - 172.800 x 84.000, failed at the SRAMs
     - 172.800 x 84.240
   * - supply pin layers
     - M5, M7
     - M7
   * - floorplan check
     - not reached
     - 11 passed, 0 failed

The margin takes 7% of the die's area. Not checked here: whether the top wants the tile's width on a grid of its own, such as the 10 um pitch of the M7 straps.
