Functional ECO of the tile for release 1.1
==========================================

The tile of release 1.1 is the routed tile of release 1.0 with the sequencer's error recovery patched in. Two patches of ``eco/`` change the tile: ``20-tile-wave-maxima`` clears the wave maxima on a speed-pass start, and ``24-tile-ghost-versions`` clears the ghost versions on the same start. The tile was not laid out again. We copied only the fan-in cones of the changed registers from the patched RTL's netlist into the routed database, and swept the gates that the old cones left without a load.

Method
------

``make eco-tile`` runs every step into ``build/eco/fvs_tile``:

#. The patched copy of the sources (``build/eco/src``) is synthesized with the release's script, which gives the netlist that sign-off's ``files.synth`` names.
#. ``scripts/eco_cones.py`` compares every register input and output port of the routed 1.0 netlist with the patched netlist, with register outputs, ports and SRAM outputs paired by name as shared leaves. A pair with the same structure (buffers, inverter pairs, pin order and polarity taken out) is equal. Every other pair goes into one miter, which ABC sweeps, and each output that the sweep leaves is solved on its own. No pair was left undecided. The changed registers must equal the committed list ``eco/fvs_tile.registers``, and a list with one register missing was seen to fail. The script then writes the edit list of the cones to copy and of the old cones' gates to sweep.
#. ``flow/eco/tile.tcl`` opens ``build/fvs_tile/6_final.odb``, removes the fill and locks every start cell for the whole session. It sources the edit list, places the new cells at the centroid of their pins, legalizes them, and removes the wires of each net whose pins changed. Incremental global routing follows, then repair of the ECO's own cells and nets (every other cell and net is dont_touch for the round), detailed routing, and an antenna check.
#. The flow's own ``flow/tile/final.tcl``, ``flow/tile/views.tcl`` (one corner a session) and GDS command run on the ECO's folder, so the files there have the names and layout of ``build/fvs_tile``. The scan chains keep their order, and ``scan_chains.txt`` is written again by the script with the same flops.

Changed registers
-----------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Patch
   * - ``u_seq/wave_max``
     - 62
     - 20
   * - ``u_seq/wave_ends``
     - 4
     - 20
   * - ``u_port/ghost_valid``
     - 8
     - 24

Of the 19,475 compared inputs, 12,451 were equal by structure and 6,950 were proved equal by the sweep. The 74 others were shown to differ, each by a solver's counterexample.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells copied from the patched netlist
     - 469
     - ``logs/eco_cones.log``
   * - buffers added by the repair
     - 19
     - ``logs/eco.log`` (RSZ-0040)
   * - cells added
     - 488
     - sign-off ``frozen``
   * - cells removed (swept)
     - 157 of 446 candidates
     - sign-off ``frozen``
   * - cells resized, start cells moved
     - 0, 0
     - sign-off ``frozen``
   * - nets rerouted
     - 998
     - sign-off ``frozen``

The repair started from a setup slack of -2.2 ps at global routing, on a copied cone. It added 19 buffers and sized 251 of the copied cells. In an earlier run, which locked the start cells only while the new ones were legalized, 16 start cells moved by up to 0.65 um, so the session now keeps them locked until it saves.

Timing and routing
------------------

Slack is from each final stage's report (``reports/6_final_slack.rpt``), with extracted parasitics. The worst paths lie outside the ECO, so no figure moved.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS, 1.0 (ps)
     - Setup WNS / TNS, ECO (ps)
     - Hold WNS / TNS, 1.0 (ps)
     - Hold WNS / TNS, ECO (ps)
   * - slow
     - 28.7 / 0
     - 28.7 / 0
     - 16.4 / 0
     - 16.4 / 0
   * - fast
     - 237.1 / 0
     - 237.1 / 0
     - 6.4 / 0
     - 6.4 / 0
   * - typical
     - 190.9 / 0
     - 190.9 / 0
     - 10.7 / 0
     - 10.7 / 0

Detailed routing ended with 0 violations, the router's check of the final database found none, and the antenna check found no net or pin over its ratio.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
   * - ``make check-eq-tile-eco``: ``final.v`` against the patched RTL
     - equivalent (exit 0)
     - 20 s
   * - sign-off ``equiv``, ``build/h3/so_tile_eq``
     - pass
     - 48 s
   * - sign-off ``rtl``, ``build/h3/so_tile_eq``
     - pass, 179 of 29,533 points on random cycles
     - 377 s

The equivalence job of the routed 1.0 netlist against the patched RTL was also run once (``build/h3/eq/tile``). It ended without an answer (exit 2), so it could not list the changed registers, and the comparison above replaced it.

Open
----

* The ``frozen`` check of ``signoff/fvs_tile_eco.toml`` (``build/h3/so_tile_frozen``) fails on placement, with the 157 swept cells as removed. Ports, pins, pin order, outline and clock tree pass. Its ``except`` list is empty and its ECO size goals are at 0, so the configuration still has to take the figures above.
* No sign-off check but ``equiv``, ``rtl`` and ``frozen`` was run on the ECO'd tile.
