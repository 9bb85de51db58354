// Single-precision fused multiply-add of a solver lane, rounded once.
module fp_fma
  import fvs_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic [31:0] result
);

  // LATENCY CHECK

  initial begin
    assert (LAT_FMA == 5) else $fatal(1, "fp_fma has 5 stages, LAT_FMA is %0d", LAT_FMA);
  end

  // STAGE 1: CLASSES, PRODUCT SLICES, ALIGNMENT DISTANCE

  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic inf_a;
  logic inf_b;
  logic inf_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign zero_c = c[30:23] == 8'd0;
  assign inf_a = (&a[30:23]) & ~(|a[22:0]);
  assign inf_b = (&b[30:23]) & ~(|b[22:0]);
  assign inf_c = (&c[30:23]) & ~(|c[22:0]);
  assign nan_a = (&a[30:23]) & (|a[22:0]);
  assign nan_b = (&b[30:23]) & (|b[22:0]);
  assign nan_c = (&c[30:23]) & (|c[22:0]);

  logic product_sign;
  logic addend_sign;
  logic product_zero;
  logic product_inf;
  logic special_nan;
  logic special_inf;

  assign product_sign = a[31] ^ b[31] ^ negate_product;
  assign addend_sign = c[31] ^ negate_addend;
  assign product_zero = zero_a | zero_b;
  assign product_inf = inf_a | inf_b;
  assign special_nan = nan_a | nan_b | nan_c | (product_inf & product_zero) | (product_inf & inf_c & (product_sign ^ addend_sign));
  assign special_inf = product_inf | inf_c;

  // The hidden bits are set even for zeros, whose products are forced to 0 in stage 2.
  // Three slices of the product are summed in stage 2, to leave stage 1 time for its operands.
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [31:0] product_low;
  logic [31:0] product_middle;
  logic [31:0] product_high;

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign product_low = significand_a * significand_b[7:0];
  assign product_middle = significand_a * significand_b[15:8];
  assign product_high = significand_a * significand_b[23:16];

  // The sum window holds the product in bits 47:0 and the addend at 73:50 when unshifted.
  logic signed [10:0] product_exponent;
  logic signed [10:0] distance;
  logic               addend_on_top;
  logic signed [10:0] reference;
  logic [6:0]         shift;

  assign product_exponent = $signed({3'd0, a[30:23]}) + $signed({3'd0, b[30:23]}) - 11'sd100;
  assign distance = product_exponent - $signed({3'd0, c[30:23]});
  assign addend_on_top = product_zero | (~zero_c & (distance <= 11'sd0));
  assign reference = addend_on_top ? $signed({3'd0, c[30:23]}) : product_exponent;

  always_comb begin
    if (addend_on_top | (distance <= 11'sd0)) begin
      shift = 7'd0;
    end else if (distance >= 11'sd74) begin
      shift = 7'd74;
    end else begin
      shift = distance[6:0];
    end
  end

  logic [31:0]        s1_product_low;
  logic [31:0]        s1_product_middle;
  logic [31:0]        s1_product_high;
  logic [23:0]        s1_addend;
  logic [6:0]         s1_shift;
  logic signed [10:0] s1_reference;
  logic               s1_product_zero;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_product_low <= product_low;
    s1_product_middle <= product_middle;
    s1_product_high <= product_high;
    s1_addend <= zero_c ? 24'd0 : {1'b1, c[22:0]};
    s1_shift <= shift;
    s1_reference <= reference;
    s1_product_zero <= product_zero;
    s1_product_sign <= product_sign;
    s1_addend_sign <= addend_sign;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_inf_sign <= product_inf ? product_sign : addend_sign;
  end

  // STAGE 2: PRODUCT, ADDEND ALIGNMENT

  logic [47:0] product;

  assign product = s1_product_zero ? 48'd0 : {16'd0, s1_product_low} + {8'd0, s1_product_middle, 8'd0} + {s1_product_high, 16'd0};

  logic [97:0] shifted;

  assign shifted = {s1_addend, 74'd0} >> s1_shift;

  logic [47:0]        s2_product;
  logic [73:0]        s2_addend;
  logic               s2_sticky;
  logic signed [10:0] s2_reference;
  logic               s2_product_sign;
  logic               s2_addend_sign;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_product <= product;
    s2_addend <= shifted[97:24];
    s2_sticky <= |shifted[23:0];
    s2_reference <= s1_reference;
    s2_product_sign <= s1_product_sign;
    s2_addend_sign <= s1_addend_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: SUM AND ITS MAGNITUDE

  // Both differences are formed, so a negative sum needs no second pass.
  // Bits of the addend lost below the window lower a difference by less than
  // one unit, so its carry-in is dropped and the sticky bit stays set.
  logic        subtract;
  logic [74:0] forward;
  logic [74:0] backward;
  logic        negative;

  assign subtract = s2_product_sign ^ s2_addend_sign;
  assign forward = {27'd0, s2_product} + (subtract ? {1'b1, ~s2_addend} : {1'b0, s2_addend}) + {74'd0, subtract & ~s2_sticky};
  assign backward = {1'b0, s2_addend} - {27'd0, s2_product};
  assign negative = forward[74];

  logic [73:0]        s3_magnitude;
  logic               s3_sticky;
  logic               s3_sign;
  logic               s3_subtract;
  logic signed [10:0] s3_reference;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= negative ? backward[73:0] : forward[73:0];
    s3_sticky <= s2_sticky;
    s3_sign <= negative ? s2_addend_sign : s2_product_sign;
    s3_subtract <= subtract;
    s3_reference <= s2_reference;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // STAGE 4: NORMALIZE

  logic [6:0]  leading;
  logic [73:0] normalized;

  fp_lzc #(.WIDTH(74), .COUNT(7)) u_leading (
    .value (s3_magnitude),
    .count (leading)
  );

  assign normalized = s3_magnitude << leading;

  logic [23:0]        s4_significand;
  logic               s4_round;
  logic               s4_sticky;
  logic signed [10:0] s4_exponent;
  logic               s4_zero;
  logic               s4_sign;
  logic               s4_subtract;
  logic               s4_nan;
  logic               s4_inf;
  logic               s4_inf_sign;

  always_ff @(posedge clk) begin
    s4_significand <= normalized[73:50];
    s4_round <= normalized[49];
    s4_sticky <= s3_sticky | (|normalized[48:0]);
    s4_exponent <= s3_reference - $signed({4'd0, leading});
    s4_zero <= ~normalized[73];
    s4_sign <= s3_sign;
    s4_subtract <= s3_subtract;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // STAGE 5: ROUND AND PACK

  logic               increment;
  logic [24:0]        rounded;
  logic signed [10:0] exponent;

  assign increment = s4_round & (s4_sticky | s4_significand[0]);
  assign rounded = {1'b0, s4_significand} + {24'd0, increment};
  assign exponent = s4_exponent + $signed({10'd0, rounded[24]});

  logic [31:0] packed_result;

  always_comb begin
    if (s4_zero) begin
      packed_result = {s4_sign & ~s4_subtract, 31'd0};
    end else if (exponent >= 11'sd255) begin
      packed_result = {s4_sign, 8'hff, 23'd0};
    end else if (exponent <= 11'sd0) begin
      packed_result = {s4_sign, 31'd0};
    end else begin
      packed_result = {s4_sign, exponent[7:0], rounded[22:0]};
    end
    if (s4_inf) begin
      packed_result = {s4_inf_sign, 8'hff, 23'd0};
    end
    if (s4_nan) begin
      packed_result = FP_QNAN;
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
