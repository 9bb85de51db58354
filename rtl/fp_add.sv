// Single-precision adder of a solver lane, with halved sum, minimum, maximum and select.
module fp_add
  import fvs_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  add_op_t     op,
  input  logic        negate_a,
  input  logic        negate_b,
  input  logic        abs_a,
  input  logic        abs_b,
  input  logic        select,
  output logic [31:0] result
);

  // LATENCY CHECK

  initial begin
    assert (LAT_ADD == 3) else $fatal(1, "fp_add has 3 stages, LAT_ADD is %0d", LAT_ADD);
  end

  // STAGE 1: MODIFIERS, CLASSES, ORDER

  logic [31:0] left;
  logic [31:0] right;

  assign left = {(a[31] & ~abs_a) ^ negate_a, a[30:0]};
  assign right = {(b[31] & ~abs_b) ^ negate_b, b[30:0]};

  logic left_zero;
  logic right_zero;
  logic left_nan;
  logic right_nan;
  logic left_inf;
  logic right_inf;

  assign left_zero = left[30:23] == 8'd0;
  assign right_zero = right[30:23] == 8'd0;
  assign left_nan = (&left[30:23]) & (|left[22:0]);
  assign right_nan = (&right[30:23]) & (|right[22:0]);
  assign left_inf = (&left[30:23]) & ~(|left[22:0]);
  assign right_inf = (&right[30:23]) & ~(|right[22:0]);

  logic [31:0] left_flushed;
  logic [31:0] right_flushed;

  assign left_flushed = left_zero ? {left[31], 31'd0} : left;
  assign right_flushed = right_zero ? {right[31], 31'd0} : right;

  // Equal magnitudes count as left larger, so the pair needs no swap.
  logic right_larger;

  assign right_larger = left_flushed[30:0] < right_flushed[30:0];

  // Minimum, maximum and select
  logic        left_less;
  logic [31:0] minimum;
  logic [31:0] maximum;
  logic [31:0] passed;
  logic        passed_nan;

  always_comb begin
    if (left[31] != right[31]) begin
      left_less = left[31];
    end else if (left[31]) begin
      left_less = ~right_larger;
    end else begin
      left_less = right_larger;
    end
  end

  assign minimum = left_less ? left_flushed : right_flushed;
  assign maximum = left_less ? right_flushed : left_flushed;

  always_comb begin
    passed = select ? right_flushed : left_flushed;
    passed_nan = select ? right_nan : left_nan;
    if (op == ADD_MIN) begin
      passed = minimum;
      passed_nan = left_nan | right_nan;
    end
    if (op == ADD_MAX) begin
      passed = maximum;
      passed_nan = left_nan | right_nan;
    end
  end

  // Sum operands, major one of larger magnitude
  logic [31:0] major;
  logic [31:0] minor;
  logic [7:0]  distance;

  assign major = right_larger ? right_flushed : left_flushed;
  assign minor = right_larger ? left_flushed : right_flushed;
  assign distance = major[30:23] - minor[30:23];

  logic sum_nan;
  logic sum_inf;

  assign sum_nan = left_nan | right_nan | (left_inf & right_inf & (left[31] ^ right[31]));
  assign sum_inf = left_inf | right_inf;

  logic        s1_arith;
  logic        s1_half;
  logic [31:0] s1_passed;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_major;
  logic [23:0] s1_minor;
  logic [4:0]  s1_shift;

  always_ff @(posedge clk) begin
    s1_arith <= (op == ADD_SUM) | (op == ADD_HALF);
    s1_half <= op == ADD_HALF;
    s1_passed <= passed;
    s1_nan <= ((op == ADD_SUM) | (op == ADD_HALF)) ? sum_nan : passed_nan;
    s1_inf <= sum_inf;
    s1_sign <= major[31];
    s1_subtract <= left[31] ^ right[31];
    s1_exponent <= major[30:23];
    s1_major <= {~(major[30:23] == 8'd0), major[22:0]};
    s1_minor <= {~(minor[30:23] == 8'd0), minor[22:0]};
    s1_shift <= (distance > 8'd31) ? 5'd31 : distance[4:0];
  end

  // STAGE 2: ALIGN, ADD, COUNT

  // The smaller significand keeps guard and round places and a sticky bit below them.
  logic [56:0] shifted;
  logic [26:0] aligned;

  assign shifted = {s1_minor, 33'd0} >> s1_shift;
  assign aligned = {shifted[56:31], |shifted[30:0]};

  logic [27:0] total;

  assign total = s1_subtract ? {1'b0, s1_major, 3'd0} - {1'b0, aligned} : {1'b0, s1_major, 3'd0} + {1'b0, aligned};

  logic [4:0] leading;

  fp_lzc #(.WIDTH(28), .COUNT(5)) u_leading (
    .value (total),
    .count (leading)
  );

  logic        s2_arith;
  logic        s2_half;
  logic [31:0] s2_passed;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_total;
  logic [4:0]  s2_leading;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_arith <= s1_arith;
    s2_half <= s1_half;
    s2_passed <= s1_passed;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_exponent <= s1_exponent;
    s2_total <= total;
    s2_leading <= leading;
    s2_zero <= total == 28'd0;
  end

  // STAGE 3: NORMALIZE, ROUND, PACK

  logic [27:0] normalized;
  logic        sticky;
  logic        increment;
  logic [24:0] rounded;
  logic signed [9:0] exponent;

  assign normalized = s2_total << s2_leading;
  assign sticky = |normalized[2:0];
  assign increment = normalized[3] & (sticky | normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + {24'd0, increment};
  assign exponent = $signed({2'b00, s2_exponent}) + 10'sd1 - $signed({5'd0, s2_leading}) + $signed({9'd0, rounded[24]}) - $signed({9'd0, s2_half});

  logic [31:0] arith;

  always_comb begin
    if (s2_zero) begin
      arith = {s2_sign & ~s2_subtract, 31'd0};
    end else if (exponent >= 10'sd255) begin
      arith = {s2_sign, 8'hff, 23'd0};
    end else if (exponent <= 10'sd0) begin
      arith = {s2_sign, 31'd0};
    end else begin
      arith = {s2_sign, exponent[7:0], rounded[22:0]};
    end
    if (s2_arith & s2_inf) begin
      arith = {s2_sign, 8'hff, 23'd0};
    end
    if (!s2_arith) begin
      arith = s2_passed;
    end
    if (s2_nan) begin
      arith = FP_QNAN;
    end
  end

  always_ff @(posedge clk) begin
    result <= arith;
  end

endmodule
