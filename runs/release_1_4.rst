Release 1.4
===========

Release 1.4 is the frozen RTL of release 1.0 with patches 10 to 41 of ``eco/``: release 1.3's (10 to 40) and the fix of release 1.3's fault at the meeting face of two and three lanes (41, ``runs/fixes_1_4.rst``). Patch 41 is generated away at one lane, so the layouts are release 1.3's. In the working build, ``make eco-tile eco-top`` with the patch gave the synthesized tile netlist, the ECO edit list, the ECO'd tile's final DEF and netlist, the synthesized top netlist and the top's final DEF and netlist byte-identical to the same build without it.

The run
-------

A new checkout of 8c204f1, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` from 00:08 to 01:36. It built release 1.0's tile, applied the ECO, signed off ``fvs_tile_eco`` (S-tile-19), built release 1.0's top, laid the patched top out again, signed off ``fvs_top_eco`` (S-top-16), both under the release bars, and ran the project's own checks on the layouts (``make own-checks-eco``). Every figure that sign-off records is the same as release 1.3's, so the ``record`` checks passed on the figures of ``runs/signoff.csv`` and no record run was made.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2773 s
   PASS  drc          3 of 3 items passed, 3011 s
           note: the deck ran on 295 of the die's 1474 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fvs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's, from the same run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1441 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvs_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, from the same run:

.. code-block:: text

   virus over sustained, standard cells: 1.442 (at least 1.20)
   IR at every placement: PASS
   fvs_tile      49808    41459     6351     1998    4.0%
   fvs_top       74855    62948     7420     4487    6.0%
   flat func slow: setup worst 7.5 ps, tns 0.0 ps, 0 ends; hold worst 16.4 ps, tns 0.0 ps, 0 ends; pass
   flat func fast: setup worst 331.4 ps, tns 0.0 ps, 0 ends; hold worst 6.4 ps, tns 0.0 ps, 0 ends; pass

The whole reports are ``runs/signoff/fvs_tile_eco_release.txt`` and ``runs/signoff/fvs_top_eco_release.txt``, which replace release 1.3's (in the history at 85c6d2f).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (S-tile-18, S-top-15)
     - Release 1.4 (S-tile-19, S-top-16)
   * - Tile setup and hold, slow and fast corner
     - +35.4 ps, +6.3 ps
     - +35.4 ps, +6.3 ps
   * - Top setup and hold
     - +46.2 ps, +8.8 ps
     - +46.2 ps, +8.8 ps
   * - Tile and top synthesized cells
     - 44,775 and 36,471
     - 44,775 and 36,471
   * - Step at 256 cells, one lane
     - 16,671 cycles
     - 16,671 cycles
   * - IR drop at the virus power, tile and top
     - 0.36%, 0.77%
     - 0.36%, 0.77%

Mutants
-------

The tile's draw left the survivors of release 1.3's draw, with the same numbers and changes (12, 29, 94, 97, 101, 102, 105 and 108). The top's draw changed where ``tile_seq_sweep.sv`` changed. Top 94 (``written_count``), 101 (row readiness of a lane that has written nothing, release 1.3's top 100) and 104 (``run_window`` without the flags, release 1.3's top 103) are release 1.3's survivors under new numbers or lines, and 2, 23, 27 and 91 are unchanged.

Top 96 is new: ``split_done`` inverted where a lane that is held or idles keeps it, so every idle frame of a wait flips it. At one lane a wait of an odd number of frames before the runner split, or any wait at the split's face-only iteration itself, drops that iteration, and the first cell of the second runner is computed without its left face. No run of sign-off's bench catches it. A tile case in which only end 2's stage-2 ghost comes late (``tile 24 cells, stage-2 ghost of end 2 late, split stall``) kills it: ``make check-tile-mutants`` applies it by hand and requires mismatching rows in that case.

Hand-off
--------

``make handoff check-handoff`` then built the hand-off views in the same checkout and read back 35 of 35 items, from 01:36 to 01:42.

Not checked
-----------

- The deck of sign-off's ``drc`` read 40 of the tile's 200 windows and 295 of the top's 1,474 in this run, as in every draw.
- Two and three lanes, where the fix acts, are not laid out or signed off. They are checked in simulation only (``runs/fixes_1_4.rst``).
