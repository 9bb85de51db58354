Meeting-face rows at two and three lanes
========================================

Release 1.3 gives wrong end states at two and three lanes when a ghost wait falls beside the meeting face. The one-lane build, which is the one laid out, is not affected. Release 1.4 fixes it with patch 41 of ``eco/``, which is generated away at one lane.

Cause
-----

Lane 1 and the up lane below it (lane 0 at two lanes, lane 2 at three) meet at the face between cells B - 1 and B. Each lane's last slope item forms the half-slopes of the row across that face, and reads a row two cells into the other segment: lane 1's item of row B - 1 reads row B - 2, and the up lane's item of row B reads row B + 1. The other lane forms the same half-slopes with its own iteration of that row's neighbour, a frame or two before, and rewrites the row about nine frames after that iteration issues.

A ghost wait issues idle frames in every lane while the iterations in flight go on writing. When it falls between the other lane's iteration and the last item, the write lands first and the item reads the current stage's row. The readiness rule lets the read through, since it checks that the previous stage has written the row and not that this stage has not yet rewritten it. The repeated half-slopes are wrong, the face at the meeting face is computed from them, and the end cell beside it carries the error into the step's end states. The wait comes from a partner ghost at the runner end one cell from the meeting face, fed from a row that the partner tile writes late in its stage.

The same wait between the two lanes' last cells, which issue one frame apart at three lanes and at odd ``CELLS`` with two lanes, would let one lane's face read the other lane's rewritten last row.

Fix
---

Patch 41 changes ``tile_seq_sweep.sv`` only:

- A meeting lane's last slope item is left out when it reads three rows. The other lane has always formed the same half-slopes in an earlier frame, from rows that nothing had rewritten yet. An item that reads a ghost is kept, since its rows are the two beside the face and patch 36 releases the ghost's version at the second of the two lanes' reads.
- The lane that reaches its last cell first idles until the other lane's last cell can issue in the same frame. The lanes' iteration counts differ by at most one, so no stage gets longer.

At one lane both rules are generated away. ``make eco-tile eco-top`` with the patch gave the same synthesized tile netlist, ECO edit list, ECO'd tile DEF and netlist, synthesized top netlist and top DEF and netlist as release 1.3, byte for byte.

Runs
----

The cases are in ``tests/meeting_faults`` (``make check-meeting-faults``). A monitor bound into every tile sequencer prints each read of a primitive row that the same stage has already rewritten.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.3 with patch 41
   * - ``tests/meeting_faults``, 15 fault cases
     - 15 show wrong end states beside the meeting face, with a read of a rewritten row in the watched tile
     - 15 pass, no read of a rewritten row, every tile's rows equal the model's after every step
   * - ``tests/meeting_faults``, 6 controls
     - pass
     - pass
   * - ``tests/tile/run.py --lanes 2``, ``--lanes 3``
     - not run
     - 12 of 12, 13 of 13
   * - ``tests/bench/run.py --lanes 2``
     - workload step 8,416 cycles (four runs)
     - 12 of 12, workload step 8,416 cycles
   * - ``tests/step_faults``, fixed side (three-lane cases included)
     - not run
     - 32 runs as required

Some lines of the runs on release 1.3:

.. code-block:: text

   FAULT SHOWN faulty lanes2_24_13 (2 lanes): end 1 of step 2: 3f96e049 3fe4ee57 47ca0e46 for 3f96e05c 3fe50671 47ca0e6c;
     3 reads of rewritten rows in tile 0, the first in step 0 stage 2: lane 1 slope item of row 11 reads row 10 of lane 0
   FAULT SHOWN faulty lanes3_14_9 (3 lanes): end 9 of step 1: 3f9b65d1 407bbe47 47ca7292 for 3f9b6589 407b95c9 47ca720f;
     1 reads of rewritten rows in tile 2, the first in step 1 stage 2: lane 1 slope item of row 7 reads row 6 of lane
   PASS fixed lanes2_24_13 (2 lanes): every packet equals the model's; no read of a rewritten row in tile 0;
     monitor rows equal the model's after steps 0,1,2 (4 s)
   42 runs, 0 with the wrong outcome, 0 unjudged, 906 s

The words differ from the ones first reported for these inputs, since the cases start from the model's smooth intake and exhaust states and not from the same rows.

Not covered
-----------

- No case shows a face that reads a rewritten row. The alignment of the last cells closes that order by construction, and no geometry found puts a new ghost read between the two last cells at three lanes.
- Only partner ghosts make the wait in the cases. A late host boundary packet can make the same wait.
- Random cases of the reported shape showed the fault in 9 of 12 seeds at two lanes and 4 of 12 at three. The others had no wait inside the window, or a rewritten row that did not change the half-slope. The first three failing seeds of each count are kept as cases.
- Two and three lanes are still not laid out or signed off.
