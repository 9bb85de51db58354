// FP32 division rounded toward zero: radix-16 SRT, two radix-4 digits a cycle, fixed latency.
module top_srt_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,             // operands are taken at the next edge
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,

  output logic        done,              // candidates valid, 8 cycles after start was taken
  output logic [31:0] quotient_high,     // result from the digits as they stand
  output logic [31:0] quotient_low,      // result from the digits less one unit in the last place
  output logic        use_low,           // the final residual is negative, with done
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
  // 1 to 7 iterate, the last of them also rounding both candidates, and 8 gives the residual's sign.
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end
    else if (start) begin
      phase <= 4'd1;
    end
    else if (phase == 4'(ITERATIONS + 1)) begin
      phase <= 4'd0;
    end
    else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  assign done = phase == 4'(ITERATIONS + 1);

  // CLOCK GATES
  // The set-up values load only with a start. The iteration registers load at every edge while
  // a division runs, so they need no enable: after the last iteration they hold through the
  // phase that reads them, and the edge that ends it also stops their clock.
  logic setup_clk;
  logic divide_clk;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .reset_active(~rst_n),
    .gated_clk   (setup_clk)
  );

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

  // DIGIT SELECTION
  // Digits are one-hot, bit g standing for digit g - 2. The multiple that a digit subtracts is
  // ready in a register, as the complement of q d where q is positive.
  function automatic logic [4:0] select_digit(input logic [7:0] estimate, input logic [3:0][7:0] limits);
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
      return 5'b10000;
    end
    if (value >= limit_1) begin
      return 5'b01000;
    end
    if (value >= limit_0) begin
      return 5'b00100;
    end
    if (value >= limit_m1) begin
      return 5'b00010;
    end
    return 5'b00001;
  endfunction

  function automatic logic [WIDTH-1:0] pick_multiple(input logic [4:0] digit, input logic [4:0][WIDTH-1:0] choices);
    logic [WIDTH-1:0] term;
    term = '0;
    for (int guess = 0; guess < 5; guess++) begin
      term = term | (digit[guess] ? choices[guess] : '0);
    end
    return term;
  endfunction

  function automatic logic [4:0] pick_digit(input logic [4:0] first, input logic [4:0][4:0] seconds);
    logic [4:0] digit;
    digit = '0;
    for (int guess = 0; guess < 5; guess++) begin
      digit = digit | (first[guess] ? seconds[guess] : '0);
    end
    return digit;
  endfunction

  // SETUP AND ITERATION REGISTERS
  logic                  sign;
  logic                  special_nan;
  logic                  special_inf;
  logic                  special_zero;
  logic [9:0]            exponent;
  logic [WIDTH-1:0]      residual_sum;
  logic [WIDTH-1:0]      residual_carry;
  logic [4:0]            digit_a;
  logic [4:0]            digit_b;
  logic [3:0][7:0]       bounds;           // for digits 2, 1, 0 and -1
  logic [4:0][WIDTH-1:0] multiples;        // for digits -2, -1, 0, 1 and 2
  logic [23:0]           quotient;         // on-the-fly conversion of the digits so far
  logic [23:0]           quotient_less;    // the same less one unit of the last digit

  // SETUP VALUES
  logic [WIDTH-1:0]      divisor_word;
  logic [WIDTH-1:0]      first_sum;
  logic [3:0][7:0]       first_bounds;
  logic [4:0][WIDTH-1:0] first_multiples;

  assign divisor_word = WIDTH'({1'b1, divisor[22:0], 2'b00});
  assign first_sum = WIDTH'({1'b1, dividend[22:0]});
  assign first_bounds = {BOUND_2[divisor[22:20]], BOUND_1[divisor[22:20]], BOUND_0[divisor[22:20]],
                         BOUND_M1[divisor[22:20]]};
  assign first_multiples = {~(divisor_word << 1), ~divisor_word, {WIDTH{1'b0}}, divisor_word, divisor_word << 1};

  // DIGIT LOOKAHEAD
  // The two digits of an iteration are selected at the end of the one before, from its residual,
  // so that an iteration starts from registered digits. The second digit is selected for each
  // of the five first digits that may come, side by side with the first. The set-up does the
  // same from the operands for the first iteration.
  logic [WIDTH-1:0] sum_a;
  logic [WIDTH-1:0] carry_a;
  logic [WIDTH-1:0] sum_b;
  logic [WIDTH-1:0] carry_b;
  logic [4:0]       next_digit_a;
  logic [4:0]       next_digit_b;
  logic [4:0]       first_digit_a;
  logic [4:0]       first_digit_b;
  logic [4:0][4:0]  next_guess_b;
  logic [4:0][4:0]  first_guess_b;

  assign next_digit_a = select_digit(sum_b[WIDTH-3 -: 8] + carry_b[WIDTH-3 -: 8], bounds);
  assign first_digit_a = select_digit(first_sum[WIDTH-3 -: 8], first_bounds);

  for (genvar guess = 0; guess < 5; guess++) begin : g_guess
    logic [WIDTH-1:0] next_sum;
    logic [WIDTH-1:0] next_carry;
    logic [WIDTH-1:0] first_guess_sum;
    logic [WIDTH-1:0] first_guess_carry;

    top_srt_step #(
      .WIDTH(WIDTH)
    ) u_next (
      .sum_in   (sum_b),
      .carry_in (carry_b),
      .term     (multiples[guess]),
      .positive (guess >= 3),
      .sum_out  (next_sum),
      .carry_out(next_carry)
    );

    top_srt_step #(
      .WIDTH(WIDTH)
    ) u_first (
      .sum_in   (first_sum),
      .carry_in ({WIDTH{1'b0}}),
      .term     (first_multiples[guess]),
      .positive (guess >= 3),
      .sum_out  (first_guess_sum),
      .carry_out(first_guess_carry)
    );

    assign next_guess_b[guess] = select_digit(next_sum[WIDTH-3 -: 8] + next_carry[WIDTH-3 -: 8], bounds);
    assign first_guess_b[guess] = select_digit(first_guess_sum[WIDTH-3 -: 8] + first_guess_carry[WIDTH-3 -: 8],
                                               first_bounds);
  end

  assign next_digit_b = pick_digit(next_digit_a, next_guess_b);
  assign first_digit_b = pick_digit(first_digit_a, first_guess_b);

  // RADIX-16 ITERATION
  top_srt_step #(
    .WIDTH(WIDTH)
  ) u_step_a (
    .sum_in   (residual_sum),
    .carry_in (residual_carry),
    .term     (pick_multiple(digit_a, multiples)),
    .positive (digit_a[4] | digit_a[3]),
    .sum_out  (sum_a),
    .carry_out(carry_a)
  );

  top_srt_step #(
    .WIDTH(WIDTH)
  ) u_step_b (
    .sum_in   (sum_a),
    .carry_in (carry_a),
    .term     (pick_multiple(digit_b, multiples)),
    .positive (digit_b[4] | digit_b[3]),
    .sum_out  (sum_b),
    .carry_out(carry_b)
  );

  // ON-THE-FLY CONVERSION
  // The radix-16 digit 4 a + b lies in -10 to 10. A digit of 0 or more appends to the quotient,
  // a negative one borrows from the quotient less one.
  logic signed [4:0] digit_value;
  logic [3:0]        nibble;
  logic [3:0]        nibble_less;
  logic [27:0]       quotient_next;
  logic [27:0]       quotient_less_next;

  always_comb begin
    digit_value = 5'sd0;
    for (int guess = 0; guess < 5; guess++) begin
      if (digit_a[guess]) begin
        digit_value = digit_value + 5'(4 * (guess - 2));
      end
      if (digit_b[guess]) begin
        digit_value = digit_value + 5'(guess - 2);
      end
    end
  end

  assign nibble = digit_value[3:0];
  assign nibble_less = nibble - 4'd1;
  assign quotient_next = {digit_value[4] ? quotient_less : quotient, nibble};
  assign quotient_less_next = {(digit_value > 5'sd0) ? quotient : quotient_less, nibble_less};

  always_ff @(posedge setup_clk) begin
    bounds <= first_bounds;
    multiples <= first_multiples;
    sign <= dividend[31] ^ divisor[31];
    special_nan <= nan_result;
    special_inf <= inf_result;
    special_zero <= zero_result;
    divisor_bad <= divisor_nan | divisor_inf | divisor_zero;
    exponent <= 10'(dividend[30:23]) - 10'(divisor[30:23]) + 10'd127;
  end

  always_ff @(posedge divide_clk) begin
    if (start) begin
      residual_sum <= first_sum;
      residual_carry <= '0;
      digit_a <= first_digit_a;
      digit_b <= first_digit_b;
      quotient <= 24'd0;
      quotient_less <= {24{1'b1}};
    end
    else begin
      residual_sum <= sum_b;
      residual_carry <= carry_b;
      digit_a <= next_digit_a;
      digit_b <= next_digit_b;
      quotient <= quotient_next[23:0];
      quotient_less <= quotient_less_next[23:0];
    end
  end

  // ROUNDING
  // The 28-bit quotient lies in [2^25, 2^27): its leading one gives the exponent adjustment, and
  // the bits below the 24 kept are dropped, which rounds the magnitude toward zero. Both
  // candidates are rounded with the last digits, since the residual's sign picks one only later.
  function automatic logic [31:0] pack(input logic [27:0] bits, input logic [9:0] biased, input logic negative,
                                       input logic is_nan, input logic is_inf, input logic is_zero);
    logic [22:0] fraction;
    logic [9:0]  result_exponent;
    fraction = bits[26] ? bits[25:3] : bits[24:2];
    result_exponent = bits[26] ? biased : biased - 10'd1;
    if (is_nan) begin
      return 32'h7fc0_0000;
    end
    if (is_inf | (~result_exponent[9] & (result_exponent >= 10'd255))) begin
      return {negative, 8'hff, 23'd0};
    end
    if (is_zero | result_exponent[9] | (result_exponent == 10'd0)) begin
      return {negative, 31'd0};
    end
    return {negative, result_exponent[7:0], fraction};
  endfunction

  always_ff @(posedge divide_clk) begin
    quotient_high <= pack(quotient_next, exponent, sign, special_nan, special_inf, special_zero);
    quotient_low <= pack(quotient_less_next, exponent, sign, special_nan, special_inf, special_zero);
  end

  // RESIDUAL SIGN
  // A negative final residual means the digits overshot by one unit in the last place. The sign
  // needs only the carry into the top bit, which a compare of the lower bits gives.
  logic carry_in_top;

  assign carry_in_top = residual_sum[WIDTH-2:0] > ~residual_carry[WIDTH-2:0];
  assign use_low = residual_sum[WIDTH-1] ^ residual_carry[WIDTH-1] ^ carry_in_top;

endmodule
