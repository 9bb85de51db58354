Release 1.3: faults of release 1.2 fixed
=========================================

Release 1.2 (eb3508c) failed two functional cases at the top's ports. We wrote cases for both in the top-level testbench from the integration notes, the interface and the top notes, saw each fail on release 1.2, and fixed the causes as patches 39 and 40 of ``eco/``, applied after release 1.2's patches 10 to 38. Both change the top's RTL only. The cases are in ``tests/restart_faults``, whose runner requires every fault case to show its fault on release 1.2 (``make release-1.2-src``) and to pass on the patched copy (``build/eco/src``), and both controls to pass on both (``make check-restart-faults``).

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Case, and what release 1.2 gave
     - Fix (patch)
   * - After a core reset, a run of tiles with two runners hangs unless the host writes ``CELLS`` or ``SPLIT`` again
     - ``restart_idle``, ``restart_mid_run``: no ``sched_done`` within 4,608 cycles of the start after the reset (and none within 40,000 in a longer run outside the runner). Every tile but tile 4, whose ends 1 and 2 are walls, stops after its speed pass
     - ``39-runner-layout-reset``: the top's copies of each tile's ``CELLS`` and ``SPLIT`` have no reset, as the tiles' registers have none
   * - Boundary packets right behind the recovery's ``SPEED`` write are thrown away
     - ``speed_packets``: step 0's end states carry dt ``365fb23b``, the second packet's, for ``3695217d``, and step 1 waits for a packet that never comes. ``speed_start``: the run started with the write still in the input FIFO ends at once with error ``00000020``, as documented, and the next run shows the same dt
     - ``40-discard-stream-order``: from a host ``SPEED`` write to a tile on, the decoder takes that tile's flag as clear until it reads clear or the tile's speed pass has ended

Causes
------

The top keeps a copy of each tile's ``CELLS`` and ``SPLIT`` to know which tiles hold two runners. Since patch 35 the ghost writer writes host and partner ghosts only to the ends that this copy marks as used, and the end-states packet waits only for their words. The copies were cleared by every core reset, while the tiles keep their registers, so after a reset every tile counted as one runner. Ends 1 and 2 of a two-runner tile then never got their step-0 ghosts, and every such tile waited in step 0. Patch 39 takes the reset off the copies. Both users read the same copy, so it mends both. With ``CELLS`` and ``SPLIT`` written again after the reset, release 1.2 passes ``restart_idle`` (runs of 3,078 and 3,081 cycles), which shows that the copies are the cause.

The decoder throws a boundary packet away while a tile error flag stands. The flags it reads are the tiles' flags as they come back to the west column, so a flag that a ``SPEED`` write clears still reads set for some cycles after the decoder has sent the write. In ``speed_packets`` release 1.2 threw the packet away with the header 2 to 6 cycles behind the write and kept it from 8 cycles behind (one-beat fillers put between them), so only a packet right behind the write shows it. Patch 40 marks each tile that a host ``SPEED`` write reaches from the cycle after the write, and the decoder takes that tile's flag as clear until the flag reads clear or the tile's pass has ended, whichever comes first. A packet behind the write is then kept, one ahead of it was judged while the flag stood, and a flag of a tile that the write did not reach still throws packets away (control ``speed_some_tiles``). The pass's end bounds the mark, so that a flag which a write could not clear is never hidden for longer than the pass.

Results
-------

``make check-restart-faults`` (``tests/restart_faults/run.py`` on ``build/release_1_2/src`` and ``build/eco/src``, both with the testbench of 13a12d7): 12 runs of 12 with the right outcome, exit 0, 911 s on five cores.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2
     - Patched copy
   * - ``restart_idle``
     - FAULT SHOWN (run bound)
     - PASS, runs of 3,078 and 3,077 cycles
   * - ``restart_mid_run``
     - FAULT SHOWN (run bound)
     - PASS, the cut run and a run of 3,078 cycles
   * - ``speed_packets``
     - FAULT SHOWN (output)
     - PASS, runs of 2,057 and 3,512 cycles
   * - ``speed_start``
     - FAULT SHOWN (output)
     - PASS, runs of 2,057, 452 and 3,512 cycles
   * - ``packet_ahead`` (control)
     - CONTROL PASSES
     - CONTROL PASSES
   * - ``speed_some_tiles`` (control)
     - CONTROL PASSES
     - CONTROL PASSES

On the patched copy the twelve sign-off bench runs pass (``tests/bench/run.py --source build/eco/src``), and so do release 1.2's own fault runs with release 1.1 as the faulty source: ``steps_write`` 6 of 6, ``port_faults`` 32 of 32, ``step_faults`` 32 of 32, and the hazard runs 12 of 12, each with exit 0.

Knock-out runs
--------------

Each patch was left out in turn, and the cases were run on that copy with ``--faulty-only`` (work folders under ``build/knockout13``, not a make target):

.. list-table::
   :header-rows: 1

   * - Copy
     - ``restart_idle``, ``restart_mid_run``
     - ``speed_packets``, ``speed_start``
     - Controls
   * - Release 1.2 with patch 39 only
     - pass
     - FAULT SHOWN (the second packet's dt in step 0)
     - pass
   * - Release 1.2 with patch 40 only
     - FAULT SHOWN (no ``sched_done`` within 4,608 cycles after the reset)
     - pass
     - pass

So each case needs its own patch and no other.

Layout
------

The top is laid out again from the patched copy, as in releases 1.1 and 1.2, with the released pins and west column on the released outline and the ECO'd tile's views (run E10). The tile is release 1.2's (E1a): patches 39 and 40 change no tile file, and its ECO rebuilt to the same DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Flow's final setup, slow
     - Flow's final hold, fast
     - Router violations
   * - E9 (release 1.2)
     - 36,720
     - +36.2 ps
     - +9.1 ps
     - 0
   * - E10 (release 1.3)
     - 36,471
     - +6.1 ps
     - +8.8 ps
     - 0

Cells are counted by sign-off's ``size`` check. The flow's worst setup path runs from tile 4's ``cfl_wave`` port into ``g_station[1].u_station/west_wave[19]``, the station's merge of the tiles' wave speeds, as in E9, with six hold buffers of 133 ps on it. Sign-off's own timing, which reads the same tile views, gives setup +46.2 ps and hold +8.8 ps on E10 (``runs/release_1_3.rst``).

Not run or open
---------------

- Only one lane, one geometry a fault and one point of the mid-run reset were run (``tests/restart_faults``, section Not covered).
- The recovery cases wait for quiet output in place of the poll of each tile's ``STATUS``, because the model does not know the stall count.
