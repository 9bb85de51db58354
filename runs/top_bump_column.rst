Die width from the bump column (T4)
===================================

On the stand-in top the die came to 573.3 um, and the last bump column whose 16 um pad fits on it is at x = 525 um. The east ends of tiles 2 and 5 (up to 569.8 um) were then 45 um from the nearest bump column, against 25 um everywhere else.

We estimated the drop of one net of the M8/M9 mesh with a resistive model: 1.6 um straps at 0.4 ohm a square, each net every 25 um, loads where M8 lands on M7 (every 10 um over the tiles), and the strap points under each pad as sources, at 1 W/mm² over the tiles and the top's rows. The model is a script outside the repository, and its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Die width
     - Last bump column
     - VDD, worst
     - VDD, x from 450 to 500 um
     - VSS, worst
   * - 573.264 um
     - 525 um
     - 4.54% (east edge)
     - 2.33%
     - 3.70% (east edge)
   * - 583.632 um
     - 575 um
     - 2.33% (south-east corner)
     - 1.99%
     - 2.47% (west edge)

The floorplan now makes the die reach the bump column that lies within half a pitch of the tiles' east end, and widens the gaps between tiles and to the east edge for it (to 7.78 um here, within the 10 um limit). The real top RTL against the same stand-in tile needs no widening, since its wider column already brings the die to 589.7 um.

The same model gives the limits quoted in the floorplan notes. It leaves out the tiles' own drop, the lower metals and the vias, and sign-off's ``ir`` check on the routed top replaces it.

Earlier, OpenROAD's ``analyze_power_grid`` with the bumps as sources read 5.5% on the stand-in at 1.6 W/mm². It puts each tile's whole power on one node near the tile's centre, so its figure includes a drop through the tile's own M7 straps that the top does not own, and we did not use it.
