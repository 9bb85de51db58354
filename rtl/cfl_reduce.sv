// CFL reduction: largest wave speed of the six tiles and the host ghosts, then dt for every tile.
module cfl_reduce #(
  parameter int STATIONS = 3                 // spine stations between a tile and this unit
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RUN
  input  logic             run_start,
  input  logic             run_active,
  input  logic             enable,           // no error has stopped the run
  input  logic [15:0]      steps,

  // TILE WAVE SPEEDS, merged by the spine stations
  input  logic [5:0]       wave_valid,       // tiles whose speed is in wave
  input  logic [30:0]      wave,             // FP32 word with a clear sign, compared as an integer

  // HOST GHOST SPEEDS
  input  logic             speed_ready,
  input  logic [31:0]      speed_key,
  output logic             speed_take,

  // CONFIGURATION
  input  logic [31:0]      cfl_dx,
  input  logic [31:0]      dt_max,

  // TIME STEP
  output logic             dt_valid,         // to the first spine station
  output logic [31:0]      dt,
  output logic             dt_error,         // CFL error, with dt_valid
  output logic             final_collected   // the last step's speeds have come in
);

  localparam int LIMIT = 17;                 // cycles from the last speed to the tiles' dt registers

  // HOST SPEED REGISTER
  // The host speeds come as an order key. Keys of +0 and above carry bit 31, and their low bits
  // are then the word itself, or a NaN for the NaN key. Lower keys cannot raise the maximum,
  // which starts at +0, and become +0 here.
  logic        speed_valid_q;
  logic [30:0] speed_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speed_valid_q <= 1'b0;
      speed_word <= 31'd0;
    end
    else begin
      speed_valid_q <= speed_take;
      speed_word <= (speed_take & speed_key[31]) ? speed_key[30:0] : 31'd0;
    end
  end

  // REDUCTION STATE
  // Reduction r gives dt(r): r = 0 takes the speed pass, r = n + 1 the speeds of step n, both
  // with the host ghost speeds of step r. The reduction of the last step only takes its speeds.
  logic [16:0] reduction;
  logic [5:0]  collected;
  logic        speed_in;
  logic        need_speed;
  logic [30:0] largest;
  logic        launch;

  assign need_speed = reduction < {1'b0, steps};
  assign final_collected = reduction > {1'b0, steps};
  assign speed_take = run_active & need_speed & ~speed_in & ~speed_valid_q & speed_ready;

  // RUNNING MAXIMUM
  // The three words are compared as integers, as the stations do, and all pairs at once.
  logic        wave_over_speed;
  logic        wave_over_largest;
  logic        speed_over_largest;
  logic [30:0] largest_next;

  assign wave_over_speed = wave >= speed_word;
  assign wave_over_largest = wave >= largest;
  assign speed_over_largest = speed_word >= largest;

  always_comb begin
    if (wave_over_speed & wave_over_largest) begin
      largest_next = wave;
    end
    else if (~wave_over_speed & speed_over_largest) begin
      largest_next = speed_word;
    end
    else begin
      largest_next = largest;
    end
  end

  logic [5:0] collected_next;
  logic       speed_in_next;
  logic       complete;
  logic       clear;

  assign collected_next = collected | wave_valid;
  assign speed_in_next = speed_in | speed_valid_q;
  assign complete = run_active & ~launch & (&collected_next) & (speed_in_next | ~need_speed);
  assign clear = launch | (complete & ~need_speed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end
    else begin
      launch <= complete & need_speed & enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | run_start | clear) begin
      collected <= 6'd0;
      speed_in <= 1'b0;
      largest <= 31'd0;
    end
    else begin
      collected <= collected_next;
      speed_in <= speed_in_next;
      largest <= largest_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | run_start) begin
      reduction <= 17'd0;
    end
    else if (clear) begin
      reduction <= reduction + 17'd1;
    end
  end

  // DIVISION
  logic        quotient_done;
  logic [31:0] quotient_high;
  logic [31:0] quotient_low;
  logic        use_low;
  logic        divisor_bad;

  top_srt_divide u_divide (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (launch),
    .dividend     (cfl_dx),
    .divisor      ({1'b0, largest}),
    .done         (quotient_done),
    .quotient_high(quotient_high),
    .quotient_low (quotient_low),
    .use_low      (use_low),
    .divisor_bad  (divisor_bad)
  );

  // CAP
  // DT_MAX is configuration, so its key and tests are registered ahead of their use. A denormal
  // cap is read as a zero of its sign.
  logic [31:0] cap_key_next;
  logic [31:0] cap_key;
  logic        cap_nan;
  logic        cap_bad;
  logic [31:0] cap_word;

  top_speed_key u_cap_key (
    .valid(1'b1),
    .value(dt_max),
    .key  (cap_key_next)
  );

  always_ff @(posedge clk) begin
    cap_key <= cap_key_next;
    cap_nan <= cap_key_next == 32'hffff_ffff;
    cap_bad <= (dt_max[30:23] == 8'd0) | (dt_max[30:23] == 8'hff);
    cap_word <= (dt_max[30:23] == 8'd0) ? {dt_max[31], 31'd0} : dt_max;
  end

  // OUTPUT REGISTER
  // Both rounded quotients are capped side by side, and the residual's sign picks one last.
  logic [1:0][31:0] capped_dt;
  logic [1:0]       capped_bad;

  for (genvar candidate = 0; candidate < 2; candidate++) begin : g_cap
    logic [31:0] quotient;
    logic [31:0] quotient_key;
    logic        quotient_nan;
    logic        quotient_bad;
    logic        cap_smaller;
    logic [31:0] result;

    assign quotient = (candidate == 0) ? quotient_high : quotient_low;

    // The quotient is canonical, so its key needs no case for denormals, and the top fraction
    // bit tells a NaN from an infinity.
    assign quotient_nan = &quotient[30:22];
    assign quotient_key = {~quotient[31], quotient[30:0] ^ {31{quotient[31]}}};
    assign cap_smaller = cap_key < quotient_key;

    // The quotient is already canonical.
    always_comb begin
      if (cap_nan | quotient_nan) begin
        result = 32'h7fc0_0000;
      end
      else if (!cap_smaller) begin
        result = quotient;
      end
      else begin
        result = cap_word;
      end
    end

    assign capped_dt[candidate] = result;

    // A zero or non-finite dt, or a NaN, infinite or zero maximum speed, is a CFL error. The
    // test of dt is made on both candidates ahead of the compare that picks one.
    assign quotient_bad = (quotient[30:23] == 8'd0) | (quotient[30:23] == 8'hff);
    assign capped_bad[candidate] = divisor_bad | cap_nan | quotient_nan | (cap_smaller ? cap_bad : quotient_bad);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dt_valid <= 1'b0;
    end
    else begin
      dt_valid <= quotient_done;
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_done) begin
      dt <= use_low ? capped_dt[1] : capped_dt[0];
      dt_error <= use_low ? capped_bad[1] : capped_bad[0];
    end
  end

  // LATENCY CHECK
  // Counts from the cycle after the last speed or the host speeds reached this unit to dt_valid.
  // The stations add their stages both ways, and the tile registers dt once more.
  logic [4:0] latency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= 5'd0;
    end
    else if (complete & need_speed & enable) begin
      latency <= 5'd1;
    end
    else if (dt_valid) begin
      latency <= 5'd0;
    end
    else if (latency != 5'd0) begin
      latency <= latency + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dt_valid |-> (latency + 5'(2 * STATIONS + 1) <= 5'(LIMIT)))
  else $error("dt reached the tiles %0d cycles after the last wave speed, limit %0d", latency + 5'(2 * STATIONS + 1),
              LIMIT);

endmodule
