The top for release 1.1: cone copy tried, laid out again
========================================================

The top of release 1.1 is the routed top of release 1.0 with three patches of ``eco/`` in its sequencer, boundary buffer and ghost exchange (``21-run-end``, ``22-boundary-discard``, ``23-array-bounds``), and with the ECO'd tile's views (``build/eco/fvs_tile/views``). The method is the tile's (``runs/eco_tile.rst``): ``make eco-top`` synthesizes the patched RTL, ``scripts/eco_cones.py`` finds the changed registers by proof and writes the edit list, ``flow/eco/top.tcl`` edits the routed database with every start cell locked, and the flow's ``flow/top/final.tcl`` and GDS command finish it in ``build/eco/fvs_top``. The ECO leaves the power grid as it was, so ``power_sources.toml`` is the release's.

The result is equivalent to the patched RTL and routes clean, but it misses setup at the slow corner by 138.8 ps, and its change is not local: the cones of the changed registers hold 1,890 cells, 5% of the 36,111 cells of the patched synthesis, and the repair added 909 more. The top was therefore laid out again from the patched copy under its ECO configuration (section Laid out again). The cone-copy rules for the top are in commit e50bea1 and d573e5e.

Index clamps
------------

The ghost exchange reads its three runner-end indices (``current``, ``partner``, ``beat_index``) as 0 above 23 at every use, as the patch text shows: ``current`` only through ``current_end``, ``partner`` only through ``partner_end``, and ``beat_index`` only through ``beat_end``. Each index gets its clamp where the register stands, so the readers need no new logic:

* t = NOR2(QN[4], QN[3]), which is high above 23,
* QN'[i] = OR2(QN[i], t) for each bit, which takes every load of QN[i].

The scan path keeps the raw output. Where a hold buffer fed both the next SI and functional loads, the next SI got a buffer of its own on the raw net. The logic that only feeds a register back to its own D stays on the raw net too, since the RTL holds the raw value. Cones copied from the patched netlist clamp inside and read the raw register. ``first_eligible`` never passes 23, and the register read of ``top_regs`` needs no change. The comparison found none of the top's registers outside the list below.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Edit
     - Patch
   * - ``u_sequencer.settled``, ``u_cfl.launch``
     - 2
     - cone copied
     - 21
   * - ``u_sequencer.target``, ``u_sequencer.stage_first``
     - 18
     - removed, bypassed in chain 4
     - 21
   * - ``u_boundary.discarding``
     - 1
     - added
     - 22
   * - ``u_boundary.step_count``, ``ghost_count``, ``speed_count``
     - 6
     - cone copied
     - 22
   * - ``u_boundary.key_q``
     - 32
     - cone copied
     - 23
   * - ``u_ghost.current``, ``partner``, ``beat_index``
     - 15
     - clamped; 13 cones copied
     - 23
   * - ``u_ghost.pending``, ``u_ghost.pending_stage``
     - 120
     - cone copied
     - 23

The added flop is an ``SDFHx1_ASAP7_75t_R`` on the clock leaf and scan enable of ``u_boundary``'s first register by name, and it is stitched into chain 4 right after that register. The removed flops' successors take their SI nets. ``build/eco/fvs_top/scan_chains.txt`` lists 16,805 flops (release 1.0: 16,822), and ``scripts/check_scan_chains.py`` traces both chains from port to port.

Of the 34,108 compared inputs, 29,770 were equal by structure, 4,165 were proved equal, and 173 were shown to differ. ``pending`` and ``pending_stage`` were equal in an earlier run against the first patched synthesis. The array-bounds patch changed in between: a partner end above 23 is now read as end 0 where arriving words are matched too, which feeds ``pending``.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells copied, clamp gates, scan buffers
     - 1,890, 18, 8
     - ``logs/eco_cones.log``, ``final.v``
   * - cells swept
     - 1,047 of 3,019 candidates, with the 18 removed flops
     - ``logs/eco.log``
   * - buffers added, cells sized by the repair
     - 667, 1,202 (all the ECO's own)
     - ``logs/eco.log`` (RSZ-0040, RSZ-0051)
   * - nets whose wires were removed
     - 3,490
     - ``logs/eco.log``
   * - cells added, removed, resized
     - 2,826, 1,047, 0
     - sign-off ``frozen``
   * - start cells moved, nets rerouted
     - 0, 7,452
     - sign-off ``frozen``

Timing and routing
------------------

Slack is from each final stage's report (``reports/6_final_slack.rpt``), with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS, 1.0 (ps)
     - Setup WNS / TNS, ECO (ps)
     - Hold WNS / TNS, 1.0 (ps)
     - Hold WNS / TNS, ECO (ps)
   * - slow
     - 5.8 / 0
     - -138.8 / -5,613.8 (134 ends)
     - 23.5 / 0
     - 27.3 / 0
   * - fast
     - 332.9 / 0
     - 336.1 / 0
     - 8.6 / 0
     - 8.6 / 0
   * - typical
     - 269.7 / 0
     - 183.2 / 0
     - 18.5 / 0
     - 18.4 / 0

Detailed routing ended with 0 violations (``drc: 0 violations after routing``), and the antenna check found none.

Of the 134 failing ends, 130 are registers of ``u_ghost`` (``ghost_p``, ``ghost_u``, ``ghost_rho``, ``pending``, ``pending_stage``, ``current``, ``current_stage``, ``end_data``), and the others are two bits of ``u_bus_arbiter.bus_data``, one of ``u_decode.answer_data`` and ``u_sequencer.settled``. The exchange's index paths were the release's slowest (5.8 ps), and the clamp puts two gates on each of them, behind start cells that the repair may not size. The copied cones are slow too. They were placed at the centroids of their pins and repaired, but never placed by timing. The worst path runs from ``u_ghost.pending_stage[60]`` (138 ps from clock to output, with the old and the copied logic both on it) through the copied search for the first eligible end into ``u_ghost.current[1]``.

.. list-table::
   :header-rows: 1

   * - Run
     - Edit
     - Slow setup WNS (ps)
     - Router DRC
   * - 1
     - clamps, 55 inputs copied, first synthesis
     - -93.4 (49 ends)
     - 0
   * - 2
     - as 1, and the cones of ``pending``, ``current_stage`` and ``ghost_*`` copied (5,379 cells)
     - -943.8 at global routing, after 9,385 buffers
     - 2,100, not kept
   * - 3
     - as 1, with the feedback kept raw (53 inputs)
     - -101.6 (66 ends)
     - 0
   * - 4
     - as 3, second synthesis (173 inputs)
     - -138.8 (134 ends)
     - 0

Run 2's copied cones were placed at the centroids of 24-way multiplexers and spread by legalization at 88% utilization, so its route overflowed. Closing the top needs either leave to size the start cells on the exchange's index paths, or the copied cones placed by timing instead of centroid. We did neither.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
   * - ``make check-eq-top-eco``: ``final.v`` against the patched RTL, with ``golden_x: free``
     - equivalent (exit 0)
     - 15 s
   * - sign-off ``equiv``, ``build/h3/so_top_eq``
     - pass
     - 117 s
   * - sign-off ``rtl``, ``build/h3/so_top_eq``
     - pass
     - 133 s

Laid out again
--------------

``make eco-top`` now runs the release's own top flow in ``build/eco/fvs_top`` on the patched copy, with the ECO'd tile's views and content stamps of its own (``build/eco/stamps``). One stage differs: ``flow/eco/top_pins.tcl`` sets all 282 signal pins from the released DEF, since placing them again from the patched netlist's connections moved 271 of them (a trial with the flow's own pin stage, ``build/me/so_top_rl``). The configuration ``signoff/fvs_top_eco.toml`` keeps ports, pins, pin order and outline, and its size goals allow the whole level.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless given)
     - Release 1.0
     - Cone copy
     - Laid out again
   * - setup WNS / TNS (ps)
     - +5.8 / 0
     - -138.8 / -5,613.8
     - +7.4 / 0
   * - hold WNS (ps), slow and fast
     - +23.5, +8.6
     - +27.3, +8.6
     - +35.1, +8.9
   * - router DRC
     - 0
     - 0
     - 0
   * - sign-off ``frozen``
     - 
     - fails placement and clock tree
     - passes (ports, pins, pin order, outline)
   * - sign-off ``equiv``
     - 
     - pass
     - pass

The slack figures are the final stage's reports (``reports/6_final_slack.rpt``) with extracted parasitics. The sign-off figures of the new layout are in ``runs/release_1_1.rst``.

Patch 25
--------

Patch ``25-speed-pass-hold`` (a flag a tile for the speed pass of a host ``SPEED`` write, found after 1.1 was first released, ``tests/hazards``) changes the top alone, so ``make eco-top`` laid the top out again from the patched copy, as above, on the unchanged ECO'd tile. The patched netlist has 36,126 cells, 16,811 of them registers (six more flags), against 36,285 cells and 16,805 registers from the same patches without patch 25 (synthesis reports; the copy without patch 25 was synthesized from commit 8c0c9b9 with the same script). Synthesis maps the rest of the logic a little differently, so the count falls by 159 cells at nearly the same area (78,190.8 against 78,194.8 um²).

The first layout (run E7) had a die of 666.576 um, 0.432 um narrower than released, and sign-off's ``frozen`` check failed its outline. The release's floorplan script sizes the west column from the top's own cells at 66%: the patched netlist's 7,835.2 um² give 56.155 um, which its grid of 0.432 um takes to 56.160 um, where release 1.0's 7,855.6 um² gave 56.592 um. The floorplan stage of the ECO (``flow/eco/top_floorplan.tcl``) now runs the release's script with the west column of the release's floorplan DEF, and stops unless the die comes out as released. With a fence one grid step narrower in a copy of that DEF it stopped (die width 666,576 DEF units, released 667,008). With it the top was laid out again (run E8): die 667.008 x 211.410 um, the column at 65.5%.

.. list-table::
   :header-rows: 1

   * - Figure (the final stage's reports, extracted parasitics)
     - 1.1 as first released (E6)
     - E7, outline not kept
     - E8
   * - slow setup WNS (ps)
     - +7.4
     - +49.8
     - +77.4
   * - slow and fast hold WNS (ps)
     - +35.1, +8.9
     - +26.0, +8.1
     - +28.0, +9.9
   * - router DRC
     - 0
     - 0
     - 0
   * - die (um)
     - 667.008 x 211.410
     - 666.576 x 211.410
     - 667.008 x 211.410

The sign-off figures of E8 are in ``runs/release_1_1.rst``.
