Top floorplan and power grid
============================

The top ``fvs_top`` places the six hardened tiles in two rows of three and its own logic in a column on the west edge. The lower row (tiles 0 to 2) stands upright (R0), and the upper row (tiles 3 to 5) is mirrored about the x axis (MX), so that every tile turns its pin edge to the spine between the rows. Column c holds tiles c and c + 3, and the spine station of that column sits in the spine between them. Every top-level pin is on the west edge.

.. list-table::
   :header-rows: 1

   * - Part
     - One lane (run T13c)
     - Two lanes (run T11)
   * - tile (abstract)
     - 193.32 x 96.66 um
     - 218.16 x 109.08 um
   * - die
     - 667.008 x 211.410 um
     - 722.304 x 236.250 um
   * - west column
     - 56.592 um, full height
     - 50.544 um, full height
   * - tile columns (x)
     - 60.912, 263.088, 465.264 um
     - 54.864, 277.344, 499.824 um
   * - lower row, upper row (y)
     - 4.050 um (R0), 110.700 um (MX)
     - 4.050 um (R0), 123.120 um (MX)
   * - spine (y)
     - 100.710 to 110.700 um
     - 113.130 to 123.120 um

Both are layouts routed to GDS on the tile's own abstract and timing views, T13c on those of tile run R8 and T11 on those of R6. The scripts derive every number from the tile's LEF and the synthesized netlist.

Sizes
-----

We build the die from the south and from the west.

- Height: an edge gap of 4.05 um, a tile, a spine of 37 rows (9.99 um), a tile and another edge gap. With the one-lane tile of 96.66 um that gives 211.41 um (236.25 um beside the two-lane tile). The rows stop one row (0.27 um) inside the south and north edges, so that the rails of the outer rows lie wholly on the die.
- West column: the cells of the netlist that are not stations, at 66% utilization over the full die height. The netlist of run T13c has 36,360 cells (16,822 registers) and, with every flop counted at the size of its scan twin, 7,855.6 um² outside the stations, which needs 7,855.6 / (0.66 x 211.41) = 56.3 um, rounded up to 56.592 um (65.7%). The top's own logic is almost that of two lanes (T11: 36,258 cells, the same registers, 7,856 um² outside the stations), so the column is wider only because the die is lower.
- Width: the column, a gap of 4.32 um, three tiles with gaps of at least 4.32 um between them, and an east gap of at least 4.05 um. The bump array is centred on the die (see below), and the die widens, by the gaps between tiles and the east gap together in steps of 0.432 um, until the array gains a column, so that its outer columns lie near the die's edges. Where that would take a gap past the channel limit, the die keeps its least width and the array's margins grow to at most 33 um. Beside the one-lane tile the least width is 654.048 um, with 13 columns and margins of 27.0 um. Ten steps give the array a 14th column at 667.008 um, with margins of 8.5 um, 8.856 um between tiles and 8.424 um to the east edge. The tile's width is an odd multiple of 0.216 um, so each tile column's snap to 0.432 um adds 0.216 um to the gap before it. Beside the two-lane tile (run T11) the least width, 722.304 um, already held 15 columns, and the gaps stayed at 4.32 um.

Horizontal positions are multiples of 0.432 um, a common multiple of the site width (0.054 um) and the M5 track pitch (0.048 um), so that the tiles' M5 pins fall on the top's tracks. Vertical positions are whole rows (0.27 um). The manufacturing grid is 0.001 um.

Channels
--------

The specification limits every channel to 10 um.

.. list-table::
   :header-rows: 1

   * - Channel
     - One lane (um)
     - Two lanes (um)
     - Carries
   * - spine
     - 9.99
     - 9.99
     - shared bus, stations, run signals, wave speeds, clock, M8 pair
   * - between tiles in a row
     - 8.856
     - 4.32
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
     - 8.424
     - 4.32
     - mesh only

Rows exist only in the west column and in the spine. The rows beside the tiles are cut back to the column, so the narrow channels hold no cells and need no taps, and one row of the spine next to each tile row is kept free as a halo. ``scripts/check_top_floorplan.py`` measures every channel from the placed DEF (the west column's edge is where the rows beside the tiles end), checks the orientations, the column alignment, the pins and the layers, and prints ``N passed, N failed``.

Placement of the top's logic
----------------------------

The placer sees a fence for the west column and one for each station while it spreads the cells, and the fences are lifted before repair and legalization.

- West column: every cell of the netlist that no station takes. Host interface, decoder, boundary buffer, ghost exchange, ``cfl_reduce`` and ``step_seq`` are here.
- Station: the spine beside its tile column. Synthesis keeps ``spine_station`` as a module so that all its cells carry the station's name.
- A cell whose every load lies in one tile column (its two tiles or its station) joins that station's fence. This brings the tiles' reset registers next to their pins, which the tile's 380 ps budget on ``core_rst_n`` needs. In T13c 339 cells moved to the stations this way and 33,810 stayed in the column.

The fences are lifted because the placer and the repair steps take a fence as closed to every other cell. Kept, they left no room in the spine for the buffers of long nets (the record of that run is in the runs table).

Timing is repaired already at placement. The spine's long nets need repeaters chosen by their slack, and the electrical repair alone strings weak slew buffers along them, about 100 ps each.

The spine's mouth is kept sparse. A partial blockage lets cells take at most 25% of the sites from the west column's edge to 6 um past the first tile column's edge (x = 56.592 to 66.912 um), between the spine's halo rows (y = 100.980 to 110.430 um). Every spine net leaves the column there on the horizontal layers, and cells there at full density took the tracks and the pin access that those wires need. Without the blockage the first one-lane top (run T13a) had 232 gcells over the router's margin at the mouth, up to 9 tracks over, and detailed routing did not converge in 16 minutes. With it the worst gcell was 5 tracks over and the router converged to a single marker (run T13b), which the tile's centre pins, placed a track apart, then removed (run T13c). The length and density are ``spine_mouth_length`` and ``spine_mouth_density`` in ``flow/top/settings.tcl``.

Scan chains
-----------

The top's flops are swapped for their scan twins right after the netlist is read, so the column is sized with them. After a first global placement they are stitched by location into one chain a clock domain, so that no chain mixes clocks: ``scan_in[4]`` to ``scan_out[4]`` through the 14,441 flops on ``core_clk``, and ``scan_in[5]`` to ``scan_out[5]`` through the 2,381 on ``link_clk`` (runs T10, T11 and T13c), every register of the top. Each chain snakes over the die in bands of 2.16 um, and none ends on a synchronizer's first stage. ``build/fvs_top/scan_chains.txt`` lists every chain in order. The tiles' four chains run through the six tiles in turn on ``scan_in[3:0]``.

Pins
----

All ports are on the west edge, on M4, in bands that follow the interfaces and are set from the spine:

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

``core_clk`` enters at the mouth of the spine, and one tree serves the tiles and the top's registers. The tree builder reads the tiles' insertion delay from their timing views (``max_clock_tree_path``, 228 to 262 ps at the slow corner for tile run R8) and clocks the tiles' pins that much ahead of the column and the stations, so that the tiles' registers and the top's see about the same edge. ``link_clk`` has only registers in the west column, and its tree stays there.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Tiles' pins (ps)
     - Top's registers, latest (ps)
     - Spread with the tiles' insertion (ps)
   * - ``core_clk``, slow
     - 286 to 328
     - 593
     - 108
   * - ``core_clk``, fast
     - from 177
     - 356
     - 64
   * - ``link_clk``, slow
     -
     - 194 to 244
     -
   * - ``link_clk``, fast
     -
     - 110 to 140
     -

These are the routed, extracted figures of run T13c on rising edges, derates included. At two lanes (run T11) the tiles' pins were clocked at 312 to 321 ps and the top's registers at 526 to 673 ps at the slow corner. The last column is the spread from the earliest tile register, counted through the tile's own insertion, to the latest register of the top. Since the top's registers are clocked after the tiles' registers, the tiles' outputs reach the stations' registers close to their clock edge, and hold repair adds buffers on those paths. A trunk built by hand, as first planned (buffers along the spine, a tap at each tile column and the registers' tree with ``clock_tree_synthesis -clk_nets``), was tried once at two lanes and gave a far worse registers' tree, so the single tree stands.

Bump array
----------

The bumps sit on a 50 um grid that is centred on the die: along each edge the array has as many sites as whole 16 um pads fit, and its first site lies half the remaining length from the die's corner. VDD is on sites whose index sum is even and VSS on the others, so each net forms a checkerboard. Beside the one-lane tile (run T13c) that gives 14 columns and 4 rows from (8.504, 30.705) um, 56 bumps, 28 of each net, with 280 VDD and 280 VSS feed points. Beside the two-lane tile (run T11) it gave 15 columns and 5 rows, 75 bumps. The M8 and M9 straps follow the array: each net's strap lies 6.25 um from a site of its bumps, so that every pad covers one strap of its own net.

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
     - 2.0
     - 6.25 a net, the nets 3.125 apart
     - whole die, VDD 1.2925 um below each row of bump sites
   * - M9
     - 2.0
     - 6.25 a net, the nets 3.125 apart
     - whole die, VDD 1.5625 um west of each column of bump sites

Notes on the grid:

- 2.0 um is the widest strap that M8 and M9 allow, and 1.125 um of space meets the rule for wide wires. The offset of 1.5625 um from the bump sites puts two M9 straps of each net under every 16 um pad, so each bump has ten feed points. The grid counts the M8 offset from the core's lower edge, one row above the die's, so M8 lies 0.27 um higher and VDD is 1.2925 um below the bump row. Every pad still covers two M8 straps of each net. In run T13c the VDD straps lie at x = 8.504 - 1.5625 + 6.25k and y = 30.705 - 1.2925 + 6.25k um.
- Where the mesh puts only one net's strap over the spine, the other net gets one 5 um from it, kept inside the spine, so the spine has its own M8 pair. The dense mesh always puts both nets over the 9.99 um spine, so this rule adds nothing now.
- M8 lands on the tiles' M7 supply straps at every crossing through a macro grid that only connects M7 to M8. Nothing else of the top's grid enters a tile. M5 to M7 are held out of the tiles and of the narrow channels by blockages that stand only while the grid is built.
- The grid is left untrimmed, so every M9 strap runs the full die height and reaches the pads of the outer bump rows. The few shapes that end past the die are cut back to it.
- Via arrays use cut pitches of 0.078 um (M6 to M7, M7 to M8) and 0.114 um (M8 to M9), because pdngen's default arrays break the deck's cut spacing there.
- M8 and M9 carry power only. Signals and clocks route on M2 to M7, and reach M1 only inside the cells' pins.
- Pins stay off M6, whose straps in the column run out to the west edge.

IR drop
-------

The specification gives the top 1.6% of the supply at the virus power and the tile 0.8%, 2% and 1% at 1.25 times that power. We first sized the mesh with a resistive model of one net (M8 and M9 at 0.4 ohm a square, the load spread evenly), which showed about 2% at 1 W/mm² with 1.6 um straps at 25 um a net. The first routed top (run T10) put that mesh to the test under the measured virus power of about 56 mW a tile and 340 mW in all (2 W/mm²), and sign-off read 3.53% on VDD and 3.63% on VSS. The straps are now the widest allowed at a quarter of the pitch, which divides the mesh's sheet resistance by five.

The project's own check (``make check-ir-placements``) adds, for each of the six tiles, the top's drop where its M8 meets the tile's M7 pins and the tile's own drop fed only at those points, at 1.25 times the virus power. At two lanes the worst sum on the dense mesh was 1.71% of the supply (runs T11 and R6) and 1.04% on the tile's second grid (runs T12 and R7), against the specification's 3%. The check has not been run on the one-lane layouts. Their feed points (``make tile-feeds`` on T13c and R8) give the tile's own drop at the virus power as at most 2.69 mV (0.38%), on VSS at tiles 0 to 2. The tile rows differ a little because the mirrored upper row meets the M8 straps at other offsets. Sign-off's ``ir`` check on the routed top, with the bump points as sources, gives the top's own figure.

Open points
-----------

- The spine does not overflow. In run T13c global routing leaves 268 gcells over the router's margin, the worst 4 tracks over and none over the real tracks. 247 of them lie at the spine's west end (x = 60 to 72 um), over and just past the mouth's blockage, and the rest along stations 0 and 1.
- The clock tree's latency (about 600 ps at the slow corner) and its lead at the fast corner cost hold buffers. T13c has 22,178 of them, 1,774 in the spine and the rest in the west column.
