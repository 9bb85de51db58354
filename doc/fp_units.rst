FP32 arithmetic units
=====================

Each solver lane has one fused multiply-add (``fp_fma``) and one adder (``fp_add``), and the lanes of a tile share one divider and square root (``rcp_sqrt``). All three are free-running pipelines on ``clk`` with one issue per cycle and a fixed latency. Operands applied in cycle t give their result in cycle t + latency, and the last of the stages drives the output. The arithmetic is that of the Drumfish-FVS specification (section Arithmetic): binary32 words, round to nearest even, denormal inputs read as zeros of their sign, flush to zero after rounding with an unbounded exponent, and the canonical NaN ``0x7fc00000`` for every NaN result.

.. list-table::
   :header-rows: 1

   * - Unit
     - Package constant
     - Latency
     - Reset
   * - ``fp_fma``
     - ``LAT_FMA``
     - 5
     - none
   * - ``fp_add``
     - ``LAT_ADD``
     - 3
     - none
   * - ``rcp_sqrt``
     - ``LAT_SHARED``
     - 16
     - ``rst_n`` clears the valid bits only

Each unit asserts at the start of simulation that its stage count equals the package constant, so a change to the package without a change to the pipeline stops simulation at time 0.

Shared conventions
------------------

We handle special operands beside the datapath. Each unit classifies its operands in the first stage (zero when the exponent field is 0, infinity, NaN), sets the hidden bit of every significand to 1 and lets zeros pass through the datapath as garbage or as forced zeros. Flags for NaN and infinity, and the sign of an infinite result, travel with the operation and override the packed result in the last stage.

Rounding is the same in every unit. The datapath delivers a normalized 24-bit significand, a round bit and a sticky bit, with an exponent held in a signed word wide enough that it never wraps. We add one when the round bit is set and either the sticky bit or the last significand bit is set. A carry out of the significand raises the exponent by one, and its fraction bits are then already zero. After rounding, a biased exponent of 255 or more gives infinity and one of 0 or less gives a zero with the sign of the exact result.

Fused multiply-add
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``a``, ``b``, ``c``
     - 32
     - operands of ``(-1)^negate_product * a * b + (-1)^negate_addend * c``
   * - ``negate_product``, ``negate_addend``
     - 1
     - sign flips of the product and of the addend
   * - ``result``
     - 32
     - rounded once, 5 cycles later

A plain product is an FMA with ``c = 0x80000000``. Then a zero product gets the sign of the product, because -0 added to either zero keeps that zero's sign.

The sum is formed exactly in a 74-bit window. The product of the two significands lies in bits 47:0. The addend's significand starts at bits 73:50, two places above the largest product, and is shifted right by ``ea + eb - ec - 100`` places. The shift is limited to 0..74, and addend bits that leave the window collect in a sticky bit. A distance of 0 or less means that the whole product lies at least two places below the addend's last place, so we keep the addend at the top. The product's exact position then no longer matters, because it can only set the sticky bit and, in a subtraction, lower the sum by less than a quarter unit, which rounds the same from any of those positions. The window's exponent reference is then ``ec`` instead of ``ea + eb - 100``. A zero product is forced to 0 in stage 2 and also puts the addend at the top, so that ``c`` passes exactly. A zero addend has a zero significand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Classes and special results, three 24 x 8 slices of the significand product, exponent reference and alignment distance
   * - 2
     - Product from the three slices (48 bits), addend shifted into the window with its sticky bit
   * - 3
     - Product plus or minus addend and addend minus product, both 75 bits wide, with the positive one kept as the magnitude
   * - 4
     - Leading-zero count of the magnitude (a tree of halves), left shift, exponent less the count, sticky bit from the bits below the round place
   * - 5
     - Rounding, overflow and flush, zero sign, special results, packing

Stage 3 forms both differences so that a negative sum needs no second pass. When addend bits were lost below the window, the true difference is smaller than the window's by less than one unit, so the carry-in of the subtraction is dropped and the sticky bit stays set. The sum can then only be positive, because a shifted-out addend is smaller than the product. An exact zero sum gets +0 after a subtraction and the common sign of both terms otherwise.

Adder
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``a``, ``b``
     - 32
     - operands before their modifiers
   * - ``op``
     - 3
     - ``ADD_SUM``, ``ADD_HALF``, ``ADD_MIN``, ``ADD_MAX`` or ``ADD_SEL``
   * - ``abs_a``, ``abs_b``, ``negate_a``, ``negate_b``
     - 1
     - sign cleared, then flipped, before the operation
   * - ``select``
     - 1
     - ``ADD_SEL`` gives the modified ``b`` when set and the modified ``a`` when clear
   * - ``result``
     - 32
     - 3 cycles later

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Modifiers and classes, magnitude compare of the flushed operands and swap so that the major operand is never the smaller one, exponent distance, minimum, maximum and select
   * - 2
     - Minor significand shifted right with guard, round and sticky places, 28-bit sum or difference, leading-zero count
   * - 3
     - Left shift, rounding, exponent adjust (less one for ``ADD_HALF``), overflow and flush, packing, choice between the arithmetic and the passed word

Because the operands are ordered by magnitude, a difference is never negative. A massive cancellation can only happen when the exponents differ by one place or less, and then no bit has been shifted past the guard place, so three extra places are enough for exact rounding. ``ADD_HALF`` rounds the exact sum and then lowers the exponent by one. This is one rounding of the half sum, because scaling by two commutes with rounding when the exponent is unbounded, and the overflow and flush tests see the halved exponent.

``ADD_MIN`` and ``ADD_MAX`` order the flushed operands with -0 below +0 and return the chosen flushed word, or the NaN if either operand is a NaN. ``ADD_SEL`` returns the chosen modified word, flushed to a signed zero if it is denormal and replaced by the NaN if it is a NaN, like every other result. These three are done in stage 1 and carried to the output.

Divider and square root
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``issue_valid``, ``issue_tag``
     - 1, ``TAG``
     - an issue and its tag (``TAG`` defaults to 4)
   * - ``op``
     - 1
     - ``SHARED_DIV`` gives ``x / y``, ``SHARED_SQRTG`` gives ``sqrt(gamma * x)``
   * - ``x``, ``y``, ``gamma``
     - 32
     - operands (``y`` is unused by the root and ``gamma`` by the quotient)
   * - ``rst_n``
     - 1
     - synchronous, active low, clears the valid pipeline only
   * - ``result_valid``, ``result``, ``result_tag``
     - 1, 32, ``TAG``
     - 16 cycles after the issue

The data stages have no reset and compute every cycle. A result is meaningful only when ``result_valid`` is set. An issue in a cycle before which ``rst_n`` is sampled low, and every issue still in the pipeline at that sample, comes out with ``result_valid`` clear.

Both operations use one radix-2 restoring recurrence in fixed point with units of 2^-24. The partial remainder ``w`` has 26 bits (two integer places), and a step forms ``2w - T`` in 28 bits. A digit of 1 is taken, and the difference kept, when there is no borrow. Otherwise the digit is 0 and ``2w`` is kept. The final remainder is never negative, so the sticky bit is simply ``w != 0``.

- Division starts with ``w = mx / 2`` and ``T = my`` for every step. The 26 steps give the digits q0 to q25 of a quotient in (1/2, 2).
- The square root starts from the rounded product ``t``. An odd biased exponent leaves its significand in [1, 2), and an even one doubles it into [2, 4). The recurrence then starts with ``Q = 1`` and ``w = x - 1``, and digit j + 1 is tried against ``T = 2Q + 2^-(j+1)``. The partial root ``Q`` is the digit register itself, so ``T`` is that register shifted by a constant of each step with one bit set below it. The 24 steps give the root digits after its leading one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Classes and special results of both operations, three 24 x 8 slices of ``gamma * x``, quotient exponent ``ex - ey + 126``
   * - 2
     - Product from the slices, rounded, with flush and overflow, as the radicand ``t``. Root start values, root exponent ``(et + 127) / 2`` rounded down. Division steps 0 and 1, which only a quotient uses
   * - 3 to 14
     - Steps 2 to 25, two a stage, shared by both operations
   * - 15
     - Significand, round and sticky from the digits (one more digit when the quotient is 1 or more), decision to round up, final exponent
   * - 16
     - Increment, overflow and flush, special results, packing

Stage s holds 2s - 2 digits, so no register is constant even where synthesis keeps every register. The root takes its first digit only in stage 3, which gives stage 2 time to round the product while the divider takes its first two steps.

Special cases of the quotient are x/0 as a signed infinity for finite nonzero x, 0/0 and inf/inf as NaN, and finite/inf as a signed zero. Those of the root follow the rounded product: a flushed product gives a zero of the product's sign (so -0 for a tiny negative product), +inf gives +inf, and a negative nonzero product or an invalid product (0 x inf, a NaN operand) gives the NaN.

Size and timing
---------------

We synthesized each unit alone against the ASAP7 slow-corner Liberty (RVT and LVT, SS), with the platform's usual cells kept out (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``), registers kept at their own polarity, and high effort. The clock was 952 ps with 200 ps of uncertainty, which leaves room for placement, wires and a 5% derate. The operands arrived 80 ps after the clock edge at the registers, as from a register of the lane. Synthesis spends every spare picosecond on area, so each unit ends near the 752 ps aim by construction. We therefore also give the ideal-clock timing and a run with a 652 ps aim.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Latest arrival, layout estimate (ps)
     - Latest arrival, ideal clocks (ps)
     - Worst stage
   * - ``fp_add``
     - 1,261
     - 211
     - 165.4
     - 725
     - 731
     - 3 (``s2_leading`` to ``result``)
   * - ``fp_fma``
     - 3,923
     - 445
     - 511.7
     - 725
     - 738
     - 2 (``s1_product_low`` to ``s2_product``)
   * - ``rcp_sqrt``
     - 8,646
     - 1,300
     - 1,140.4
     - 725
     - 747
     - 9 (two recurrence steps)

Arrival times count from the launching clock edge and include the register's clock-to-output delay (68 to 130 ps). The logic of the worst stage is therefore at most about 680 ps. Under ideal clocks, with wires taken from fan-out and no repair, the worst stage needs 777 ps including setup (``rcp_sqrt`` stage 9), which leaves 175 ps of the period rather than the 200 ps that were asked for. The layout estimate meets the aim in every stage.

With a 652 ps aim (300 ps uncertainty) every unit still met timing, at 1,298 cells for the adder, 4,368 for the FMA and 9,947 for the shared unit. Every stage therefore has at least 100 ps of headroom that synthesis traded for area. With the tile's register rules (every register kept under its own name), the counts were 1,282, 3,883 and 8,618.

The size targets were about 2,000 cells for the adder, 6,000 to 8,000 for the FMA and 4,500 for the shared unit. The first two are well inside. The shared unit is about twice its estimate, and most of the difference is in registers:

- 1,300 registers, and about one inverter each, because the library's flip-flops have inverted outputs only and the registers must keep their polarity (2,036 inverters in all);
- 26 restoring steps at about 170 cells each (measured on a trial stage of two steps), because every step needs a full 28-bit subtraction before its digit is known;
- the remaining 1,600 cells or so, mostly the product of ``gamma * x`` and its rounding.

Three restoring steps in a stage missed the 752 ps aim by some 50 ps (804 ps in a trial stage). A redundant (carry-save) radix-2 recurrence would fit three or four steps in a stage and cost about half the logic of a step. We estimate it would save about 20% of the unit, for a final carry-propagate remainder and on-the-fly digit conversion that we have not built.

Verification
------------

``tests/fp/reference.py`` computes every operation exactly with Python integers and rounds once, with its own code for the sum, the product, the quotient (long division with a remainder) and the root (integer square root). It agrees with NumPy's float32 arithmetic wherever results are normal, and with a separate rational-number rounding on FMA and halved sums in the flush range. The same file draws the test vectors from a fixed seed. Besides uniform and normal operands, the draws include these families:

- signed zeros, denormals, infinities, quiet and signalling NaNs of either sign, and the largest and smallest normals;
- exact cancellation, and cancellation one to four units away;
- sums and products that tie, in both directions of the even rule;
- results that round up into the next binade, results that flush to zero or reach the smallest normal, and results that overflow;
- exponent differences of 22 to 200 places, and products nudged by an addend up to 70 places below them (sticky subtraction);
- ``ADD_MIN``, ``ADD_MAX`` and ``ADD_SEL`` on pairs of signed zeros, denormals and NaNs;
- roots of exact squares, quotients that are exact, and division by powers of two;
- shared-unit issues without valid (one in ten on top of the count), two cycles of reset halfway through, and four at the start.

``tests/fp/run.py`` writes 200,000 vectors per operation into ``build/fp/`` (400,000 for the FMA, half of them plain products with ``c = -0``), builds the three testbenches with Verilator and runs them. Each testbench reads its vectors with ``$readmemh``, applies one a cycle, and compares the result bit for bit at the package latency. ``rcp_sqrt`` also has its valid bit and tag checked. Each testbench ends with ``N passed, N failed`` and stops with ``$fatal`` on any mismatch.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Vectors
     - Result
   * - ``tb_fp_fma``
     - 400,000
     - 400,000 passed
   * - ``tb_fp_add``
     - 1,000,000
     - 1,000,000 passed
   * - ``tb_rcp_sqrt``
     - 440,000 (and 4 issues under reset)
     - 440,004 passed

We planted four faults, one at a time, and each made the run fail: rounding ties up instead of to even in the adder (25,704 misses), a root trial term one place off (129,630), a dropped remainder sticky bit in the shared unit (46,498), and a subtraction that ignored lost addend bits in the FMA (2,923). The last one first showed only 31 misses, so we added the family of products on a tie point with a far addend. Each testbench also builds and passes, on the full vector sets, in the project's four-state simulator.

``run.py --model`` compares the reference with the lane model (``model/fp32.py``) on the same vectors. The two agree on every FMA, sum, halved sum, minimum, maximum, quotient and root. They also agree on ``ADD_SEL``, after the unit was changed to flush denormal words and return the canonical NaN on select as well (it passed the word unchanged at first, and 33,971 of 200,000 vectors differed).

Not done
--------

- The shared unit is about twice its size target (see above).
- No equivalence check of the netlists against the RTL, and no simulation of a netlist.
- No timing after placement: the figures above are synthesis estimates of each unit alone.
