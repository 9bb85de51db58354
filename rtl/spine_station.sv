// Spine station of one tile column: bus, run signals and reset east, OR chain and wave speeds west.
module spine_station #(
  parameter int COLUMN = 0,
  parameter int COLUMNS = 3
) (
  input  logic        clk,
  input  logic        rst_pin_n,         // core reset pin, drives the tiles' resets in test mode
  input  logic        test_mode,

  // RESET PIPELINE
  input  logic        west_reset_n,      // synchronized core reset, or the station to the west
  output logic        east_reset_n,
  output logic        tile_reset_n,      // to both tiles of the column

  // INBOUND BUS, from the west
  input  logic        west_in_valid,
  input  logic [2:0]  west_in_tile,
  input  logic [15:0] west_in_addr,
  input  logic [63:0] west_in_data,
  output logic        bus_in_valid,      // to both tiles of the column and the next station
  output logic [2:0]  bus_in_tile,
  output logic [15:0] bus_in_addr,
  output logic [63:0] bus_in_data,

  // RUN SIGNALS, from the west
  input  logic        west_go,
  input  logic        west_stage,
  input  logic        west_parity,
  input  logic        west_dt_valid,
  input  logic [31:0] west_dt,
  output logic        step_go,           // to both tiles of the column and the next station
  output logic        step_stage,
  output logic        step_parity,
  output logic        step_dt_valid,
  output logic [31:0] step_dt,

  // OUTBOUND BUS
  input  logic        lower_valid,
  input  logic [7:0]  lower_tag,
  input  logic [63:0] lower_data,
  input  logic        upper_valid,
  input  logic [7:0]  upper_tag,
  input  logic [63:0] upper_data,
  input  logic        east_valid,
  input  logic [7:0]  east_tag,
  input  logic [63:0] east_data,
  output logic        west_out_valid,
  output logic [7:0]  west_out_tag,
  output logic [63:0] west_out_data,

  // WAVE SPEEDS
  input  logic        lower_wave_valid,
  input  logic [31:0] lower_wave,
  input  logic        upper_wave_valid,
  input  logic [31:0] upper_wave,
  input  logic [5:0]  east_wave_valid,   // one bit a tile
  input  logic [30:0] east_wave,
  output logic [5:0]  west_wave_valid,
  output logic [30:0] west_wave          // largest of the speeds flagged valid, +0 if none
);

  // RESET PIPELINE
  // One register a station keeps the reset wires short, and resets the station itself. The tiles
  // of the nearer columns wait in extra stages, so that all six leave reset in the same cycle and
  // their bus slots stay apart.
  localparam int TILE_DELAY = COLUMNS - 1 - COLUMN;

  logic rst_n;
  logic tile_reset_q;

  always_ff @(posedge clk) begin
    rst_n <= west_reset_n;
  end

  assign east_reset_n = rst_n;

  if (TILE_DELAY == 0) begin : g_last_column
    assign tile_reset_q = rst_n;
  end
  else begin : g_delay
    logic [TILE_DELAY-1:0] delay_q;

    always_ff @(posedge clk) begin
      delay_q[0] <= rst_n;
      for (int stage = 1; stage < TILE_DELAY; stage++) begin
        delay_q[stage] <= delay_q[stage-1];
      end
    end

    assign tile_reset_q = delay_q[TILE_DELAY-1];
  end

  test_mux u_bypass (
    .test_mode (test_mode),
    .pin       (rst_pin_n),
    .functional(tile_reset_q),
    .selected  (tile_reset_n)
  );

  // INBOUND BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_in_valid <= 1'b0;
    end
    else begin
      bus_in_valid <= west_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_in_tile <= west_in_tile;
    bus_in_addr <= west_in_addr;
    bus_in_data <= west_in_data;
  end

  // RUN SIGNALS
  // go and dt pass the same stages, so every tile sees them in the order the west column sent them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_go <= 1'b0;
      step_dt_valid <= 1'b0;
    end
    else begin
      step_go <= west_go;
      step_dt_valid <= west_dt_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_stage <= west_stage;
    step_parity <= west_parity;
    step_dt <= west_dt;
  end

  // OUTBOUND BUS
  // A tile drives zeros outside its slot, so the buses merge by OR. The register resets to
  // zero so that the next station's OR starts clean.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_out_valid <= 1'b0;
      west_out_tag <= 8'd0;
      west_out_data <= 64'd0;
    end
    else begin
      west_out_valid <= lower_valid | upper_valid | east_valid;
      west_out_tag <= lower_tag | upper_tag | east_tag;
      west_out_data <= lower_data | upper_data | east_data;
    end
  end

  // WAVE SPEED MAXIMUM
  // A tile's speed has its sign bit clear, since its own maximum is taken over magnitudes.
  // For such words the unsigned order of the integers is the FP32 order. The exponent lies above the
  // fraction, so a larger exponent wins and equal exponents compare by fraction. +0 is the
  // smallest word and +inf (0x7F800000) the largest number. Every NaN with a clear sign, the
  // canonical 0x7FC00000 among them, lies above +inf, which is where the reduction wants NaN.
  // A tile without a new speed does not take part, and the east word is +0, the value the
  // reduction starts from, when it carries no speed. Bit 31 is dropped.
  logic        lower_over_upper;
  logic        lower_over_east;
  logic        upper_over_east;
  logic        lower_wins;
  logic        upper_wins;
  logic [30:0] largest;

  // The three compares run side by side on the words as they come, and the valid bits join
  // only the choice of the winner.
  assign lower_over_upper = lower_wave[30:0] >= upper_wave[30:0];
  assign lower_over_east = lower_wave[30:0] >= east_wave;
  assign upper_over_east = upper_wave[30:0] >= east_wave;

  assign lower_wins = lower_wave_valid & (lower_over_upper | ~upper_wave_valid) & lower_over_east;
  assign upper_wins = upper_wave_valid & ~lower_wins & upper_over_east;

  always_comb begin
    if (lower_wins) begin
      largest = lower_wave[30:0];
    end
    else if (upper_wins) begin
      largest = upper_wave[30:0];
    end
    else begin
      largest = east_wave;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_wave_valid <= 6'd0;
      west_wave <= 31'd0;
    end
    else begin
      west_wave_valid <= east_wave_valid | (6'(lower_wave_valid) << COLUMN)
                         | (6'(upper_wave_valid) << (COLUMN + COLUMNS));
      west_wave <= largest;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({lower_valid, upper_valid, east_valid}))
  else $error("spine collision: lower %b, upper %b, east %b", lower_valid, upper_valid, east_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   ~(lower_wave_valid & lower_wave[31]) & ~(upper_wave_valid & upper_wave[31]))
  else $error("tile wave speed with the sign bit set: lower %h, upper %h", lower_wave, upper_wave);

endmodule
