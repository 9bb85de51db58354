Tile constraints
================

The tile ``fvs_tile`` has one clock, ``core_clk``, and two modes. In ``func`` the clock runs at 952 ps and ``scan_en`` and ``test_mode`` are held low. In ``shift`` it runs at 10 ns and both are held high. Scan flops are swapped in at layout, so until then shift mode times the functional netlist at the slower clock. The constraints are ``constraints/fvs_tile_func.sdc`` and ``constraints/fvs_tile_shift.sdc``, which set the period and the test level and share ``constraints/fvs_tile_common.sdc``. Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

Clock and margins
-----------------

These come from the specification and are the same in both modes:

- setup uncertainty 29 ps, hold uncertainty 8 ps;
- 5% derate early and late on the delays of cells and nets;
- 10% derate early and late on the SRAM's cell delays, since ``fakeram_256x128`` has a typical view only;
- every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers (``at_mean_arrival core_clk``), so a budget means the same before and after the clock tree is built. The tile's limits are not locked, so we set them here from the top's spine.

The top launches into the tile from a register in its west column and captures the tile's outputs there, over a spine of about 500 um to the farthest tile at about 0.8 ps/um with repeaters. Every data and control port of the tile is registered right at the boundary, so inside the tile a port path is one buffer, a short wire and a flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``core_rst_n``, ``bus_in_*``, ``step_*`` inputs, ``bist_start``, ``bist_mode``, ``scan_en``, ``test_mode``, ``scan_in``
     - 570
     - 40
     -
     -
   * - ``tile_id``
     - 95
     - 40
     -
     -
   * - all outputs
     -
     -
     - 570
     - 0

The numbers are the same in both modes, because the spine's delay does not scale with the clock.

Inputs (570 ps, 60% of the period). Outside the tile the path is the launching register's clock-to-output (about 70 ps at the slow corner for ``DFFHQNx1``), the spine (400 ps) and about 100 ps for the top's own skew, derate and the last repeater. That leaves 952 - 570 - 29 = 353 ps inside the tile for the port buffer, the wire and the flop's setup. The first placed tile used at most 147 ps of it.

Outputs (570 ps). Outside the tile the path is the spine (400 ps), the capturing register's setup and about 150 ps for the top's skew and derate. Inside, the tile has 353 ps for its register's clock-to-output, the output buffer and the wire to the pin, which took at most 196 ps in the first placed tile.

Reset (570 ps). ``core_rst_n`` comes synchronized from the top and is used synchronously. The tile takes it into one pipeline register beside its port before it fans out, so it is timed like the data ports. Without that register the tile would need about 540 ps for the reset's buffer tree, and the budget would drop to 380 ps, which the top could meet only with a reset register beside each tile.

``tile_id`` (95 ps, 10% of the period). The strap is tied at the top and never switches after power-up, so any budget is safe for the top. It is not registered at the boundary, and logic may read it directly, as the bus sender's compare did in a first stand-in, which missed by 2 ps with the full 570 ps. We give it 10% instead of a false path, so that its paths stay timed and its hold check stays.

``scan_en``, ``test_mode`` and ``scan_in`` do not switch in the functional mode. They get the input budget all the same, because a budget that covers them costs nothing and keeps ``check_setup`` clean without exceptions.

Minimum delays (hold). The shortest path into the tile is the top register's clock-to-output at the fast corner and at least one repeater, about 40 ps. An output minimum of 0 asks only that the tile's output does not change before the clock edge plus the hold uncertainty, and the spine's own delay is left to the top as margin.

Exceptions
----------

The only exception in the two modes is the case analysis on ``scan_en`` and ``test_mode`` (0 in ``func``, 1 in ``shift``). There are no false paths and no multicycle paths. The layout's SDC below adds one multicycle path, which sign-off never reads.

Constraints of the layout and of the views
------------------------------------------

Layout reads ``constraints/fvs_tile_flow.sdc``, which is the functional SDC with two changes. ``scan_en`` is not held by case analysis, so that the timer sees the shift paths from each flop's QN into the next one's SI and hold repair pads them at both corners. With ``scan_en`` held low, as in ``func``, the timer would not see them, while sign-off checks them in ``shift``. And because ``scan_en`` switches only in shift, whose clock is ten times slower, its paths get a multicycle of 10 for setup, with hold kept at the same edge. Timed at 952 ps, the enable's buffer tree to 14,000 SE pins became the worst endpoint of the tile and held up the repair of the functional paths.

The SDC is read again once the clock tree is built, with ``::clock_tree_built`` set, so that every port budget counts from the tree's mean arrival at the registers.

The timing views for the top are written from ``constraints/fvs_tile_views.sdc``, which is the layout's SDC without the ``set_driving_cell`` lines. A driving cell at the clock port would be counted into every arc of the view, and the top's own buffers drive the tile's pins anyway. The SDC of each mode still sets the drivers, which sign-off requires.

Limits for the sign-off configuration
-------------------------------------

The configuration of the tile should hold the SDC to these budgets. The looser entry for ``tile_id`` comes before ``"*"``, which binds the other ports. With them, the early sign-off run (lock, sdc, constrained, exceptions and taps) passed on the placed tile in both modes:

.. code-block:: toml

   [[timing.port]]
   name = "tile_id*"
   input_ns = [0.04, 0.095]
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = "*"
   input_ns = [0.04, 0.57]
   output_ns = [0.0, 0.57]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5
