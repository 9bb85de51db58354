// Top configuration registers, their readback, and the runner layout seen in tile writes.
module top_regs
  import fvs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // HOST ACCESS
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [31:0]       value,
  output logic [31:0]       read_value,

  // TILE REGISTER WRITES ON THE SPINE
  input  logic              tile_write,
  input  logic [2:0]        tile_target,      // 7 for every tile
  input  logic [7:0]        tile_address,
  input  logic [31:0]       tile_value,

  // STATUS
  input  logic [5:0]        tile_error,
  input  logic              cfl_error,
  input  logic              run_active,
  input  logic [7:0]        dropped,
  input  logic [15:0]       step_count,

  // CONFIGURATION
  output logic [15:0]       steps,
  output logic [31:0]       cfl_dx,
  output logic [31:0]       dt_max,
  output logic [23:0][1:0]  ghost_kind,
  output logic [23:0][4:0]  ghost_partner,
  output logic [23:0]       ghost_negate,
  output logic [5:0]        two_runners
);

  // REGISTER MAP
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h01;
  localparam logic [7:0] REG_STEPS      = 8'h02;
  localparam logic [7:0] REG_CFL_DX     = 8'h03;
  localparam logic [7:0] REG_DT_MAX     = 8'h04;
  localparam logic [7:0] REG_STEP_COUNT = 8'h05;
  localparam logic [7:0] REG_GHOST_SRC  = 8'h10;

  localparam logic [7:0] TILE_CELLS = 8'h04;
  localparam logic [7:0] TILE_SPLIT = 8'h05;

  localparam logic [31:0] ID_VALUE = {4'd6, 4'(LANES), 12'(CELLS), 12'd1};

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= 16'd0;
      cfl_dx <= 32'd0;
      dt_max <= 32'd0;
    end
    else if (write) begin
      if (address == REG_STEPS) begin
        steps <= value[15:0];
      end
      if (address == REG_CFL_DX) begin
        cfl_dx <= value;
      end
      if (address == REG_DT_MAX) begin
        dt_max <= value;
      end
    end
  end

  for (genvar runner_end = 0; runner_end < 24; runner_end++) begin : g_ghost_source
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ghost_kind[runner_end] <= 2'd0;
        ghost_partner[runner_end] <= 5'd0;
        ghost_negate[runner_end] <= 1'b0;
      end
      else if (write & (address == REG_GHOST_SRC + 8'(runner_end))) begin
        ghost_kind[runner_end] <= value[1:0];
        ghost_partner[runner_end] <= value[12:8];
        ghost_negate[runner_end] <= value[16];
      end
    end
  end

  // RUNNER LAYOUT
  // A tile sends words of ends 1 and 2 only while SPLIT is below CELLS, so the end-states
  // packet waits for them only then.
  logic [5:0][8:0] tile_cells;
  logic [5:0][8:0] tile_split;

  for (genvar tile = 0; tile < 6; tile++) begin : g_layout
    logic selected;

    assign selected = tile_write & ((tile_target == 3'(tile)) | (tile_target == 3'd7));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_cells[tile] <= 9'd0;
        tile_split[tile] <= 9'd0;
      end
      else if (selected) begin
        if (tile_address == TILE_CELLS) begin
          tile_cells[tile] <= tile_value[8:0];
        end
        if (tile_address == TILE_SPLIT) begin
          tile_split[tile] <= tile_value[8:0];
        end
      end
    end

    assign two_runners[tile] = tile_split[tile] < tile_cells[tile];
  end

  // READBACK
  logic [31:0] status;
  logic [4:0]  source_index;
  logic        source_address;

  assign status = {8'd0, dropped, 6'd0, run_active, cfl_error, 2'd0, tile_error};
  assign source_index = 5'(address - REG_GHOST_SRC);
  assign source_address = (address >= REG_GHOST_SRC) & (address < REG_GHOST_SRC + 8'd24);

  always_comb begin
    case (address)
      REG_ID:         read_value = ID_VALUE;
      REG_STATUS:     read_value = status;
      REG_STEPS:      read_value = {16'd0, steps};
      REG_CFL_DX:     read_value = cfl_dx;
      REG_DT_MAX:     read_value = dt_max;
      REG_STEP_COUNT: read_value = {16'd0, step_count};
      default:        read_value = 32'd0;
    endcase
    if (source_address) begin
      read_value = {15'd0, ghost_negate[source_index], 3'd0, ghost_partner[source_index], 6'd0,
                    ghost_kind[source_index]};
    end
  end

endmodule
