// Unit test of the spine station's wave-speed maximum against FP32 compares.
`timescale 1ns/1ps
module station_tb;

  localparam int COLUMN = 1;
  localparam int COLUMNS = 3;
  localparam logic [31:0] QNAN = 32'h7fc0_0000;

  // Words a tile can send, and a few that it cannot but that order the same way.
  localparam int SPECIALS = 12;
  localparam logic [SPECIALS-1:0][31:0] SPECIAL_WORDS = {
    32'h0000_0000,                          // +0
    32'h7f80_0000,                          // +inf
    QNAN,
    32'h7f7f_ffff,                          // largest normal
    32'h0080_0000,                          // smallest normal
    32'h3f80_0000,                          // 1
    32'h3f80_0001,
    32'h3fff_ffff,
    32'h4000_0000,                          // 2
    32'h0000_0001,                          // denormals, read as zero later
    32'h007f_ffff,
    32'h7f80_0001                           // another NaN with a clear sign
  };

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        lower_valid = 1'b0;
  logic [31:0] lower_wave = '0;
  logic        upper_valid = 1'b0;
  logic [31:0] upper_wave = '0;
  logic [5:0]  east_valid = '0;
  logic [30:0] east_wave = '0;
  logic [5:0]  west_valid;
  logic [30:0] west_wave;

  spine_station #(
    .COLUMN (COLUMN),
    .COLUMNS(COLUMNS)
  ) dut (
    .clk             (clk),
    .rst_pin_n       (reset_n),
    .test_mode       (1'b0),
    .west_reset_n    (reset_n),
    .east_reset_n    (),
    .tile_reset_n    (),
    .west_in_valid   (1'b0),
    .west_in_tile    (3'd0),
    .west_in_addr    (16'd0),
    .west_in_data    (64'd0),
    .bus_in_valid    (),
    .bus_in_tile     (),
    .bus_in_addr     (),
    .bus_in_data     (),
    .west_go         (1'b0),
    .west_stage      (1'b0),
    .west_parity     (1'b0),
    .west_dt_valid   (1'b0),
    .west_dt         (32'd0),
    .step_go         (),
    .step_stage      (),
    .step_parity     (),
    .step_dt_valid   (),
    .step_dt         (),
    .lower_valid     (1'b0),
    .lower_tag       (8'd0),
    .lower_data      (64'd0),
    .upper_valid     (1'b0),
    .upper_tag       (8'd0),
    .upper_data      (64'd0),
    .east_valid      (1'b0),
    .east_tag        (8'd0),
    .east_data       (64'd0),
    .west_out_valid  (),
    .west_out_tag    (),
    .west_out_data   (),
    .lower_wave_valid(lower_valid),
    .lower_wave      (lower_wave),
    .upper_wave_valid(upper_valid),
    .upper_wave      (upper_wave),
    .east_wave_valid (east_valid),
    .east_wave       (east_wave),
    .west_wave_valid (west_valid),
    .west_wave       (west_wave)
  );

  always #0.476 clk = ~clk;

  int errors = 0;
  int checks = 0;

  function automatic bit is_nan(logic [31:0] word);
    return (word[30:23] == 8'hff) && (word[22:0] != 23'd0);
  endfunction

  // The larger of two words by FP32 compare, NaN above every number.
  function automatic logic [31:0] fp_larger(logic [31:0] first, logic [31:0] second);
    if (is_nan(first)) return first;
    if (is_nan(second)) return second;
    return ($bitstoshortreal(first) >= $bitstoshortreal(second)) ? first : second;
  endfunction

  function automatic logic [31:0] random_word();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 4) return SPECIAL_WORDS[$urandom_range(0, SPECIALS - 1)];
    if (pick < 6) return {1'b0, 8'($urandom_range(100, 140)), 23'($urandom)};
    return {1'b0, 31'($urandom)};
  endfunction

  // One cycle of inputs; the result is checked after the station's register.
  task automatic apply(logic new_lower_valid, logic [31:0] new_lower, logic new_upper_valid, logic [31:0] new_upper,
                       logic [5:0] new_east_valid, logic [31:0] new_east);
    logic [31:0] want;
    logic [5:0]  want_valid;
    @(negedge clk);
    lower_valid = new_lower_valid;
    lower_wave = new_lower;
    upper_valid = new_upper_valid;
    upper_wave = new_upper;
    east_valid = new_east_valid;
    east_wave = new_east[30:0];
    want = new_east_valid != 6'd0 ? new_east : 32'd0;
    if (new_lower_valid) want = fp_larger(want, new_lower);
    if (new_upper_valid) want = fp_larger(want, new_upper);
    want_valid = new_east_valid | (6'(new_lower_valid) << COLUMN) | (6'(new_upper_valid) << (COLUMN + COLUMNS));
    @(negedge clk);
    checks++;
    if (is_nan(want) ? !is_nan({1'b0, west_wave}) : ({1'b0, west_wave} != want)) begin
      $display("FAIL lower %b %h, upper %b %h, east %b %h: station %h, want %h", new_lower_valid, new_lower,
               new_upper_valid, new_upper, new_east_valid, new_east, west_wave, want);
      errors++;
    end
    if (west_valid != want_valid) begin
      $display("FAIL valid bits %b, want %b", west_valid, want_valid);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    // Every ordered pair of the special words, on each two of the three inputs.
    for (int first = 0; first < SPECIALS; first++) begin
      for (int second = 0; second < SPECIALS; second++) begin
        apply(1'b1, SPECIAL_WORDS[first], 1'b1, SPECIAL_WORDS[second], 6'd0, 32'd0);
        apply(1'b1, SPECIAL_WORDS[first], 1'b0, SPECIAL_WORDS[second], 6'b000100, SPECIAL_WORDS[second]);
        apply(1'b0, SPECIAL_WORDS[first], 1'b1, SPECIAL_WORDS[first], 6'b100000, SPECIAL_WORDS[second]);
      end
    end

    // A tile without a new speed does not count, however large its stale word.
    apply(1'b0, QNAN, 1'b0, 32'h7f80_0000, 6'd0, 32'd0);
    apply(1'b0, QNAN, 1'b1, 32'h3f80_0000, 6'd0, 32'd0);
    apply(1'b1, 32'h0000_0000, 1'b0, 32'h7f80_0000, 6'd0, 32'd0);

    // Random words on random inputs.
    for (int index = 0; index < 20000; index++) begin
      logic [5:0] east_bits;
      east_bits = 6'($urandom_range(0, 1) ? ($urandom & 6'b100100) : 0);
      apply(1'($urandom), random_word(), 1'($urandom), random_word(), east_bits, east_bits != 0 ? random_word() : 32'd0);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
