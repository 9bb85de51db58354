package fvs_tb_pkg;

  // PACKET TYPES
  localparam logic [3:0] PKT_REG_WRITE = 4'd1;
  localparam logic [3:0] PKT_ROW_WRITE = 4'd2;
  localparam logic [3:0] PKT_BOUNDARY  = 4'd3;
  localparam logic [3:0] PKT_ROW_READ  = 4'd4;
  localparam logic [3:0] PKT_REG_READ  = 4'd5;
  localparam logic [3:0] PKT_BIST      = 4'd6;
  localparam logic [3:0] PKT_END_STATE = 4'd8;
  localparam logic [3:0] PKT_ROW_DATA  = 4'd9;
  localparam logic [3:0] PKT_REG_DATA  = 4'd10;
  localparam logic [3:0] PKT_BIST_DONE = 4'd11;
  localparam logic [3:0] PKT_ERROR     = 4'd12;

  // TARGETS AND REGISTERS
  localparam logic [3:0] TARGET_TOP   = 4'd14;
  localparam logic [3:0] TARGET_TILES = 4'd15;

  localparam logic [7:0] TOP_ID         = 8'h00;
  localparam logic [7:0] TOP_STATUS     = 8'h01;
  localparam logic [7:0] TOP_STEPS      = 8'h02;
  localparam logic [7:0] TOP_CFL_DX     = 8'h03;
  localparam logic [7:0] TOP_DT_MAX     = 8'h04;
  localparam logic [7:0] TOP_STEP_COUNT = 8'h05;
  localparam logic [7:0] TOP_GHOST_SRC  = 8'h10;

  localparam logic [7:0] TILE_CELLS        = 8'h04;
  localparam logic [7:0] TILE_SPLIT        = 8'h05;
  localparam logic [7:0] TILE_VIRUS_CYCLES = 8'h09;
  localparam logic [7:0] TILE_STATUS       = 8'h0a;
  localparam logic [7:0] TILE_SPEED        = 8'h0c;

  // CASE FILE FLAGS
  localparam int FLAG_LAST  = 0;
  localparam int FLAG_WAIT  = 1;
  localparam int FLAG_START = 2;
  localparam int FLAG_END   = 3;

  // Header beat of every packet type.
  function automatic logic [127:0] header(logic [3:0] kind, logic [3:0] target, logic [7:0] address,
                                          logic [7:0] first_row, logic [15:0] count, logic [31:0] immediate);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = kind;
    beat[123:120] = target;
    beat[119:112] = address;
    beat[111:104] = first_row;
    beat[95:80] = count;
    beat[31:0] = immediate;
    return beat;
  endfunction

  function automatic logic [3:0] packet_kind(logic [127:0] beat);
    return beat[127:124];
  endfunction

  // Distinct, never-zero row words for rows the bench writes itself.
  function automatic logic [127:0] pattern_row(int tile, int memory, int row, int salt);
    logic [127:0] beat;
    for (int word = 0; word < 4; word++) begin
      beat[32*word +: 32] = {4'h3, tile[3:0], memory[3:0], row[7:0], salt[3:0], word[3:0], 4'h5};
    end
    return beat;
  endfunction

endpackage
