// Registered tile boundary with the tile registers, ghost store and spine bus sender.
module tile_port #(
  parameter int QUEUE_DEPTH = 8                   // end-cell words, a power of two from 2 to 8
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  // PINS IN
  input  logic                   bus_in_valid,
  input  logic [2:0]             bus_in_tile,
  input  logic [15:0]            bus_in_addr,
  input  logic [63:0]            bus_in_data,
  input  logic                   step_go,
  input  logic                   step_stage,
  input  logic                   step_parity,
  input  logic                   step_dt_valid,
  input  logic [31:0]            step_dt,
  input  logic                   bist_start,
  input  logic [1:0]             bist_mode,

  // PINS OUT
  output logic                   bus_out_valid,
  output logic [7:0]             bus_out_tag,
  output logic [63:0]            bus_out_data,
  output logic                   step_done,
  output logic                   step_error,
  output logic                   cfl_valid,
  output logic [31:0]            cfl_wave,
  output logic                   bist_done,
  output logic                   bist_fail,

  // CONFIGURATION
  output logic [31:0]            cfg_gamma,
  output logic [31:0]            cfg_gm1,
  output logic [31:0]            cfg_igm1,
  output logic [31:0]            cfg_dx,
  output logic [31:0]            cfg_area_a,
  output logic [31:0]            cfg_area_b,
  output logic [8:0]             cfg_cells,
  output logic [8:0]             cfg_split,
  output logic [7:0]             cfg_end_kind,
  output logic [31:0]            cfg_virus_cycles,
  output logic                   speed_start,

  // SEQUENCER
  output logic                   go_valid,
  output logic                   go_stage,
  output logic                   go_parity,
  output logic                   dt_valid,
  output logic [31:0]            dt,
  input  logic                   stage_done,
  input  logic                   error,
  input  logic                   wave_valid,
  input  logic [31:0]            wave,
  input  logic                   status_busy,
  input  logic [23:0]            stall_cycles,
  input  logic [31:0]            wave_last,

  // GHOST STORE
  output logic [3:0][1:0][31:0]  ghost_rho,
  output logic [3:0][1:0][31:0]  ghost_u,
  output logic [3:0][1:0][31:0]  ghost_p,
  output logic [3:0][1:0]        ghost_valid,
  input  logic [3:0][1:0]        ghost_release,

  // END-CELL WORDS
  input  logic                   end_valid,
  input  logic [1:0]             end_index,
  input  logic                   end_stage,
  input  logic                   end_parity,
  input  logic [31:0]            end_rho,
  input  logic [31:0]            end_u,
  input  logic [31:0]            end_p,
  output logic                   end_ready,

  // HOST SRAM PATH
  output logic                   host_req_valid,
  output logic                   host_req_write,
  output logic [1:0]             host_req_mem,
  output logic [7:0]             host_req_row,
  output logic [127:0]           host_req_wdata,
  input  logic [127:0]           host_rdata,
  input  logic                   host_rdata_valid,
  input  logic                   host_allowed,

  // BIST
  output logic                   bist_start_q,
  output logic [1:0]             bist_mode_q,
  input  logic                   mbist_done,
  input  logic                   mbist_fail
);

  // REGISTER MAP
  localparam logic [7:0] REG_GAMMA        = 8'h00;
  localparam logic [7:0] REG_GM1          = 8'h01;
  localparam logic [7:0] REG_IGM1         = 8'h02;
  localparam logic [7:0] REG_DX           = 8'h03;
  localparam logic [7:0] REG_CELLS        = 8'h04;
  localparam logic [7:0] REG_SPLIT        = 8'h05;
  localparam logic [7:0] REG_AREA_A       = 8'h06;
  localparam logic [7:0] REG_AREA_B       = 8'h07;
  localparam logic [7:0] REG_END_KIND     = 8'h08;
  localparam logic [7:0] REG_VIRUS_CYCLES = 8'h09;
  localparam logic [7:0] REG_STATUS       = 8'h0a;
  localparam logic [7:0] REG_WAVE         = 8'h0b;
  localparam logic [7:0] REG_SPEED        = 8'h0c;

  // SPINE BUS CODES
  localparam logic [1:0] BUS_REG_WRITE = 2'd0;
  localparam logic [1:0] BUS_ROW_WRITE = 2'd1;
  localparam logic [1:0] BUS_READ      = 2'd2;
  localparam logic [1:0] BUS_GHOST     = 2'd3;
  localparam logic [1:0] MEM_REGISTER  = 2'd3;
  localparam logic [1:0] KIND_ROW      = 2'd0;
  localparam logic [1:0] KIND_END      = 2'd1;
  localparam logic [1:0] KIND_REGISTER = 2'd2;
  localparam logic [2:0] TILE_ALL      = 3'd7;

  // INPUT REGISTERS
  // The tile number is tied at the top, and a register keeps its long port path out of the logic.
  logic [2:0]  tile_q;
  logic        bus_valid_q;
  logic [2:0]  bus_tile_q;
  logic [15:0] bus_addr_q;
  logic [63:0] bus_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
      go_valid <= 1'b0;
      dt_valid <= 1'b0;
      bist_start_q <= 1'b0;
    end
    else begin
      bus_valid_q <= bus_in_valid;
      go_valid <= step_go;
      dt_valid <= step_dt_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    tile_q <= tile_id;
    bus_tile_q <= bus_in_tile;
    bus_addr_q <= bus_in_addr;
    bus_data_q <= bus_in_data;
    go_stage <= step_stage;
    go_parity <= step_parity;
    dt <= step_dt;
    bist_mode_q <= bist_mode;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_done <= 1'b0;
      step_error <= 1'b0;
      cfl_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end
    else begin
      step_done <= stage_done;
      step_error <= error;
      cfl_valid <= wave_valid;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    cfl_wave <= wave;
  end

  // BUS DECODE
  logic       bus_for_tile;
  logic [1:0] bus_kind;
  logic [1:0] bus_memory;
  logic [7:0] bus_register;
  logic       register_write;
  logic       row_half;
  logic       read_request;
  logic       ghost_write;

  assign bus_for_tile = bus_valid_q & ((bus_tile_q == tile_q) | (bus_tile_q == TILE_ALL));
  assign bus_kind = bus_addr_q[15:14];
  assign bus_memory = bus_addr_q[13:12];
  assign bus_register = bus_addr_q[7:0];
  assign register_write = bus_for_tile & (bus_kind == BUS_REG_WRITE);
  assign row_half = bus_for_tile & (bus_kind == BUS_ROW_WRITE);
  assign read_request = bus_for_tile & (bus_kind == BUS_READ);
  assign ghost_write = bus_for_tile & (bus_kind == BUS_GHOST);

  // TILE REGISTERS
  // Writes are taken only while the tile is idle, because the sequencer and the BIST read them throughout a run.
  logic config_write;

  assign config_write = register_write & host_allowed;

  always_ff @(posedge core_clk) begin
    if (config_write) begin
      case (bus_register)
        REG_GAMMA:        cfg_gamma <= bus_data_q[31:0];
        REG_GM1:          cfg_gm1 <= bus_data_q[31:0];
        REG_IGM1:         cfg_igm1 <= bus_data_q[31:0];
        REG_DX:           cfg_dx <= bus_data_q[31:0];
        REG_CELLS:        cfg_cells <= bus_data_q[8:0];
        REG_SPLIT:        cfg_split <= bus_data_q[8:0];
        REG_AREA_A:       cfg_area_a <= bus_data_q[31:0];
        REG_AREA_B:       cfg_area_b <= bus_data_q[31:0];
        REG_END_KIND:     cfg_end_kind <= bus_data_q[7:0];
        REG_VIRUS_CYCLES: cfg_virus_cycles <= bus_data_q[31:0];
        default:          ;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      speed_start <= 1'b0;
    end
    else begin
      speed_start <= config_write & (bus_register == REG_SPEED);
    end
  end

  logic [31:0] register_value;

  always_comb begin
    case (bus_register)
      REG_GAMMA:        register_value = cfg_gamma;
      REG_GM1:          register_value = cfg_gm1;
      REG_IGM1:         register_value = cfg_igm1;
      REG_DX:           register_value = cfg_dx;
      REG_CELLS:        register_value = {23'd0, cfg_cells};
      REG_SPLIT:        register_value = {23'd0, cfg_split};
      REG_AREA_A:       register_value = cfg_area_a;
      REG_AREA_B:       register_value = cfg_area_b;
      REG_END_KIND:     register_value = {24'd0, cfg_end_kind};
      REG_VIRUS_CYCLES: register_value = cfg_virus_cycles;
      REG_STATUS:       register_value = {stall_cycles, 5'd0, bist_fail, status_busy, step_error};
      REG_WAVE:         register_value = wave_last;
      default:          register_value = 32'd0;
    endcase
  end

  // HOST SRAM REQUESTS
  // One request is held until the tile allows it; a row write or read that finds it still waiting is dropped.
  logic [63:0] row_low;
  logic        read_outstanding;
  logic        answer_valid;
  logic        row_write;
  logic        row_read;
  logic        register_read;
  logic        request_free;
  logic        request_taken;
  logic        request_pending;

  assign row_write = row_half & bus_addr_q[0] & (bus_memory != MEM_REGISTER);
  assign row_read = read_request & (bus_memory != MEM_REGISTER) & ~read_outstanding;
  assign register_read = read_request & (bus_memory == MEM_REGISTER) & ~read_outstanding;
  assign request_free = ~request_pending | host_allowed;
  assign request_taken = (row_write | row_read) & request_free;
  assign host_req_valid = request_pending & host_allowed;

  always_ff @(posedge core_clk) begin
    if (row_half & ~bus_addr_q[0]) begin
      row_low <= bus_data_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end
    else if (request_taken) begin
      request_pending <= 1'b1;
    end
    else if (host_allowed) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_taken) begin
      host_req_write <= row_write;
      host_req_mem <= bus_memory;
      host_req_row <= bus_addr_q[11:4];
      host_req_wdata <= {bus_data_q, row_low};
    end
  end

  // READ ANSWERS
  logic         send_slot;
  logic         send_end;
  logic         send_answer;
  logic         answer_last;
  logic         answer_is_row;
  logic         answer_half;
  logic [127:0] answer_data;

  assign answer_last = ~answer_is_row | answer_half;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
    end
    else if ((row_read & request_free) | register_read) begin
      read_outstanding <= 1'b1;
    end
    else if (send_answer & answer_last) begin
      read_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end
    else if (host_rdata_valid | register_read) begin
      answer_valid <= 1'b1;
    end
    else if (send_answer & answer_last) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (host_rdata_valid) begin
      answer_data <= host_rdata;
      answer_is_row <= 1'b1;
      answer_half <= 1'b0;
    end
    else if (register_read) begin
      answer_data <= {96'd0, register_value};
      answer_is_row <= 1'b0;
      answer_half <= 1'b0;
    end
    else if (send_answer) begin
      answer_half <= 1'b1;
    end
  end

  // GHOST STORE
  // A word for a version that is still valid is dropped, so a stage never reads a half-written ghost.
  logic [1:0] ghost_end;
  logic       ghost_version;
  logic [1:0] ghost_word;

  assign ghost_end = bus_addr_q[5:4];
  assign ghost_version = bus_addr_q[3];
  assign ghost_word = bus_addr_q[1:0];

  for (genvar e = 0; e < 4; e++) begin : g_ghost_end
    for (genvar v = 0; v < 2; v++) begin : g_ghost_version
      logic hit;

      assign hit = ghost_write & (ghost_end == e) & (ghost_version == v) & (~ghost_valid[e][v] | ghost_release[e][v]);

      always_ff @(posedge core_clk) begin
        if (hit & (ghost_word == 2'd0)) begin
          ghost_rho[e][v] <= bus_data_q[31:0];
        end
        if (hit & (ghost_word == 2'd1)) begin
          ghost_u[e][v] <= bus_data_q[31:0];
        end
        if (hit & (ghost_word == 2'd2)) begin
          ghost_p[e][v] <= bus_data_q[31:0];
        end
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          ghost_valid[e][v] <= 1'b0;
        end
        else if (hit & (ghost_word == 2'd2)) begin
          ghost_valid[e][v] <= 1'b1;
        end
        else if (ghost_release[e][v]) begin
          ghost_valid[e][v] <= 1'b0;
        end
      end
    end
  end

  // END-CELL QUEUE
  // The count moves in steps of 8 / QUEUE_DEPTH, so that bit 3 marks a full queue at every depth.
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [3:0] COUNT_STEP = 4'(8 / QUEUE_DEPTH);

  logic [1:0]  queue_index  [QUEUE_DEPTH];
  logic        queue_stage  [QUEUE_DEPTH];
  logic        queue_parity [QUEUE_DEPTH];
  logic [31:0] queue_rho    [QUEUE_DEPTH];
  logic [31:0] queue_u      [QUEUE_DEPTH];
  logic [31:0] queue_p      [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write_ptr;
  logic [POINTER_BITS-1:0] queue_read_ptr;
  logic [3:0]              queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_pair;     // pair of the head entry to send next

  assign end_ready = ~queue_count[3];
  assign queue_push = end_valid & end_ready;
  assign queue_pop = send_end & queue_pair;

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue_index[queue_write_ptr] <= end_index;
      queue_stage[queue_write_ptr] <= end_stage;
      queue_parity[queue_write_ptr] <= end_parity;
      queue_rho[queue_write_ptr] <= end_rho;
      queue_u[queue_write_ptr] <= end_u;
      queue_p[queue_write_ptr] <= end_p;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
      queue_pair <= 1'b0;
    end
    else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + COUNT_STEP;
      end
      else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - COUNT_STEP;
      end
      if (send_end) begin
        queue_pair <= ~queue_pair;
      end
    end
  end

  // SENDER
  // The slot count runs from reset alike in every tile, so the tiles take turns on the chained bus.
  logic [2:0]  slot;
  logic [7:0]  send_tag;
  logic [63:0] send_data;
  logic [63:0] end_pair_data;
  logic [63:0] answer_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end
    else begin
      slot <= slot + 3'd1;
    end
  end

  assign send_slot = (slot + 3'd1) == tile_q;
  assign send_end = send_slot & (queue_count != 4'd0);
  assign send_answer = send_slot & (queue_count == 4'd0) & answer_valid;

  always_comb begin
    if (queue_pair) begin
      end_pair_data = {30'd0, queue_parity[queue_read_ptr], queue_stage[queue_read_ptr], queue_p[queue_read_ptr]};
    end
    else begin
      end_pair_data = {queue_u[queue_read_ptr], queue_rho[queue_read_ptr]};
    end
  end

  assign answer_word = answer_half ? answer_data[127:64] : answer_data[63:0];

  always_comb begin
    if (send_end) begin
      send_tag = {tile_q, KIND_END, queue_index[queue_read_ptr], queue_pair};
      send_data = end_pair_data;
    end
    else if (send_answer & answer_is_row) begin
      send_tag = {tile_q, KIND_ROW, 2'd0, answer_half};
      send_data = answer_word;
    end
    else if (send_answer) begin
      send_tag = {tile_q, KIND_REGISTER, 3'd0};
      send_data = answer_word;
    end
    else begin
      send_tag = 8'd0;
      send_data = 64'd0;
    end
  end

  // Tag and data are zero outside the tile's own slot, because the top ORs the tiles' buses.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_out_valid <= 1'b0;
      bus_out_tag <= 8'd0;
      bus_out_data <= 64'd0;
    end
    else begin
      bus_out_valid <= send_end | send_answer;
      bus_out_tag <= send_tag;
      bus_out_data <= send_data;
    end
  end

  // PROTOCOL CHECKS
  a_queue_depth: assert property (@(posedge core_clk) QUEUE_DEPTH == 2 ** POINTER_BITS && QUEUE_DEPTH >= 2 && QUEUE_DEPTH <= 8);

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!bus_out_valid || slot == tile_q)
      else $error("bus_out driven outside slot %0d", tile_q);
      assert (!read_request || !read_outstanding)
      else $error("read request dropped: the previous answer is still outstanding");
      assert (!(row_write || row_read) || request_free)
      else $error("row request dropped: the previous one still waits for the SRAM");
      assert (!register_write || host_allowed)
      else $error("register write ignored while the tile is busy");
      assert (!ghost_write || !ghost_valid[ghost_end][ghost_version] || ghost_release[ghost_end][ghost_version])
      else $error("ghost word dropped: end %0d version %0d is still valid", ghost_end, ghost_version);
      assert (!host_rdata_valid || (read_outstanding && !answer_valid))
      else $error("SRAM read data with no read outstanding");
    end
  end

endmodule
