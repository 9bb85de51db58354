Scan, clock tree and routing of the tile (R4)
=============================================

R4 takes the tile from the netlist to a routed, filled database, its GDS and the views for the top. It is the netlist that synthesis gave at 08:01 on the day of the run, 73,110 cells with 14,048 registers. The whole chain from synthesis to GDS ran in about two minutes on eight threads.

Figures at each stage
---------------------

Setup is the worst slack at the slow corner and hold the worst at the fast corner, with the layout's SDC (``doc/constraints.rst``). Placement is timed with ideal clocks, the later stages with the propagated tree, on estimated wires up to global routing and on extracted ones after that. TNS was 0 at every stage. Cells are standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
     - SLVT
   * - synthesis (estimate)
     - 0
     -
     - 73,110
     -
     - 9.7 %
   * - placement
     - +2.0
     - +23.8 (slow)
     - 78,730
     - 67.9 %
     - 7.5 %
   * - clock tree and repair
     - +30.1
     - +5.2
     - 81,015
     - 69 %
     - 11.3 %
   * - global route and repair
     - +15.2
     - +6.8
     - 82,232
     - 70 %
     - 10.7 %
   * - routed and extracted
     - +17.7
     - +7.2
     - 82,232
     - 69.6 %
     - 10.7 %

At the typical corner the routed tile has +185.7 ps of setup and +12.3 ps of hold slack. Utilization counts cells, taps and SRAMs over the core, as the floorplan check measures it on the DEF. The cell area (SRAMs and taps included) is 16,728 um².

Global routing left no gcell edge over its real tracks. 137 edges were over the capacity that the layer adjustment of 0.25 leaves, by 142 tracks in all and by one track at most of them. They lie mostly in the middle of the tile (x 100 to 125 um, y 50 to 75 um), on nets between the modules. Detailed routing ended with no violation after five passes, and the check of the final database found none.

The clock tree has 916 buffers. At the slow corner the registers see 234 to 311 ps of latency, derates included, and the slowest edge at a register is 61.7 ps; at typical it is 42.9 ps, under the specification's 60 ps. Hold repair added 2,039 buffers: 810 in front of SI pins of the chains, 221 in front of D pins and 179 in front of SRAM inputs, the rest shared.

A partial sign-off run on the final DEF (``signoff run signoff/fvs_tile.toml --only slack,electrical,clocks,placement,routing``) passed all five groups, and its own extraction read setup 6.7 ps better than the flow's and hold within 0.3 ps:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 25 s
   PASS  routing      5 of 5 items passed, 262 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 721 s
   figures: ... setup_slack_ns=0.024397 hold_slack_ns=0.006941

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - clock latency, mean at the slow corner
     - 267 ps
   * - clock skew
     - 26.7 ps
   * - port skew
     - 9.6 ps
   * - clock slew at typical
     - 41.2 ps
   * - standard cell area (no taps or fill)
     - 12,453 um²
   * - wire length, M2 to M6
     - 630,890 um
   * - router violations
     - 0

Changes on the way
------------------

Scan enable timed at the functional clock. The layout's SDC first left ``scan_en`` free with its 570 ps input budget, so the buffer tree to 14,000 SE pins had to fit in 353 ps. Those pins became the worst endpoints, the repair went by them and stopped at -45.0 ps (TNS -20.7 ns) on the functional paths behind them. ``scan_en`` switches only in shift, at a tenth of the clock, so the layout's SDC now gives its paths a multicycle of 10 for setup and keeps hold at the same edge. The same placement then closed at +28.7 ps.

SRAM clocks. Each SRAM is clocked by its own clock gate, which the placer had left by its enable logic. An ``ICGx1`` driving the SRAM's 25 fF clock pin over that distance gave a 397 ps edge, over the 320 ps limit. The gate now moves beside the clock pin and becomes an ``ICGx5``. We then built the tree both ways, on the same placement:

.. list-table::
   :header-rows: 1

   * - 
     - A: SRAM pins off the clock during the build
     - B: SRAM pins left on
   * - SRAM latency, slow corner (ps)
     - 431
     - 315
   * - register latency, slow corner (ps)
     - 282 to 338
     - 241 to 311
   * - hold buffers
     - 2,501
     - 1,278
   * - setup after repair (ps)
     - +22.6
     - +28.7

Taken off the clock, the gate was a plain sink of the register tree, so the SRAM came a gate's delay and more after the registers. Left on, the builder balanced the gate's branch against the registers. The flow keeps B. This departs from taking the SRAM pins off the clock while the tree is built, which served where SRAMs sit on the clock net itself.

Clock buffers beside the register files. Each of the 64 entries of the two lanes' register files has a clock gate with a tree of its own, and these trees' buffers piled up beside the gates. We measured the distance from each tree buffer to the nearest other one:

.. list-table::
   :header-rows: 1

   * - 
     - Buffers behind register file gates
     - Nearer than 1 um to another
     - Median distance (um)
   * - no padding
     - 322
     - 145
     - 1.06
   * - 4 sites either side of every tree buffer, after the tree
     - 322
     - 144
     - 1.08
   * - 12 sites either side of the gates, in placement
     - 353
     - 127
     - 1.23
   * - R4 (gate padding)
     - 329
     - 129
     - 1.13

Padding the buffers themselves changed nothing, because they stack in neighbouring rows rather than side by side, and that step was dropped. Padding the gates in placement spreads them and their first buffers a little. The other 587 tree buffers of R4 lie 3.5 um apart at the median, so the register files still hold the densest clock buffers of the tile. This is not solved.

Checks
------

``make check-tile-routed`` passed 11 of 11 on the final DEF, and ``make check-tile-scan`` 9 of 9. The scan check was also run against a chain file with two neighbouring flops of chain 1 swapped, and failed there as it should:

.. code-block:: text

   FAIL chain 1: SI of u_port/queue_rho[2][29]$_DFFE_PP_ (position 100) is not reached
   8 passed, 1 failed

The floorplan check counted the fill cells into utilization and read 97.3 % on the routed DEF; it now leaves class ``CORE SPACER`` out. With one M6 wire of a copy of the final DEF moved to M7, it failed on ``signal layers`` (``above M6: M7``).

Views
-----

A first set of views went to ``build/fvs_tile/views`` before routing, from a database with scan and the clock tree but no routes, and was replaced by the routed set of R4, which has the same outline (225.72 x 112.86 um) and pins. On M7 the abstract holds only the supply straps as pins; the space between them is open to the top. M1 to M6 and the implant layers are blocked over the whole tile.

Not done or not met
-------------------

- The RTL of ``lane.sv`` changed while R4 ran and did not synthesize at 08:17 (``USED_FMA_A`` and five more names undeclared), so R4 is of the 08:01 netlist, and its synthesis log was overwritten by the failed run.
- Signals route on M2 to M6. M1 carries only pins and the cells' own wiring.
- The SRAM has no GDS, so it is an empty cell in ``final.gds``.
- Not run here: the DRC and LVS decks, drop analysis, power, the scan-shift simulation and the sign-off groups other than those above.
