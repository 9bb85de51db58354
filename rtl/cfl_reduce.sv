// CFL reduction: largest wave speed of the six tiles and the host ghosts, then dt for every tile.
module cfl_reduce (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RUN
  input  logic             run_start,
  input  logic             run_active,
  input  logic             enable,           // no error has stopped the run
  input  logic [15:0]      steps,

  // TILE WAVE SPEEDS
  input  logic [5:0]       wave_valid,
  input  logic [5:0][31:0] wave,

  // HOST GHOST SPEEDS
  input  logic             speed_ready,
  input  logic [31:0]      speed_key,
  output logic             speed_take,

  // CONFIGURATION
  input  logic [31:0]      cfl_dx,
  input  logic [31:0]      dt_max,

  // TIME STEP
  output logic             dt_valid,         // to every tile's dt input register
  output logic [31:0]      dt,
  output logic             dt_error,         // CFL error, with dt_valid
  output logic             final_collected   // the last step's speeds have come in
);

  localparam int LIMIT = 17;                 // cycles from the last speed to the tiles' dt registers
  localparam logic [31:0] KEY_ZERO = 32'h8000_0000;

  // INPUT REGISTERS, cycle 1
  logic [5:0]       wave_valid_q;
  logic [5:0][31:0] wave_q;
  logic             speed_valid_q;
  logic [31:0]      speed_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_valid_q <= 6'd0;
      speed_valid_q <= 1'b0;
    end
    else begin
      wave_valid_q <= wave_valid;
      speed_valid_q <= speed_take;
    end
  end

  always_ff @(posedge clk) begin
    wave_q <= wave;
    speed_key_q <= speed_key;
  end

  // REDUCTION STATE
  // Reduction r gives dt(r): r = 0 takes the speed pass, r = n + 1 the speeds of step n, both
  // with the host ghost speeds of step r. The reduction of the last step only takes its speeds.
  logic [16:0] reduction;
  logic [5:0]  collected;
  logic        speed_in;
  logic        need_speed;
  logic [31:0] largest;
  logic        launch;

  assign need_speed = reduction < {1'b0, steps};
  assign final_collected = reduction > {1'b0, steps};
  assign speed_take = run_active & need_speed & ~speed_in & ~speed_valid_q & speed_ready;

  // RUNNING MAXIMUM, cycle 2
  // All pairs are compared at once and the winner is picked by an AND-OR, which is shallower
  // than a tree of three compare-and-select levels. Ties go to the lower index.
  logic [7:0][31:0] candidates;
  logic [7:0][7:0]  above;           // above[i][j]: candidate i wins against candidate j
  logic [7:0]       winner;
  logic [31:0]      largest_next;

  for (genvar tile = 0; tile < 6; tile++) begin : g_key
    top_speed_key u_key (
      .valid(wave_valid_q[tile]),
      .value(wave_q[tile]),
      .key  (candidates[tile])
    );
  end

  assign candidates[6] = speed_valid_q ? speed_key_q : 32'd0;
  assign candidates[7] = largest;

  for (genvar first = 0; first < 8; first++) begin : g_row
    for (genvar second = 0; second < 8; second++) begin : g_column
      if (first < second) begin : g_compare
        assign above[first][second] = candidates[first] >= candidates[second];
      end
      else if (first > second) begin : g_mirror
        assign above[first][second] = ~above[second][first];
      end
      else begin : g_self
        assign above[first][second] = 1'b1;
      end
    end
    assign winner[first] = &above[first];
  end

  always_comb begin
    largest_next = 32'd0;
    for (int index = 0; index < 8; index++) begin
      largest_next = largest_next | (winner[index] ? candidates[index] : 32'd0);
    end
  end

  logic [5:0] collected_next;
  logic       speed_in_next;
  logic       complete;
  logic       clear;

  assign collected_next = collected | wave_valid_q;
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
      largest <= KEY_ZERO;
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

  // DIVISION, cycles 3 to 12
  // The running maximum starts at +0, so its key always has the top bit set and the word is the
  // key's low 31 bits.
  logic        quotient_done;
  logic [31:0] quotient;
  logic        divisor_bad;

  top_srt_divide u_divide (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (launch),
    .dividend   (cfl_dx),
    .divisor    ({1'b0, largest[30:0]}),
    .done       (quotient_done),
    .quotient   (quotient),
    .divisor_bad(divisor_bad)
  );

  // CAP AND OUTPUT REGISTER, cycle 13
  logic [31:0] quotient_key;
  logic [31:0] cap_key;
  logic        cap_nan;
  logic        quotient_nan;
  logic        cap_smaller;
  logic        cap_bad;
  logic        quotient_bad;
  logic [31:0] dt_next;
  logic        dt_bad;

  top_speed_key u_quotient_key (
    .valid(1'b1),
    .value(quotient),
    .key  (quotient_key)
  );

  top_speed_key u_cap_key (
    .valid(1'b1),
    .value(dt_max),
    .key  (cap_key)
  );

  assign cap_nan = cap_key == 32'hffff_ffff;
  assign quotient_nan = quotient_key == 32'hffff_ffff;
  assign cap_smaller = cap_key < quotient_key;

  // The quotient is already canonical; a denormal cap is read as a zero of its sign.
  always_comb begin
    if (cap_nan | quotient_nan) begin
      dt_next = 32'h7fc0_0000;
    end
    else if (!cap_smaller) begin
      dt_next = quotient;
    end
    else if (dt_max[30:23] == 8'd0) begin
      dt_next = {dt_max[31], 31'd0};
    end
    else begin
      dt_next = dt_max;
    end
  end

  // A zero or non-finite dt, or a NaN, infinite or zero maximum speed, is a CFL error. The test of
  // dt is made on both candidates ahead of the compare that picks one.
  assign cap_bad = (dt_max[30:23] == 8'd0) | (dt_max[30:23] == 8'hff);
  assign quotient_bad = (quotient[30:23] == 8'd0) | (quotient[30:23] == 8'hff);
  assign dt_bad = divisor_bad | cap_nan | quotient_nan | (cap_smaller ? cap_bad : quotient_bad);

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
      dt <= dt_next;
      dt_error <= dt_bad;
    end
  end

  // LATENCY CHECK
  // Counts from the cycle after the last speed or the host speeds arrived (cycle 1) to dt_valid,
  // which the tiles register one cycle later.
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dt_valid |-> (latency + 5'd1 <= 5'(LIMIT - 1)))
  else $error("dt reached the tiles %0d cycles after the last wave speed, limit %0d", latency + 5'd2, LIMIT);

endmodule
