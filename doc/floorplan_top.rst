Top floorplan and power grid
============================

The top ``fvs_top`` places the six hardened tiles in two rows of three and its own logic in a column on the west edge. The lower row (tiles 0 to 2) stands upright (R0), and the upper row (tiles 3 to 5) is mirrored about the x axis (MX), so that every tile turns its pin edge to the spine between the rows. Column c holds tiles c and c + 3, and the spine station of that column sits in the spine between them. Every top-level pin is on the west edge.

.. list-table::
   :header-rows: 1

   * - Part
     - Planned tile
     - Tile of its first placed run
   * - tile (abstract)
     - 172.8 x 86.4 um
     - 220.86 x 110.43 um
   * - die
     - 589.680 x 190.890 um
     - 733.968 x 238.950 um
   * - west column
     - 54.000 um, full height
     - 43.200 um, full height
   * - tile columns (x)
     - 58.320, 235.440, 412.560 um
     - 47.520, 276.480, 505.440 um
   * - lower row, upper row (y)
     - 4.050 um (R0), 100.440 um (MX)
     - 4.050 um (R0), 124.470 um (MX)
   * - spine (y)
     - 90.450 to 100.440 um
     - 114.480 to 124.470 um

Both columns are placements of the real top RTL against stand-in tile abstracts, one of the planned size and one with the outline, pins and supply straps of the tile's first placed run. The scripts derive every number from the tile's LEF and the synthesized netlist, so they follow the tile when its own abstract arrives.

Sizes
-----

We build the die from the south and from the west.

- Height: an edge gap of 4.05 um, a tile, a spine of 37 rows (9.99 um), a tile and another edge gap. With the 86.4 um tile that gives 190.89 um, with the 110.43 um tile 238.95 um.
- West column: the cells of the netlist that are not stations, at 66% utilization over the full die height. The first synthesis of the top gave 37,106 cells (16,428 registers) and 6,784 um² outside the stations, so the column is 6,784 / (0.66 x 190.89) = 53.9 um, rounded up to 54.0 um. That is wider than the 40 um we planned for about 30,000 cells, mainly because the register count is higher. Beside the taller tile the same cells need 43.2 um.
- Width: the column, a gap of 4.32 um, three tiles with gaps of 4.32 um between them, and an east gap of at least 4.05 um. The die must also reach the bump column that lies within half a bump pitch of the tiles' east end (see the bump array below). Where it does not, the floorplan widens the gaps between tiles and the east gap together, in steps of 0.432 um, up to the channel limit. Beside the planned tile no widening is needed, since the tiles end at 585.36 um and the bump column at x = 575 um needs a die of 583 um. Beside the larger tile the gaps grow to 8.10 um between tiles and 7.67 um at the east edge, to reach the column at x = 725 um.

Horizontal positions are multiples of 0.432 um, a common multiple of the site width (0.054 um) and the M5 track pitch (0.048 um), so that the tiles' M5 pins fall on the top's tracks. Vertical positions are whole rows (0.27 um). The manufacturing grid is 0.001 um.

Channels
--------

The specification limits every channel to 10 um.

.. list-table::
   :header-rows: 1

   * - Channel
     - Planned tile (um)
     - Larger tile (um)
     - Carries
   * - spine
     - 9.99
     - 9.99
     - shared bus, stations, step and dt wires, wave-speed wires, clock trunk, M8 pair
   * - between tiles in a row
     - 4.32
     - 8.10
     - mesh only
   * - west column to the first tile column
     - 4.32
     - 4.32
     - mesh only
   * - south and north edges
     - 4.05
     - 4.05
     - mesh only
   * - east edge
     - 4.32
     - 7.67
     - mesh only

Rows exist only in the west column and in the spine. The rows beside the tiles are cut back to the column, so the narrow channels hold no cells and need no taps, and one row of the spine next to each tile row is kept free as a halo. ``scripts/check_top_floorplan.py`` measures every channel from the placed DEF (the west column's edge is where the rows beside the tiles end), checks the orientations, the column alignment, the pins and the layers, and prints ``N passed, N failed``.

Placement of the top's logic
----------------------------

The placer sees a fence for the west column and one for each station while it spreads the cells, and the fences are lifted before repair and legalization.

- West column: every cell of the netlist that no station takes. Host interface, decoder, boundary buffer, ghost exchange, ``cfl_reduce`` and ``step_seq`` are here.
- Station: the spine beside its tile column. Synthesis keeps ``spine_station`` as a module so that all its cells carry the station's name.
- A cell whose every load lies in one tile column (its two tiles or its station) joins that station's fence. This brings the tiles' reset registers next to their pins, which the tile's 380 ps budget on ``core_rst_n`` needs.

The fences are lifted because the placer and the repair steps take a fence as closed to every other cell. Kept, they left no room in the spine for the buffers of long nets (the record of that run is in the runs table).

Pins
----

All ports are on the west edge, on M4 and M6, in bands that follow the interfaces and are set from the spine:

.. list-table::
   :header-rows: 1

   * - Band
     - Ports
   * - from 12 um above the spine to 4 um below the die's top
     - ``host_in_*``
   * - 2 to 11 um above the spine
     - ``scan_*``, ``test_mode``
   * - the spine's mouth, from 2 um below it to 1 um above it
     - ``core_clk`` (on the spine's centre line), ``core_rst_n``, ``link_clk``, ``link_rst_n``
   * - 3 to 6 um below the spine
     - ``sched_start``, ``sched_done``
   * - from 4 um above the die's bottom to 12 um below the spine
     - ``host_out_*``

Clock
-----

``core_clk`` enters at the mouth of the spine. The tree is a later step, and the plan for it is this:

- a trunk of buffers along the spine on M6 and M7, one every 60 to 80 um, with a tap at the centre of each tile column;
- from each tap a short stub north and south to the clock pins of both tiles of the column, which sit at the same x because the upper row is mirrored about x only;
- a branch back into the west column from the mouth, and the stations fed from their column's tap.

A station exchanges data only with its own tiles and its neighbour stations, so for the shared bus the skew that matters is local to a tap. The step and dt broadcast and the wave speeds run straight between the west column and the tiles, and see the trunk's whole skew. The trunk will be built by hand and the leaves by ``clock_tree_synthesis -clk_nets`` on the tap nets.

Bump array
----------

The bumps sit on a 50 um grid whose first site is at (25, 25) um from the die's lower-left corner. VDD is on sites whose index sum is even and VSS on the others, so each net forms a checkerboard. A site is used where its 16 um pad lies wholly on the die. Beside the planned tile that gives 12 columns (x = 25 to 575 um) and 4 rows (y = 25 to 175 um), 24 bumps of each net, and beside the larger tile 15 columns and 5 rows, 75 bumps.

Each bump is modelled as the points of its net's M9 strap under its pad, every 4 um along the strap. ``flow/top/power_sources.tcl`` reads the built grid and writes them as ``power.sources`` for the sign-off configuration (``build/fvs_top/power_sources.toml``, five points a bump). It stops with an error if a pad covers no strap of its net.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - rows
     - rails of the cell rows
   * - M5
     - 0.12
     - 5.4
     - west column and spine
   * - M6
     - 0.288
     - 5.4
     - west column and spine
   * - M7
     - 0.544
     - 10.8 (a VDD and a VSS strap)
     - west column and spine
   * - M8
     - 1.6
     - 25 a net, the nets 12.5 apart
     - whole die, VDD at y = 18.75 + 25k
   * - M9
     - 1.6
     - 25 a net, the nets 12.5 apart
     - whole die, VDD at x = 18.75 + 25k

Notes on the grid:

- The offset of 18.75 um puts one M9 strap of each net under every 16 um pad, 6.25 um from its centre, since the straps alternate 12.5 um apart and the pad is wider than that.
- Where the mesh puts only one net's strap over the spine, the other net gets one 5 um from it, kept inside the spine, so the spine has its own M8 pair. In the planned floorplan that is VDD at y = 93.75 um from the mesh and VSS at 98.75 um.
- M8 lands on the tiles' M7 supply straps at every crossing through a macro grid that only connects M7 to M8. Nothing else of the top's grid enters a tile. M5 to M7 are held out of the tiles and of the narrow channels by blockages that stand only while the grid is built.
- The grid is left untrimmed, so every M9 strap runs the full die height and reaches the pads of the outer bump rows. The few shapes that end past the die are cut back to it.
- Via arrays use cut pitches of 0.078 um (M6 to M7, M7 to M8) and 0.114 um (M8 to M9), because pdngen's default arrays break the deck's cut spacing there.
- M8 and M9 carry power only. Signals and clocks route on M2 to M7.

IR drop
-------

The specification gives the top 1.6% of the supply at the virus power. We estimated the drop of the mesh alone with a resistive model of one net: M8 and M9 at 0.4 ohm a square (0.25 ohm/um for a 1.6 um strap), current drawn where M8 lands on the tiles' M7 straps every 10 um and on the top's M7 straps in the column and spine, and the feed points under the pads held at the supply. The load was spread evenly over the tiles and the top's rows.

.. list-table::
   :header-rows: 1

   * - Mesh
     - Planned tile: VDD, VSS at 1 W/mm²
     - 1.6% holds up to
     - Larger tile: VDD, VSS at 1 W/mm²
     - 1.6% holds up to
   * - 1.6 um straps, 25 um a net (built)
     - 3.05%, 2.42%
     - 0.53 W/mm² (55 mW)
     - 2.00%, 2.58%
     - 0.62 W/mm² (101 mW)
   * - 2.0 um straps, 25 um a net
     - 2.44%, 1.94%
     - 0.66 W/mm² (69 mW)
     - 1.60%, 2.07%
     - 0.77 W/mm² (127 mW)
   * - 1.6 um straps, 12.5 um a net
     - 1.65%, 1.31%
     - 0.97 W/mm² (102 mW)
     - 1.46%, 1.32%
     - 1.10 W/mm² (179 mW)

Away from the die's corners and edges the drop is about 2% at 1 W/mm² in both floorplans. The worst points are corners whose nearest bump belongs to the other net: for VDD the south-east corner of the planned floorplan, whose nearest bump (575, 25) is VSS, and for VSS the west edge of the column. The die's width matters too. On a stand-in layout with a die of 573 um, whose last bump column was at x = 525 um, the east tiles saw 4.5% at 1 W/mm², which is why the die reaches the next bump column.

The virus power of the tile is not known yet. If the die draws more than those limits under the virus (about 0.55 W/mm² over the tiles and rows), the first step is the strap width (2.0 um is M8's largest), then a pitch of 12.5 um a net. The tile's own drop (its 0.8% share) comes on top of these figures, and sign-off's ``ir`` check on the routed top, with the bump points as sources, replaces this estimate.

Open points
-----------

- The spine is over-full on the first real netlist. About 460 nets cross it beside the first tile column, 360 beyond it and 270 to 300 beyond the second. Global routing ends with an overflow of 15,700 tracks (planned tile) and 18,100 tracks (larger tile), nearly all of it horizontal in the spine, and about 160% of capacity at the mouth. The spine's horizontal tracks come to about 400 after the router's margin. The six 33-bit wave-speed buses to ``cfl_reduce`` are the largest group after the shared bus. Merging them in the stations (the largest of the two tiles and of the station to the east) would cut 198 wires to 33.
- Two one-cycle paths run from the west column to the far end of the spine: the core reset to the station registers, and ``dt`` to the tiles' ``step_dt``. Each missed by about 141 ps in one placement and met in a rerun on newer RTL, so they sit at the edge. A register stage in each station, as the tiles' reset registers have, would take them off it.
- The tile's abstract, timing views and virus power are still to come.
