Budget of tile_id and the kept modules (S3)
===========================================

Stand-in C took the project's ``fp_fma``, ``fp_add``, ``rcp_sqrt``, ``mbist``, ``tile_port`` and SRAM wrapper as they stood. Two changes followed from its runs.

Kept modules. The keep patterns first matched ``*rcp_sqrt*``, which also kept the 26 variants of ``rcp_sqrt_step``, the combinational step of the shared unit, as separate modules (S3a). The patterns now end at the module's name (``*lane *rcp_sqrt *slope_unit *mbist *tile_seq *tile_port``), so the steps flatten into their unit and ``tile_port`` is counted on its own (S3b).

tile_id. With ``tile_id`` on the full input budget of 570 ps, the worst path of S3b ran from that port through the bus sender's compare into ``bus_out_data``:

.. code-block:: text

   570.0  570.0 ^ input external delay
    18.8  592.2 ^ input124/Y (BUFx6f_ASAP7_75t_SL)
    22.0  614.3 ^ u_port/_05582_/Y (XNOR2x1_ASAP7_75t_SL)
   ...
     7.9  897.4 ^ u_port/_09041_/Y (INVx1_ASAP7_75t_SL)
          -1.9   slack (VIOLATED)

The strap is tied at the top and never switches, so its budget is now 95 ps, 10% of the period, kept as a timed delay rather than a false path (``doc/constraints.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - S3a
     - keep patterns also match inner steps
     - +12.6
     - 0
   * - S3b
     - keep patterns end at the module's name
     - -1.9
     - -3.2
   * - S3c
     - ``tile_id`` at 95 ps
     - +19.9
     - 0

The RTL of ``tile_port`` changed between S3b and S3c and now registers ``tile_id``, so part of the gain in S3c is the RTL's. Not measured: S3b's slack without the keep change alone, and the cost of kept modules on the real lanes.
