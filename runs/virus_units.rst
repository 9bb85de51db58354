Virus power by unit at one lane
===============================

The tile at LANES = 1 was routed from the tile sources of commit c12b942 (the RTL of 4a17ca2). We ran the ratio on a copy of that layout. A second route of the same sources, from an export of fd6dd19, gave a byte-identical netlist and SPEF (``final.v`` MD5 7b43ef19...). Both runs were simulated at gate level on the routed netlist, and their power was computed with the SPEF, exactly as ``make check-virus-ratio`` does. The sustained workload is one step of 256 cells, counted from cycle 4,256 for 16,572 cycles. The virus runs 20,005 cycles. Glitch power is not simulated in either run.

::

   run                    cells (mW)   SRAMs (mW)     cycles  annotated
   sustained workload         24.623        2.393      16828     100.0%
   power virus                32.640        9.724      20005     100.0%
   virus over sustained, standard cells: 1.326 (at least 1.20)
   virus ratio: PASS

At two lanes the ratio was 1.209. Most of the virus's surplus lies outside the lanes (1.20 of 8.02 mW is in the lane), so losing a lane did not cost the margin that the review feared. The likely reason is that the shared unit, the slope unit and the SRAM path are busy every cycle of the virus at any lane count, while in the workload a single lane spreads the same step over about twice as many cycles. No per-unit figures exist at two lanes to confirm this.

The runs were ``make -j 2 check-virus-ratio POWER_THREADS=2`` and then ``make report-power-units``, both with ``POWER_TILE_DIR=build/h3/tile POWER_DIR=build/h3/power``.

Power by unit
-------------

``make report-power-units`` reports the power of every instance in both runs and adds it up by unit, using the instance names of the routed netlist. The shared unit's row includes its issue register, which sits in the tile itself. The clock tree row includes the solver clock gate. "Rest" is the tile's own logic and the buffers that layout added outside any unit. The script fails unless each run's units add up to the standard-cell and macro figures of its power report. ``make check-power-units-selftest`` shows that it does fail, once against the other run's figure (24.6228 against 32.6397 mW) and once with the lanes removed from the virus (22.7155 against 32.6397 mW), and that it passes with the reports as they are. Both runs here came out exact:

::

   sustained workload: units add up to 24.6228 mW of standard cells and 2.3934 mW of macros; the whole figure is 24.6228 and 2.3934 mW
   power virus: units add up to 32.6397 mW of standard cells and 9.7241 mW of macros; the whole figure is 32.6397 and 9.7241 mW

.. list-table::
   :header-rows: 1

   * - Unit
     - Workload (mW)
     - Share
     - Virus (mW)
     - Share
     - Virus / workload
   * - lanes
     - 8.724
     - 35.4 %
     - 9.924
     - 30.4 %
     - 1.14
   * - shared unit
     - 4.028
     - 16.4 %
     - 6.725
     - 20.6 %
     - 1.67
   * - slope unit
     - 1.266
     - 5.1 %
     - 2.360
     - 7.2 %
     - 1.86
   * - sequencer
     - 2.268
     - 9.2 %
     - 2.650
     - 8.1 %
     - 1.17
   * - port
     - 2.394
     - 9.7 %
     - 2.409
     - 7.4 %
     - 1.01
   * - SRAM requests
     - 0.543
     - 2.2 %
     - 0.972
     - 3.0 %
     - 1.79
   * - SRAM clock gates
     - 0.004
     - 0.0 %
     - 0.010
     - 0.0 %
     - 2.53
   * - MBIST
     - 0.080
     - 0.3 %
     - 0.122
     - 0.4 %
     - 1.52
   * - clock tree
     - 4.341
     - 17.6 %
     - 4.414
     - 13.5 %
     - 1.02
   * - hold buffers
     - 0.050
     - 0.2 %
     - 0.679
     - 2.1 %
     - 13.56
   * - I/O buffers
     - 0.001
     - 0.0 %
     - 0.000
     - 0.0 %
     - 0.07
   * - rest
     - 0.924
     - 3.8 %
     - 2.375
     - 7.3 %
     - 2.57
   * - standard cells
     - 24.623
     - 100 %
     - 32.640
     - 100 %
     - 1.326

The SRAM macros draw 2.393 mW and 9.724 mW and are not counted in the ratio. The I/O buffers are the only unit that is quieter in the virus. The workload drives the tile's ports (ghosts, dt and go), but the virus does not, and the specification's virus has no port traffic. Their 1 uW was left as it is.

Inside the lanes, the multiply-add is quieter
---------------------------------------------

The lanes gain only 14 %, even though every lane issues a multiply-add and an add every cycle. The lanes' breakdown by register and sub-unit shows that the multiply-add's pipeline registers draw less in the virus than in the workload:

::

   lanes                     workload  share     virus  share   ratio  surplus
   logic                        3.583  41.1%     4.305  43.4%    1.20    0.723
   u_fma                        0.976  11.2%     0.829   8.4%    0.85   -0.147
   u_regfile                    0.787   9.0%     0.819   8.3%    1.04    0.032
   u_add                        0.465   5.3%     0.568   5.7%    1.22    0.103
   fma_result_d                 0.095   1.1%     0.077   0.8%    0.82   -0.017

We counted the toggles of each register's output in both activity files. The values are toggles per bit and cycle, followed by the number of bits that never toggle in each run:

::

   u_fma.s1_product_low[]     32  0.481  0.156    0   27
   u_fma.s1_reference[]       11  0.265  0.000    2   11
   u_fma.s2_product[]         48  0.492  0.000    0   39
   u_fma.s2_addend[]          74  0.157  0.041    5   67
   u_fma.s3_magnitude[]       74  0.359  0.230    0   45
   u_fma.result[]             32  0.488  0.312    0   21

The cause lies in the virus operands of ``rtl/lane.sv`` (lines 331 to 338). ``held_fma_a`` and ``held_fma_b`` alternate between the same two values in opposite phase, so a times b is the same product every cycle. That product's exponent is the same too, which holds the FMA's product register and reference exponent still. The two values are 5/3 (0x3fd55555) and 8/3 (0x402aaaaa). These differ by exactly 1, so once they are aligned to one exponent they share every bit below the leading two. As a result, the aligned addend and the sum barely move, even though every mantissa bit of the operands toggles. The sign bits of the FMA's a and b and of the adder's a also never toggle. Six exponent bits of the adder's b (0xbf2aaaaa and 0x3e555555) never toggle either. The specification's virus asks for every operand bit to toggle. The slope unit's adder takes the same two pairs (``rtl/slope_unit.sv``, lines 128 and 129).

Proposed change
---------------

The RTL owner should replace each operand pair with a normal value and its complement. The mantissas are all zeros and all ones, and the exponents are 0x7f and 0x80, so every bit of each operand toggles, and the two values also differ in every aligned bit. In ``rtl/lane.sv``, lines 331 to 338 become:

.. code-block:: systemverilog

   // Each virus operand alternates between a normal value and its complement, with mantissas of all zeros and
   // all ones, so that every bit toggles and the product, the aligned addend and the sum differ between the two.
   always_ff @(posedge clk) begin
     if (virus) begin
       held_fma_a <= toggle ? 32'hbf80_0000 : 32'h407f_ffff;
       held_fma_b <= toggle ? 32'h3f80_0000 : 32'hc07f_ffff;
       held_fma_c <= toggle ? 32'h3fc0_0000 : 32'hc03f_ffff;
       held_add_a <= toggle ? 32'hbf80_0000 : 32'h407f_ffff;
       held_add_b <= toggle ? 32'hbf00_0000 : 32'h40ff_ffff;

In ``rtl/slope_unit.sv``, lines 128 and 129 become:

.. code-block:: systemverilog

      add_a <= toggle ? 32'hbf80_0000 : 32'h407f_ffff;
      add_b <= toggle ? 32'hbf00_0000 : 32'h40ff_ffff;

The multiply-add then computes -1 x 1 + 1.5 = 0.5 and -4 x 4 - 3 = -19 (to the last unit), and the adders compute -1 - 0.5 = -1.5 and 4 + 8 = 12. Every value is finite. We compared operand sets in an RTL simulation of the two units alone, counting the toggles of their registers. The candidates were the present pairs, random operands, 480 drawn sets of complement pairs and four sets built like the one above. With the proposed set, the multiply-add's registers toggle 237 bits a cycle, against 93 with the present operands and 173 with random operands. Its result toggles 28 of 32 bits. The adder's registers toggle 182 bits a cycle, against 180 now and 96 with random operands. The best drawn set reached 251 bits in the multiply-add, using less regular values.

The shared unit's virus operands (``rtl/fvs_tile.sv``, lines 445 and 446) use the same pair, but the unit already draws 1.67 times the workload's power. A negative operand would send its square root to the NaN path, so we propose no change there.

Trial of the change
-------------------

We applied the change to an export of fd6dd19 under our own build folder and routed it with the same flow. Synthesis gave 44,610 cells against 44,500, the router reported no violations, and the worst setup slack is 25.7 ps at the slow corner. The tile tests (``tests/tile/run.py --no-lane-counts``) passed on that copy (15 passed, 0 failed), including the March test with the virus between runs. The baseline has the unchanged sources, routed from the same export:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of c12b942
     - Trial with the change
   * - workload, standard cells (mW)
     - 24.623
     - 24.507
   * - virus, standard cells (mW)
     - 32.640
     - 35.463
   * - virus over sustained
     - 1.326
     - 1.447
   * - lanes, virus / workload
     - 1.14
     - 1.39
   * - ``u_fma`` registers, virus / workload
     - 0.85
     - 1.21
   * - ``u_regfile``, virus / workload
     - 1.04
     - 1.49
   * - slope unit, virus / workload
     - 1.86
     - 2.03
   * - ``u_fma.s2_product``, toggles a bit a cycle (workload 0.49)
     - 0.000
     - 0.479

The sustained workload's activity is the same in both columns, because only the virus operands changed. The small difference in its power comes from the placement.

Change made and final layout
----------------------------

The change went in as commit 8d31c87, with the reason in its message. On the layouts of tile run R8 and top run T13c (commit 28e167e), ``make check-virus-ratio`` gives 1.442 (virus 35.174 mW, sustained workload 24.395 mW of standard cells a tile), and ``make report-power-units`` gives this split, whose units add up to the whole figure of each run:

.. code-block:: text

   ======================== ========= ====== ========= ====== ======= ========
   unit                      workload  share     virus  share   ratio  surplus
                                 (mW)             (mW)                    (mW)
   ======================== ========= ====== ========= ====== ======= ========
   lanes                        8.558  35.1%    11.893  33.8%    1.39    3.335
   shared unit                  4.035  16.5%     6.753  19.2%    1.67    2.718
   slope unit                   1.293   5.3%     2.625   7.5%    2.03    1.332
   sequencer                    2.283   9.4%     2.716   7.7%    1.19    0.433
   port                         2.396   9.8%     2.411   6.9%    1.01    0.015
   SRAM requests                0.544   2.2%     0.997   2.8%    1.83    0.453
   SRAM clock gates             0.004   0.0%     0.010   0.0%    2.53    0.006
   MBIST                        0.079   0.3%     0.128   0.4%    1.62    0.049
   clock tree                   4.281  17.5%     4.355  12.4%    1.02    0.074
   hold buffers                 0.051   0.2%     0.623   1.8%   12.12    0.572
   I/O buffers                  0.001   0.0%     0.000   0.0%    0.04   -0.001
   fillers and taps             0.000   0.0%     0.000   0.0%       -    0.000
   rest                         0.869   3.6%     2.661   7.6%    3.06    1.793
   standard cells              24.395 100.0%    35.174 100.0%   1.442   10.779
   ======================== ========= ====== ========= ====== ======= ========

Only the I/O buffers are quieter in the virus, by 1 uW: the workload drives the tile's ports, and the virus, as the specification defines it, does not. ``make check-ir-placements`` passes at 1.25 times this virus power (at most 1.10%), and the whole sign-off of both levels ran on it (record runs S-tile-7 and S-top-6).

Not simulated and open
----------------------

- Glitch power is not simulated in either run. The simulation has no delays.
- The top-level bench's virus run passed on the final RTL in both sign-off runs; it was not repeated on the trial copy.
- Some parts of the virus stay quieter than in the workload, and the specification leaves these out. The lanes' captured rows (0.97) take no SRAM rows, and their return queue and ``shared_head_d`` (0.83) stay still, because no lane takes the shared unit's tag 7. The shared unit's valid and tag registers are constant, and a few control flags are static.
- The register file's entries toggle 0.017 times a bit a cycle in the virus and 0.018 in the workload (0.019 in the trial). The write addresses and the operand phase both repeat every 32 cycles, so each write puts the same word into an entry that it held a frame earlier. The file is not quieter than in the workload, so we propose no change here. A virus that skipped one operand flip per frame would change every write, at the cost of one cycle of operand toggling per frame.
