First whole sign-off runs (S-tile-1, S-top-1)
=============================================

Both levels were signed off whole for the first time on the layouts of runs R5 and T10b, the tile first, since the top reads its views and its run's power. The tile took 37 minutes on eight cores and about 30 GB, the top over an hour, most of it in mutants and DRC.

Tile (S-tile-1)
---------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 22 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL fvs_tile (not signed off): 25 passed; failed: mutants, gatesim, record

Timing met in both modes at every corner (setup +30.4 ps slow, hold +7.2 ps fast), and routing, DRC, LVS, equivalence, crossings, coverage, power (55.7 mW under the virus) and IR (0.76 % against the tile's 0.8 %) passed. The excerpt is in ``runs/signoff/fvs_tile.txt``.

- gatesim: every run failed on both netlists, before reset had acted. The bench starts the design from random and all-ones states, and assertions in the top's RTL around the tile (``async_fifo``, ``spine_station``, ``step_seq``, ``cfl_reduce``, ``host_rx``) evaluate that state in the first cycles, because their ``disable iff`` reads a reset that is itself random until the pins' reset has passed the synchronizers. The netlists were not judged. The fix is in the bench: assertions are switched off until the resets have acted.
- mutants: 23 of 30 caught. Each survivor gets a better test in the bench.
- record: the run was made without ``--record``.

Top (S-top-1)
-------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 33 pins over; worst u_ghost.g_end_state[18].words[51]$_DFF_P_/SE 0.3392 ns (at most 0.32)
   FAIL  crossings    6 of 8 items passed
           fail reset/core_rst_n: core_rst_n reaches g_tile[0].u_tile.core_rst_n, which is no flip-flop, ...
           fail other/core_rst_n: link_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0], ... : [0, 0] ns against the mean clock arrival at SS (max above 0)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.5324 % (at most 1.6), 24.7 mV at g_tile[4].u_tile (386.572, 177.255)
           fail drop/VSS: 3.6311 % (at most 1.6), 25.4 mV at g_tile[1].u_tile (386.572, 58.455)
   FAIL  gatesim      0 of 22 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught

Slack, equivalence, the bench, coverage, LVS, routing and power passed. Causes and fixes, each in the next layout:

- Slew on SE: the flow held ``scan_en`` at 0 by case analysis, so no slew was computed on its tree and repair left it. Layout now reads ``constraints/fvs_top_flow.sdc``, which leaves ``scan_en`` free.
- Crossings: synthesis built the stations' test-mode reset bypass with a consensus term, which keeps a path from ``core_rst_n`` to the tiles' reset pins with ``test_mode`` at 0. The bypass is now one AO22 cell (``rtl/test_mux.sv``). The shift-mode crossing entry matched nothing, since shift is not searched, and is gone.
- sdc: the scan ports' func budget of 0 ps sat a few ps below the mean arrival. It is now 10 ps.
- IR: the mesh of 1.6 um straps at 25 um a net was sized for about 100 mW, and the die draws about 340 mW under the virus. The straps are now 2.0 um at 6.25 um a net. On that mesh the project's check at every tile placement reads at most 1.71 % of top and tile drop together at 1.25 times the virus power.
- gatesim and mutants: as at the tile.

Checks of our own on the same layouts
-------------------------------------

- Virus over sustained standard-cell power, on the tile's netlist: 1.192, under 1.2. The virus now also writes both units' results into the lanes' register files and moves their addresses every cycle, which gives 1.210.
- Reset from unknown on the top's netlist: ``host_out_last`` stayed unknown after every reset. It is now qualified by the FIFO's valid.
- Scan shift through every chain of both netlists, MBIST on the tile's netlist, flat timing in both modes at both corners (setup +19.6 ps, hold +7.5 ps), SLVT (tile 5.3 %, top 4.7 %) and equivalence of both netlists with their RTL passed.
