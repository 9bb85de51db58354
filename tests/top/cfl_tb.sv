// Unit test of the CFL reduction and the spine stations against vectors from the reference model.
`timescale 1ns/1ps
module cfl_tb;

  localparam int WORDS = 12;
  localparam int MAX_VECTORS = 4000;
  localparam int COLUMNS = 3;
  localparam int LIMIT = 17;                // the specification's bound on the CFL path
  localparam int NEAR_PATH = 15;            // speed at a tile port of column 0 to the far tile's dt register

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             run_start = 1'b0;
  logic             run_active = 1'b0;
  logic [15:0]      steps = 16'd0;
  logic [5:0]       wave_valid = '0;
  logic [5:0][31:0] wave = '0;
  logic [5:0]       merged_valid;
  logic [30:0]      merged_wave;
  logic             reduce_dt_valid;
  logic [31:0]      reduce_dt;
  logic             speed_ready = 1'b0;
  logic [31:0]      speed_key = '0;
  logic             speed_take;
  logic [31:0]      cfl_dx = '0;
  logic [31:0]      dt_max = '0;
  logic             dt_valid;
  logic [31:0]      dt;
  logic             dt_error;
  logic             final_collected;

  cfl_reduce #(
    .STATIONS(COLUMNS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .run_start      (run_start),
    .run_active     (run_active),
    .enable         (1'b1),
    .steps          (steps),
    .wave_valid     (merged_valid),
    .wave           (merged_wave),
    .speed_ready    (speed_ready),
    .speed_key      (speed_key),
    .speed_take     (speed_take),
    .cfl_dx         (cfl_dx),
    .dt_max         (dt_max),
    .dt_valid       (reduce_dt_valid),
    .dt             (reduce_dt),
    .dt_error       (dt_error),
    .final_collected(final_collected)
  );

  // SPINE
  // The speeds merge on their way west and dt passes every station on its way east; the
  // checks look at dt where the farthest tiles take it.
  logic [COLUMNS:0]       reset_chain;
  logic [COLUMNS:0]       dt_valid_chain;
  logic [COLUMNS:0][31:0] dt_chain;
  logic [COLUMNS:0][5:0]  valid_chain;
  logic [COLUMNS:0][30:0] wave_chain;

  assign reset_chain[0] = rst_n;
  assign dt_valid_chain[0] = reduce_dt_valid;
  assign dt_chain[0] = reduce_dt;
  assign valid_chain[COLUMNS] = 6'd0;
  assign wave_chain[COLUMNS] = 31'd0;
  assign merged_valid = valid_chain[0];
  assign merged_wave = wave_chain[0];
  assign dt_valid = dt_valid_chain[COLUMNS];
  assign dt = dt_chain[COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_station
    spine_station #(
      .COLUMN (column),
      .COLUMNS(COLUMNS)
    ) u_station (
      .clk             (clk),
      .rst_pin_n       (rst_n),
      .test_mode       (1'b0),
      .west_reset_n    (reset_chain[column]),
      .east_reset_n    (reset_chain[column+1]),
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
      .west_dt_valid   (dt_valid_chain[column]),
      .west_dt         (dt_chain[column]),
      .step_go         (),
      .step_stage      (),
      .step_parity     (),
      .step_dt_valid   (dt_valid_chain[column+1]),
      .step_dt         (dt_chain[column+1]),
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
      .lower_wave_valid(wave_valid[column]),
      .lower_wave      (wave[column]),
      .upper_wave_valid(wave_valid[column+COLUMNS]),
      .upper_wave      (wave[column+COLUMNS]),
      .east_wave_valid (valid_chain[column+1]),
      .east_wave       (wave_chain[column+1]),
      .west_wave_valid (valid_chain[column]),
      .west_wave       (wave_chain[column])
    );
  end

  always #0.476 clk = ~clk;

  int     errors = 0;
  longint cycle = 0;
  longint last_tile = 0;
  longint tile_due = 0;
  longint host_taken = 0;
  longint dt_cycle = 0;
  longint longest = 0;
  int     dt_count = 0;
  logic [31:0] vectors [MAX_VECTORS * WORDS];

  int takes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (speed_take) begin
      takes <= takes + 1;
      host_taken <= cycle;
    end
    if (dt_valid) begin
      dt_count <= dt_count + 1;
      dt_cycle <= cycle;
    end
  end

  function automatic logic [31:0] order_key(logic [31:0] value);
    if ((value[30:23] == 8'hff) && (value[22:0] != 0)) return 32'hffff_ffff;
    if (value[30:23] == 8'd0) return value[31] ? 32'h7fff_ffff : 32'h8000_0000;
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  // One reduction: the six speeds and the host speed arrive in random cycles.
  task automatic reduce(int index, bit take_host);
    int base;
    int arrival [7];
    int latest;
    int count_before;
    int taken;
    logic [31:0] want_dt;
    logic        want_error;
    longint      want_cycle;
    base = index * WORDS;
    cfl_dx = vectors[base];
    dt_max = vectors[base + 1];
    want_dt = vectors[base + 10];
    want_error = vectors[base + 11][0];
    latest = 0;
    for (int source = 0; source < 7; source++) begin
      arrival[source] = $urandom_range(0, 12);
      if (arrival[source] > latest) latest = arrival[source];
    end
    count_before = dt_count;
    taken = takes;
    for (int step = 0; step <= latest; step++) begin
      @(negedge clk);
      wave_valid = '0;
      if (takes != taken) begin
        speed_ready = 1'b0;
      end
      for (int tile = 0; tile < 6; tile++) begin
        if (arrival[tile] == step) begin
          wave_valid[tile] = 1'b1;
          wave[tile] = vectors[base + 2 + tile];
        end
      end
      if (take_host && arrival[6] == step) begin
        speed_ready = 1'b1;
        speed_key = vectors[base + 9][0] ? order_key(vectors[base + 8]) : 32'd0;
      end
      // A tile's speed passes one station more for each column it lies east, and the host
      // speed, taken in the west column, none.
      for (int tile = 0; tile < 6; tile++) begin
        if (arrival[tile] == step) begin
          last_tile = cycle;
          if (cycle + NEAR_PATH + tile % COLUMNS > tile_due) begin
            tile_due = cycle + NEAR_PATH + tile % COLUMNS;
          end
        end
      end
    end
    @(negedge clk);
    wave_valid = '0;
    for (int wait_cycle = 0; wait_cycle < 40 && dt_count == count_before; wait_cycle++) begin
      @(negedge clk);
      if (takes != taken) begin
        speed_ready = 1'b0;
      end
    end
    check(!speed_ready, $sformatf("vector %0d: host speed not taken", index));
    if (!take_host) begin
      check(dt_count == count_before, $sformatf("vector %0d: a dt for the last step", index));
      return;
    end
    check(dt_count == count_before + 1, $sformatf("vector %0d: %0d dt results", index, dt_count - count_before));
    check(dt == want_dt, $sformatf("vector %0d: dt %h, model %h (cfl_dx %h, dt_max %h)", index, dt, want_dt,
                                   cfl_dx, dt_max));
    check(dt_error == want_error, $sformatf("vector %0d: error %b, model %b", index, dt_error, want_error));
    // The far tile registers dt one cycle after it sees dt_valid.
    want_cycle = (tile_due > host_taken + NEAR_PATH) ? tile_due : host_taken + NEAR_PATH;
    check(dt_cycle + 1 == want_cycle,
          $sformatf("vector %0d: dt at the far tile %0d cycles after the last tile speed, %0d after the host speed",
                    index, dt_cycle + 1 - last_tile, dt_cycle + 1 - host_taken));
    // The specification's bound counts from the last tile speed, unless the host speed came later.
    if (tile_due >= host_taken + NEAR_PATH) begin
      check(dt_cycle + 1 - last_tile <= LIMIT,
            $sformatf("vector %0d: %0d cycles, limit %0d", index, dt_cycle + 1 - last_tile, LIMIT));
      if (dt_cycle + 1 - last_tile > longest) begin
        longest = dt_cycle + 1 - last_tile;
      end
    end
  endtask

  initial begin
    string path;
    int    count;
    count = 1000;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    void'($value$plusargs("count=%d", count));
    $readmemh(path, vectors);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (COLUMNS + 1) @(negedge clk);
    steps = 16'(count);
    run_active = 1'b1;
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;

    for (int index = 0; index < count; index++) begin
      reduce(index, 1'b1);
    end
    check(!final_collected, "final flag count_before the last step's speeds");
    reduce(0, 1'b0);
    @(negedge clk);
    check(final_collected, "no final flag after the last step's speeds");

    $display("%0d reductions, %0d errors, longest path from a tile speed %0d cycles", count, errors, longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
