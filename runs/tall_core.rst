A core taller than the SRAMs (S1)
=================================

Stand-in A, with twelve synthetic multiply-add pipes, has 6,528 um2 of cells beside 4,213 um2 of SRAMs. At 66% and 2:1 that needs a core of 183.06 x 89.37 um, 5.4 um taller than the SRAMs. The floorplan then keeps the outline and the utilization and puts the SRAMs on the core's bottom edge. Rows run across the whole width above them, 16 rows of them, and the taps there pass sign-off's early tap check.

The floorplan check fails on it, as it should:

.. code-block:: text

   FAIL srams flush top and bottom: core 2.160..91.530 um; off: u_cons.u_sram 2.160..86.160,
     u_prim.u_sram 2.160..86.160, u_slope.u_sram 2.160..86.160
   10 passed, 1 failed

So 2:1, 66% and SRAMs flush with both core edges hold together only while the cells take at most about 5,400 um2 (a core of 84.24 um at 66%, with the margin of ``floorplan_margin.rst``). Stand-in C, with the project's FP units and lanes of its own, came to 4,815 um2 and 63.0% at the SRAMs' height. If the tile's RTL lands above that, one of the three targets has to give: a wider core at 84.24 um (outline above 2:1), a fuller core (utilization above 66%), or SRAMs on one edge only, as here. The flow does the last by default and the check reports it.

Placement itself was unaffected: the worst slack was +6.3 ps and nothing was short of room.
