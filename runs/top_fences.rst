Fences for the top's placement (T1 to T3)
=========================================

The top's cells belong in two places: the west column and the spine beside each tile column. We first fenced the column alone (an inclusive region over it, holding every cell not named as a station). The stations' registers then sat at the mouth of the spine (x from 38 to 100 um) instead of beside their tiles. The netlist was flat, so the stations' gates had lost the station's name and were fenced into the column with the rest, and they pulled the registers west.

With a fence for each station as well, the placer treated every fence as closed to other cells. The buffers that repair adds for long nets found no room in the spine or the column:

.. code-block:: text

   [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 615 driver(s) or their loads

The fix has three parts. The fences stand only through global placement and are removed before repair and legalization. Synthesis keeps ``spine_station`` as a module, so that each station's gates carry its name. A cell whose loads all lie in one tile column joins that column's station, which brings the tiles' reset registers beside their pins.

All runs are on the stand-in top and stand-in tile (172.8 x 86.4 um), at placement with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - WNS (ps)
     - Note
   * - T1
     - column only
     - -384.2
     - stations at the spine's mouth
   * - T2
     - column and stations, through repair
     - -2000.9
     - no room for repair buffers, largest move in legalization 224 um
   * - T3a
     - lifted after global placement
     - -792.3
     - station gates still in the column
   * - T3b
     - as T3a, stations kept as modules
     - -154.9
     - worst path ``scan_out[1]`` against a 420 ps budget in func

T3b also set the scan ports' budget in func to 0, since they idle there and only their wires need timing. The stand-in's wave-speed chain ran east, away from the column, and once turned to run west the stand-in placed at -21.6 ps. That change is in the stand-in, not in the flow.
