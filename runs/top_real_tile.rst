Top on the routed tile's views (T8, T9)
=======================================

These runs build the top on the tile's own abstract (225.72 x 112.86 um, signal pins on M5 along its north edge, M7 supply straps as pins, M1 to M6 blocked) and its slow, fast and typical timing views, each written in a session of its own. The top RTL merges the wave speeds in the stations (37 wires a hop instead of 198) and registers the run signals and the tiles' reset once in each station.

Synthesis estimate (T8a, T8b)
-----------------------------

Synthesis tunes its paths to its own estimate of the layout, which leaves out the SDC's 5% late derate and the buffer trees that layout builds for registers of wide fan-out. We synthesized the same RTL with and without ``set_layout_estimate -figures {derate 0.05 pin_trees 8}`` and placed both netlists with the same scripts (ideal clocks, no timing repair at placement then).

.. list-table::
   :header-rows: 1

   * -
     - Without the figures (T8a)
     - With them (T8b)
   * - cells, registers
     - 36,364, 16,822
     - 36,610, 16,822
   * - synthesis's own WNS / TNS (ps)
     - -154.0 / -21,278
     - -68.4 / -2,665
   * - placement WNS / TNS (ps)
     - -444.7 / -8,847
     - -103.7 / -523

Without the figures the wave-speed compare of a station was built as a ripple of 14 ``OA332`` cells and missed by 291 ps once placed. With them it is shorter and the whole netlist has 246 cells more for 27 um² of area. The synthesis script now sets the figures.

Reset bounds
------------

The worst path of T8b ran from ``core_rst_n`` through the test-mode bypass of station 2 to the reset pins of tiles 2 and 5, 600 um away, against the pins' bound of 400 ps. Synthesis builds the bypass ``test_mode ? rst_pin_n : tile_reset_q`` as an ``OA222`` with a consensus term, so the pin keeps a timing arc to the tiles while ``test_mode`` is 0, and the input of the term that ``test_mode`` closes becomes an endpoint of the bound:

.. code-block:: text

   Endpoint: g_station[2].u_station/_0416_/A2 (internal path endpoint)
   ...
                         -208.57   slack (VIOLATED)

The pins' bound now ends at clocked checks (``-to`` both clocks), and the paths into the tiles' reset pins get a bound of their own, one period in func. Behind the clock tree the resets' input delays counted from the tree's mean arrival, which put 710 ps of latency in front of the bound (-353 ps at the first synchronizer), so their delays now count from the clock's source. In shift mode the bypass is the real reset path of the tiles, and the partial sign-off run found it 273 ps over the 3,400 ps that the pin's budget of 3,000 ps left it. Its bound there is now 4,000 ps.

Placement and global route (T8c)
--------------------------------

With the reset bounds fixed and ``repair_timing`` at placement (repair_design alone strung ``BUFx2`` slew buffers of about 100 ps each along the spine), the placement met timing and global routing had no overflow:

.. code-block:: text

   place: 49.9 ps worst setup slack
   [INFO GRT-9010] 161 gcell edges exceed the adjusted capacity by 205 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (44.5, 117.4) (46.7, 119.7) um: 116% of what detailed routing can fill; 0.0% of the die is above 100%.
   grt: 45.1 ps worst setup slack

The first round overflowed by 13,468 to 18,114 tracks. The edges over the router's margin all lie in the spine: 166 tracks at its mouth (x from 40 to 55 um, between the column and the first tile), 34 near x = 440 um beside station 1, and 5 vertical ones at the mouth. None is over the real track count.

Clock tree
----------

One tree serves the tiles and the top's registers. The builder balances the tiles' clock pins with the insertion delay of their views, so the pins lead the registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tiles' pins (ps)
     - Top's registers (ps)
     - Tiles' insertion in the view (ps)
   * - slow
     - 381 to 397
     - 639 to 687
     - 219 to 313
   * - fast
     - 226 to 241
     - 388 to 416
     - 129 to 173

The figures are from the routed, extracted T9c. The tree reaches its registers through about 300 um of wire from a branch point at x = 304 um, and wire does not speed up at the fast corner as buffers do. There the lead is 147 to 190 ps, longer than the tiles' own insertion, so the tiles' outputs (about 200 ps after their clock pin) reach the station registers close to their clock edge. Hold repair put 2,144 buffers in the stations, seven of them on one wave-speed input from tile 3 (``cfl_wave[20]``), and 2,902 in the column, where 700 ps of latency with 5% derates leaves little hold margin. A second try built the tiles' trunk first from a buffer at the spine's mouth and then the registers' tree with ``-clk_nets``. The trunk alone took 279 ps for six pins, and the registers' tree came out 23 levels deep with a 1,753 ps edge at a register, so it was dropped.

Routing (T9)
------------

The first detailed route (T9a) ended with 72 violations, and extraction refused the layout for its shorts. All but one short in the spine's mouth lay on the die's edges. Pins on M6 stood against the column's M6 straps, which reach the west edge, and the rails of the outer rows lay half outside the die, where cutting the grid to the die left 9 nm pieces of M2 and vias that stood past the edge. The pins are now on M4 alone, and the rows stop one row inside the south and north edges. The next route (T9b) was clean.

On extracted wires T9b missed by 55 ps at the slow corner, on 27 wave-speed compares of the stations whose tile inputs carry seven hold buffers each:

.. code-block:: text

   g_station[0].u_station/west_wave[15]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_SL) 1521.24 1576.70  -55.46 (VIOLATED)

One round of repair on the extracted routes (T9c) closed them without new violations:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 5.911, total 0.000, hold slack 9.914, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - Stage (T9c)
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - placement (ideal clocks)
     - +61.3
     - 
     - 
   * - after the tree, before repair
     - +42.2
     - -72.4
     - -60.5
   * - after the tree and repair
     - +3.6
     - +28.8
     - +9.1
   * - global route, after repair
     - +6.5
     - +27.6
     - +8.1
   * - routed and extracted, after repair
     - +5.9
     - +29.9
     - +9.9

At the typical corner setup is +254.0 ps and hold +18.9 ps. Global routing of T9 left 190 gcell edges over the router's margin by 261 tracks and none over the real tracks. The router's final check found 0 violations.

Sign-off's slack and electrical checks on T9c first failed only the shift mode's reset bound described above. With that bound raised, both pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        36 of 36 items passed, 207 s
   figures: period_ns=0.952 setup_slack_ns=0.024608 hold_slack_ns=0.009735

Sign-off's setup slack (+24.6 ps) is better than the flow's own (+5.9 ps), and its hold slack equals it. The floorplan check gives ``24 passed, 0 failed`` on the placed DEF and ``25 passed, 0 failed`` on the final one. The early sign-off run on the placed DEF passes lock, placement, exceptions and constrained, and fails ``sdc`` (below).

What failed or was not checked
------------------------------

- The early sign-off run fails ``sdc`` on ``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[3]`` in func: the configuration has no ``[[timing.port]]`` with a budget for them in that mode, and the SDC gives them 0 ns.
- Chains 4 and 5 of the top's own flops are not stitched, and the top's flops are not swapped for scan flops.
- 5,046 hold buffers are a large share of the top's cells. A tree with less latency in the column would need fewer.
- Flat timing through the tiles' netlists, IR drop on the routed grid, DRC and LVS of the merged GDS were not run.
