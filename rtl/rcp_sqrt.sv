// Shared pipelined divider and square root of gamma times x for the lanes of a tile.
module rcp_sqrt
  import fvs_pkg::*;
#(
  parameter int TAG = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           issue_valid,
  input  shared_op_t     op,
  input  logic [31:0]    x,
  input  logic [31:0]    y,
  input  logic [31:0]    gamma,
  input  logic [TAG-1:0] issue_tag,
  output logic           result_valid,
  output logic [31:0]    result,
  output logic [TAG-1:0] result_tag
);

  localparam int STAGES = 16;
  localparam int LAST_STEP_STAGE = 14;

  // LATENCY CHECK

  initial begin
    assert (LAT_SHARED == STAGES) else $fatal(1, "rcp_sqrt has %0d stages, LAT_SHARED is %0d", STAGES, LAT_SHARED);
  end

  // VALID AND TAG

  logic           valid [1:STAGES];
  logic [TAG-1:0] tag   [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= issue_valid;
      for (int stage = 2; stage <= STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= issue_tag;
    for (int stage = 2; stage <= STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  assign result_valid = valid[STAGES];
  assign result_tag = tag[STAGES];

  // STAGE 1: CLASSES, PRODUCT SLICES

  logic zero_x;
  logic zero_y;
  logic zero_g;
  logic inf_x;
  logic inf_y;
  logic inf_g;
  logic nan_x;
  logic nan_y;
  logic nan_g;

  assign zero_x = x[30:23] == 8'd0;
  assign zero_y = y[30:23] == 8'd0;
  assign zero_g = gamma[30:23] == 8'd0;
  assign inf_x = (&x[30:23]) & ~(|x[22:0]);
  assign inf_y = (&y[30:23]) & ~(|y[22:0]);
  assign inf_g = (&gamma[30:23]) & ~(|gamma[22:0]);
  assign nan_x = (&x[30:23]) & (|x[22:0]);
  assign nan_y = (&y[30:23]) & (|y[22:0]);
  assign nan_g = (&gamma[30:23]) & (|gamma[22:0]);

  logic [23:0] significand_g;
  logic [23:0] significand_x;

  assign significand_g = {1'b1, gamma[22:0]};
  assign significand_x = {1'b1, x[22:0]};

  logic              s1_root;
  logic [31:0]       s1_product_low;
  logic [31:0]       s1_product_middle;
  logic [31:0]       s1_product_high;
  logic signed [9:0] s1_product_exponent;
  logic              s1_product_sign;
  logic              s1_product_nan;
  logic              s1_product_inf;
  logic              s1_product_zero;
  logic [22:0]       s1_dividend;
  logic [22:0]       s1_divisor;
  logic signed [9:0] s1_quotient_exponent;
  logic              s1_quotient_sign;
  logic              s1_quotient_nan;
  logic              s1_quotient_inf;
  logic              s1_quotient_zero;

  always_ff @(posedge clk) begin
    s1_root <= op == SHARED_SQRTG;
    s1_product_low <= significand_g * significand_x[7:0];
    s1_product_middle <= significand_g * significand_x[15:8];
    s1_product_high <= significand_g * significand_x[23:16];
    s1_product_exponent <= $signed({2'd0, gamma[30:23]}) + $signed({2'd0, x[30:23]}) - 10'sd127;
    s1_product_sign <= gamma[31] ^ x[31];
    s1_product_nan <= nan_g | nan_x | (zero_g & inf_x) | (inf_g & zero_x);
    s1_product_inf <= inf_g | inf_x;
    s1_product_zero <= zero_g | zero_x;
    s1_dividend <= x[22:0];
    s1_divisor <= y[22:0];
    s1_quotient_exponent <= $signed({2'd0, x[30:23]}) - $signed({2'd0, y[30:23]}) + 10'sd126;
    s1_quotient_sign <= x[31] ^ y[31];
    s1_quotient_nan <= nan_x | nan_y | (zero_x & zero_y) | (inf_x & inf_y);
    s1_quotient_inf <= inf_x | zero_y;
    s1_quotient_zero <= zero_x | inf_y;
  end

  // STAGE 2: ROUNDED PRODUCT, ROOT START, FIRST QUOTIENT STEPS

  logic [47:0]       product;
  logic              product_top;
  logic [23:0]       product_significand;
  logic              product_round;
  logic              product_sticky;
  logic [24:0]       product_rounded;
  logic signed [9:0] product_exponent;

  assign product = {16'd0, s1_product_low} + {8'd0, s1_product_middle, 8'd0} + {s1_product_high, 16'd0};
  assign product_top = product[47];
  assign product_significand = product_top ? product[47:24] : product[46:23];
  assign product_round = product_top ? product[23] : product[22];
  assign product_sticky = product_top ? |product[22:0] : |product[21:0];
  assign product_rounded = {1'b0, product_significand} + {24'd0, product_round & (product_sticky | product_significand[0])};
  assign product_exponent = s1_product_exponent + $signed({9'd0, product_top}) + $signed({9'd0, product_rounded[24]});

  // The radicand keeps the product's sign and flush, so a flushed negative product gives -0.
  logic radicand_zero;
  logic radicand_inf;
  logic root_nan;

  assign radicand_zero = ~s1_product_inf & (s1_product_zero | (product_exponent <= 10'sd0));
  assign radicand_inf = ~s1_product_zero & (s1_product_inf | (product_exponent >= 10'sd255));
  assign root_nan = s1_product_nan | (s1_product_sign & ~radicand_zero);

  // An odd biased exponent leaves the radicand in [1, 2), an even one doubles it into [2, 4).
  logic [25:0]       root_remainder;
  logic signed [9:0] root_exponent;

  assign root_remainder = product_exponent[0] ? {2'b00, product_rounded[22:0], 1'b0} : {({1'b1, product_rounded[22:0], 2'b00} - 26'h100_0000)};
  assign root_exponent = (product_exponent + 10'sd127) >>> 1;

  logic [25:0] first_remainder;
  logic [25:0] first_quotient;
  logic [25:0] second_remainder;
  logic [25:0] second_quotient;

  rcp_sqrt_step #(.INDEX(0)) u_step_0 (
    .remainder      ({2'b00, 1'b1, s1_dividend}),
    .quotient       (26'd0),
    .divisor        (s1_divisor),
    .root           (1'b0),
    .remainder_next (first_remainder),
    .quotient_next  (first_quotient)
  );

  rcp_sqrt_step #(.INDEX(1)) u_step_1 (
    .remainder      (first_remainder),
    .quotient       (first_quotient),
    .divisor        (s1_divisor),
    .root           (1'b0),
    .remainder_next (second_remainder),
    .quotient_next  (second_quotient)
  );

  // STAGES 2 TO 14: RECURRENCE

  // Stage s holds 2s - 2 quotient digits, or the leading one and 2s - 4 root digits.
  generate
    for (genvar stage = 2; stage <= LAST_STEP_STAGE; stage++) begin : g_stage
      localparam int DIGITS = 2 * stage - 2;

      logic [25:0]       remainder;
      logic [DIGITS-1:0] quotient;
      logic [22:0]       divisor;
      logic              root;
      logic signed [9:0] exponent;
      logic              sign;
      logic              nan;
      logic              inf;
      logic              zero;

      if (stage == 2) begin : g_start
        always_ff @(posedge clk) begin
          remainder <= s1_root ? root_remainder : second_remainder;
          quotient <= s1_root ? 2'b01 : second_quotient[1:0];
          divisor <= s1_divisor;
          root <= s1_root;
          exponent <= s1_root ? root_exponent : s1_quotient_exponent;
          sign <= s1_root ? s1_product_sign : s1_quotient_sign;
          nan <= s1_root ? root_nan : s1_quotient_nan;
          inf <= s1_root ? radicand_inf : s1_quotient_inf;
          zero <= s1_root ? radicand_zero : s1_quotient_zero;
        end
      end else begin : g_steps
        logic [25:0] middle_remainder;
        logic [25:0] middle_quotient;
        logic [25:0] final_remainder;
        logic [25:0] final_quotient;

        rcp_sqrt_step #(.INDEX(2 * stage - 4)) u_step_even (
          .remainder      (g_stage[stage-1].remainder),
          .quotient       (26'(g_stage[stage-1].quotient)),
          .divisor        (g_stage[stage-1].divisor),
          .root           (g_stage[stage-1].root),
          .remainder_next (middle_remainder),
          .quotient_next  (middle_quotient)
        );

        rcp_sqrt_step #(.INDEX(2 * stage - 3)) u_step_odd (
          .remainder      (middle_remainder),
          .quotient       (middle_quotient),
          .divisor        (g_stage[stage-1].divisor),
          .root           (g_stage[stage-1].root),
          .remainder_next (final_remainder),
          .quotient_next  (final_quotient)
        );

        always_ff @(posedge clk) begin
          remainder <= final_remainder;
          quotient <= final_quotient[DIGITS-1:0];
          divisor <= g_stage[stage-1].divisor;
          root <= g_stage[stage-1].root;
          exponent <= g_stage[stage-1].exponent;
          sign <= g_stage[stage-1].sign;
          nan <= g_stage[stage-1].nan;
          inf <= g_stage[stage-1].inf;
          zero <= g_stage[stage-1].zero;
        end
      end
    end
  endgenerate

  // STAGE 15: ROUNDING DECISION

  // A quotient of 1 or more has one digit more than the significand and round bit need.
  logic [25:0] digits;
  logic        digits_top;
  logic        remainder_left;

  assign digits = g_stage[LAST_STEP_STAGE].quotient;
  assign digits_top = digits[25];
  assign remainder_left = |g_stage[LAST_STEP_STAGE].remainder;

  logic [23:0]       s15_significand;
  logic              s15_increment;
  logic signed [9:0] s15_exponent;
  logic              s15_sign;
  logic              s15_nan;
  logic              s15_inf;
  logic              s15_zero;

  always_ff @(posedge clk) begin
    s15_significand <= digits_top ? digits[25:2] : digits[24:1];
    s15_increment <= digits_top ? digits[1] & (digits[0] | remainder_left | digits[2]) : digits[0] & (remainder_left | digits[1]);
    s15_exponent <= g_stage[LAST_STEP_STAGE].exponent + $signed({9'd0, digits_top});
    s15_sign <= g_stage[LAST_STEP_STAGE].sign;
    s15_nan <= g_stage[LAST_STEP_STAGE].nan;
    s15_inf <= g_stage[LAST_STEP_STAGE].inf;
    s15_zero <= g_stage[LAST_STEP_STAGE].zero;
  end

  // STAGE 16: ROUND AND PACK

  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;
  logic [31:0]       packed_result;

  assign rounded = {1'b0, s15_significand} + {24'd0, s15_increment};
  assign rounded_exponent = s15_exponent + $signed({9'd0, rounded[24]});

  always_comb begin
    if (rounded_exponent >= 10'sd255) begin
      packed_result = {s15_sign, 8'hff, 23'd0};
    end else if (rounded_exponent <= 10'sd0) begin
      packed_result = {s15_sign, 31'd0};
    end else begin
      packed_result = {s15_sign, rounded_exponent[7:0], rounded[22:0]};
    end
    if (s15_zero) begin
      packed_result = {s15_sign, 31'd0};
    end
    if (s15_inf) begin
      packed_result = {s15_sign, 8'hff, 23'd0};
    end
    if (s15_nan) begin
      packed_result = FP_QNAN;
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
