First placements of the tile (R1 to R3)
=======================================

The tile's RTL synthesized for the first time while its authors were still editing it, so R1, R2 and R3 are of three slightly different versions. All ran the whole flow from synthesis to the placed DEF unchanged, in about a minute each.

Size. The tile came to 72,820 cells in R3, against an estimate of 46,000, with 10,552 um2 of cells beside 4,213 um2 of SRAMs. At 66% and 2:1 that asks for a core of 213.84 x 104.76 um, about 21 um taller than the SRAMs, which therefore sit on the core's bottom edge with 73 rows across the full width above them (``tall_core.rst``). The floorplan check fails on the flush rule only:

.. code-block:: text

   FAIL srams flush top and bottom: core 2.160..106.920 um; off: u_sram_cons.u_macro 2.160..86.160,
     u_sram_prim.u_macro 2.160..86.160, u_sram_slope.u_macro 2.160..86.160
   10 passed, 1 failed

Holding the core at the SRAMs' height (84.24 um) would instead take an outline of about 3:1 for the same 66%, or keep 2:1 at 101%, more than the core holds.

Cells by module after synthesis (R3):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
   * - ``lane`` (each of two)
     - 20,795 and 20,922
     - 3,005 and 3,030
   * - ``tile_seq``
     - 9,275
     - 1,395
   * - ``tile_port``
     - 7,876
     - 1,171
   * - ``rcp_sqrt``
     - 7,663
     - 1,053
   * - ``slope_unit``
     - 3,325
     - 465
   * - ``mbist``
     - 669
     - 76
   * - ``fvs_tile`` itself
     - 2,295
     - 357 and the SRAMs
   * - total
     - 72,820
     - 10,552 and 4,213

SLVT cells are 9.7% of the standard cells at synthesis and 5.8% after placement, against the specification's 25%.

Timing. R1 missed by 18.9 ps on two endpoints; R2 and R3 met. In all three the worst paths lie in the shared unit, from one pipeline stage of the divider and square root to the remainder of the next, two iteration steps a stage:

.. code-block:: text

   Startpoint: u_shared/g_stage[8].divisor[0]$_DFF_P_
   Endpoint: u_shared/g_stage[9].remainder[24]$_DFF_P_
     30 cells after the flop, arrival 912.1 ps
                             -18.9   slack (VIOLATED)       (R1)

   Startpoint: u_shared/g_stage[7].remainder[0]$_DFF_P_
   Endpoint: u_shared/g_stage[8].remainder[24]$_DFF_P_
                               3.8   slack (MET)            (R3)

Next come the lanes' FMA first stages (``u_fma.s1_product_middle``, +6.7 ps in R3). The port paths have room. In R1 the worst input (``step_go`` to the port register) took 147 ps of its 353 ps and the worst output (``bist_fail``) 196 ps. ``core_rst_n`` enters a pipeline register of the tile's own beside its port, with 470 ps to spare on the earlier budget of 380 ps, so from R2 on its budget is 570 ps like the other inputs (``doc/constraints.rst``).

.. list-table::
   :header-rows: 1

   * - 
     - R1
     - R2
     - R3
   * - cells (synthesis)
     - 74,411
     - 75,429
     - 72,820
   * - die (um)
     - 219.78 x 109.89
     - 220.86 x 110.43
     - 218.16 x 109.08
   * - utilization, placed
     - 67.3 %
     - 67.5 %
     - 67.6 %
   * - WNS / TNS (ps)
     - -18.9 / -21.2
     - +6.1 / 0
     - +3.8 / 0
   * - worst hold slack, ideal clock (ps)
     - 34.0
     - 35.7
     - 33.0

Synthesis warned on the RTL, which its authors should see: reads that can pass the end of an array (``fvs_tile.sv`` line 543, ``lane.sv`` line 178, ``tile_seq.sv`` line 286) and signals read inside a function without an argument (``lane.sv`` lines 324 to 328), where simulation and the netlist can differ. Not done yet: timing repair after placement, the clock tree, routing and the drop analysis. The slack above is with ideal clocks.
