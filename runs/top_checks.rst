Checks of the top seen to fail (T7)
===================================

The floorplan check was run on a copy of the T6 DEF in which tile 3 stands upright (DEF ``N``), tile 4 sits 3 um further north and ``sched_done`` is moved to the north edge:

.. code-block:: text

   FAIL upper row orientation: g_tile\[3\].u_tile N, g_tile\[4\].u_tile FS, g_tile\[5\].u_tile FS (want FS)
   FAIL upper row aligned: y [124.47, 127.47]
   FAIL channel spine beside g_tile\[4\].u_tile: 12.990 um (limit 10)
   FAIL pins on the west edge: 1 elsewhere, such as sched_done
   21 passed, 4 failed

It exited with 1. On the unchanged DEF it gives ``25 passed, 0 failed``.

The SDC check (``make check-top-sdc``) was run in func mode with a copy of the constraints that lacks the output delays of ``sched_done``:

.. code-block:: text

   Warning: There is 1 output port missing set_output_delay.
     sched_done
   Warning: There is 1 unconstrained endpoint.
     sched_done
   sdc func: 2 clocks, 2 check_setup findings

The session ended in an error. With the committed constraints both modes give ``0 check_setup findings``.
