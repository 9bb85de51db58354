// FP32 division rounded toward zero: radix-16 SRT, two radix-4 digits a cycle, fixed latency.
module top_srt_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,             // operands are taken at the next edge
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,

  output logic        done,              // quotient valid, 10 cycles after start was taken
  output logic [31:0] quotient,
  output logic        divisor_bad        // divisor NaN, infinite or zero
);

  localparam int WIDTH = 30;             // residual, two's complement, units of 2^-26
  localparam int ITERATIONS = 7;         // 14 radix-4 digits, 28 quotient bits

  // SELECTION CONSTANTS
  // Lower bounds, in sixteenths, of the residual estimate for digits 2, 1, 0 and -1, one set for
  // each eighth of the divisor range [1/2, 1). They keep the residual within 2/3 of the divisor
  // with a carry-save estimate of four fraction bits.
  localparam logic [7:0][7:0] BOUND_2  = {8'sd22,  8'sd20,  8'sd20,  8'sd18,  8'sd16,  8'sd15,  8'sd14,  8'sd12};
  localparam logic [7:0][7:0] BOUND_1  = {8'sd8,   8'sd8,   8'sd6,   8'sd6,   8'sd4,   8'sd4,   8'sd4,   8'sd4};
  localparam logic [7:0][7:0] BOUND_0  = {-8'sd8,  -8'sd8,  -8'sd8,  -8'sd8,  -8'sd6,  -8'sd6,  -8'sd6,  -8'sd4};
  localparam logic [7:0][7:0] BOUND_M1 = {-8'sd24, -8'sd22, -8'sd20, -8'sd20, -8'sd18, -8'sd16, -8'sd15, -8'sd13};

  // PHASE
  // 1 to 7 iterate, 8 takes the residual sign, 9 forms the quotient, 10 holds it for one cycle.
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end
    else if (start) begin
      phase <= 4'd1;
    end
    else if (phase == 4'd10) begin
      phase <= 4'd0;
    end
    else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  assign done = phase == 4'd10;

  logic divide_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | (phase != 4'd0)),
    .test_enable (scan_en),
    .reset_active(~rst_n),
    .gated_clk   (divide_clk)
  );

  // OPERANDS
  logic        dividend_zero;
  logic        dividend_inf;
  logic        dividend_nan;
  logic        divisor_zero;
  logic        divisor_inf;
  logic        divisor_nan;
  logic        nan_result;
  logic        inf_result;
  logic        zero_result;

  // Denormal operands are read as zeros of their sign.
  assign dividend_zero = dividend[30:23] == 8'd0;
  assign dividend_inf = (dividend[30:23] == 8'hff) & (dividend[22:0] == 23'd0);
  assign dividend_nan = (dividend[30:23] == 8'hff) & (dividend[22:0] != 23'd0);
  assign divisor_zero = divisor[30:23] == 8'd0;
  assign divisor_inf = (divisor[30:23] == 8'hff) & (divisor[22:0] == 23'd0);
  assign divisor_nan = (divisor[30:23] == 8'hff) & (divisor[22:0] != 23'd0);

  assign nan_result = dividend_nan | divisor_nan | (dividend_inf & divisor_inf) | (dividend_zero & divisor_zero);
  assign inf_result = ~nan_result & (dividend_inf | divisor_zero);
  assign zero_result = ~nan_result & ~inf_result & (divisor_inf | dividend_zero);

  // SETUP AND ITERATION REGISTERS
  logic             sign;
  logic             special_nan;
  logic             special_inf;
  logic             special_zero;
  logic [9:0]       exponent;
  logic [WIDTH-1:0] residual_sum;
  logic [WIDTH-1:0] residual_carry;
  logic [27:0]      digits_plus;
  logic [27:0]      digits_minus;
  logic             residual_negative;

  // DIGIT SELECTION
  // The bounds for the divisor, and the five multiples that a digit subtracts, are set up with
  // the operands, so that each step only compares and selects.
  logic [3:0][7:0]       bounds;           // for digits 2, 1, 0 and -1
  logic [4:0][WIDTH-1:0] multiples;        // for digits 2, 1, 0, -1 and -2

  localparam logic [4:0][3:0] DIGITS = {4'b10_00, 4'b01_00, 4'b00_00, 4'b00_01, 4'b00_10};

  function automatic logic [3:0] select_digit(input logic [7:0] estimate, input logic [3:0][7:0] limits);
    logic signed [7:0] value;
    logic signed [7:0] limit_2;
    logic signed [7:0] limit_1;
    logic signed [7:0] limit_0;
    logic signed [7:0] limit_m1;
    value = estimate;
    limit_2 = limits[3];
    limit_1 = limits[2];
    limit_0 = limits[1];
    limit_m1 = limits[0];
    if (value >= limit_2) begin
      return 4'b10_00;
    end
    if (value >= limit_1) begin
      return 4'b01_00;
    end
    if (value >= limit_0) begin
      return 4'b00_00;
    end
    if (value >= limit_m1) begin
      return 4'b00_01;
    end
    return 4'b00_10;
  endfunction

  // RADIX-16 ITERATION
  // The first digit is selected while the second is selected for each of the five first digits
  // that may come, so the two selections run side by side.
  logic [3:0]            digit_a;
  logic [3:0]            digit_b;
  logic [4:0][3:0]       guess_b;
  logic [4:0][WIDTH-1:0] guess_sum;
  logic [4:0][WIDTH-1:0] guess_carry;
  logic [WIDTH-1:0]      sum_a;
  logic [WIDTH-1:0]      carry_a;
  logic [WIDTH-1:0]      term_b;
  logic [WIDTH-1:0]      sum_b;
  logic [WIDTH-1:0]      carry_b;
  logic [7:0]            estimate_a;

  assign estimate_a = residual_sum[WIDTH-3 -: 8] + residual_carry[WIDTH-3 -: 8];
  assign digit_a = select_digit(estimate_a, bounds);

  for (genvar guess = 0; guess < 5; guess++) begin : g_guess
    logic [7:0] estimate;

    top_srt_step #(
      .WIDTH(WIDTH)
    ) u_step (
      .sum_in   (residual_sum),
      .carry_in (residual_carry),
      .term     (multiples[guess]),
      .positive (guess >= 3),
      .sum_out  (guess_sum[guess]),
      .carry_out(guess_carry[guess])
    );

    assign estimate = guess_sum[guess][WIDTH-3 -: 8] + guess_carry[guess][WIDTH-3 -: 8];
    assign guess_b[guess] = select_digit(estimate, bounds);
  end

  always_comb begin
    sum_a = '0;
    carry_a = '0;
    digit_b = '0;
    term_b = '0;
    for (int guess = 0; guess < 5; guess++) begin
      if (digit_a == DIGITS[guess]) begin
        sum_a = sum_a | guess_sum[guess];
        carry_a = carry_a | guess_carry[guess];
        digit_b = digit_b | guess_b[guess];
      end
    end
    for (int guess = 0; guess < 5; guess++) begin
      if (digit_b == DIGITS[guess]) begin
        term_b = multiples[guess];
      end
    end
  end

  top_srt_step #(
    .WIDTH(WIDTH)
  ) u_step_b (
    .sum_in   (sum_a),
    .carry_in (carry_a),
    .term     (term_b),
    .positive (digit_b[3:2] != 2'd0),
    .sum_out  (sum_b),
    .carry_out(carry_b)
  );

  // SETUP VALUES
  logic [WIDTH-1:0] divisor_word;

  assign divisor_word = WIDTH'({1'b1, divisor[22:0], 2'b00});

  always_ff @(posedge divide_clk) begin
    if (start) begin
      bounds <= {BOUND_2[divisor[22:20]], BOUND_1[divisor[22:20]], BOUND_0[divisor[22:20]],
                 BOUND_M1[divisor[22:20]]};
      multiples <= {~(divisor_word << 1), ~divisor_word, {WIDTH{1'b0}}, divisor_word, divisor_word << 1};
    end
  end

  always_ff @(posedge divide_clk) begin
    if (start) begin
      sign <= dividend[31] ^ divisor[31];
      special_nan <= nan_result;
      special_inf <= inf_result;
      special_zero <= zero_result;
      divisor_bad <= divisor_nan | divisor_inf | divisor_zero;
      exponent <= 10'(dividend[30:23]) - 10'(divisor[30:23]) + 10'd127;
      residual_sum <= WIDTH'({1'b1, dividend[22:0]});
      residual_carry <= '0;
      digits_plus <= '0;
      digits_minus <= '0;
    end
    else if ((phase >= 4'd1) & (phase <= 4'(ITERATIONS))) begin
      residual_sum <= sum_b;
      residual_carry <= carry_b;
      digits_plus <= {digits_plus[23:0], digit_a[3:2], digit_b[3:2]};
      digits_minus <= {digits_minus[23:0], digit_a[1:0], digit_b[1:0]};
    end
  end

  // RESIDUAL SIGN
  // A negative final residual means the digits overshot by one unit in the last place.
  logic [WIDTH-1:0] residual;

  assign residual = residual_sum + residual_carry;

  always_ff @(posedge divide_clk) begin
    if (phase == 4'd8) begin
      residual_negative <= residual[WIDTH-1];
    end
  end

  // QUOTIENT
  // The 28-bit quotient lies in [2^25, 2^27): its leading one gives the exponent adjustment, and
  // the bits below the 24 kept are dropped, which rounds the magnitude toward zero.
  logic [27:0] quotient_bits;
  logic [22:0] fraction;
  logic [9:0]  result_exponent;
  logic [31:0] packed_result;

  assign quotient_bits = digits_plus - digits_minus - 28'(residual_negative);
  assign fraction = quotient_bits[26] ? quotient_bits[25:3] : quotient_bits[24:2];
  assign result_exponent = quotient_bits[26] ? exponent : exponent - 10'd1;

  always_comb begin
    if (special_nan) begin
      packed_result = 32'h7fc0_0000;
    end
    else if (special_inf | (~result_exponent[9] & (result_exponent >= 10'd255))) begin
      packed_result = {sign, 8'hff, 23'd0};
    end
    else if (special_zero | result_exponent[9] | (result_exponent == 10'd0)) begin
      packed_result = {sign, 31'd0};
    end
    else begin
      packed_result = {sign, result_exponent[7:0], fraction};
    end
  end

  always_ff @(posedge divide_clk) begin
    if (phase == 4'd9) begin
      quotient <= packed_result;
    end
  end

endmodule
