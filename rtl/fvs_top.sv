// Drumfish-FVS top: host link, run control, ghost exchange and the six solver tiles.
module fvs_top (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,

  // HOST STREAM IN
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  input  logic         host_in_last,

  // HOST STREAM OUT
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [127:0] host_out_data,
  output logic         host_out_last,

  // SCHEDULER
  input  logic         sched_start,
  output logic         sched_done,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int TILES = 6;

  // RESETS
  // Each reset is synchronized in its own domain and, to hold the FIFOs and the packet framing,
  // in the other one too.
  logic core_sync_n;
  logic link_sync_n;
  logic core_link_sync_n;
  logic link_core_sync_n;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_sync_n)
  );

  reset_sync u_link_reset (
    .clk      (link_clk),
    .rst_pin_n(link_rst_n),
    .test_mode(test_mode),
    .rst_n    (link_sync_n)
  );

  reset_sync u_link_reset_core (
    .clk      (core_clk),
    .rst_pin_n(link_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_link_sync_n)
  );

  reset_sync u_core_reset_link (
    .clk      (link_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n    (link_core_sync_n)
  );

  // Each synchronized reset is registered once more before it fans out. The test-mode bypass
  // of a synchronizer may be built in a form that still passes the pin when test_mode is 0,
  // and the pin's delay bound from the port then reaches only these registers.
  logic core_reset_n;        // core reset in core_clk
  logic link_reset_n;        // link reset in link_clk
  logic core_link_reset_n;   // link reset in core_clk
  logic link_core_reset_n;   // core reset in link_clk

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_n;
    core_link_reset_n <= core_link_sync_n;
  end

  always_ff @(posedge link_clk) begin
    link_reset_n <= link_sync_n;
    link_core_reset_n <= link_core_sync_n;
  end

  // TILE PORTS
  logic [TILES-1:0]        tile_bus_in_valid;
  logic [TILES-1:0][2:0]   tile_bus_in_tile;
  logic [TILES-1:0][15:0]  tile_bus_in_addr;
  logic [TILES-1:0][63:0]  tile_bus_in_data;
  logic [TILES-1:0]        tile_bus_out_valid;
  logic [TILES-1:0][7:0]   tile_bus_out_tag;
  logic [TILES-1:0][63:0]  tile_bus_out_data;
  logic [TILES-1:0]        tile_step_done;
  logic [TILES-1:0]        tile_step_error;
  logic [TILES-1:0]        tile_cfl_valid;
  logic [TILES-1:0][31:0]  tile_cfl_wave;
  logic [TILES-1:0]        tile_bist_done;
  logic [TILES-1:0]        tile_bist_fail;
  logic [TILES-1:0][3:0]   tile_scan_in;
  logic [TILES-1:0][3:0]   tile_scan_out;
  logic [TILES-1:0]        tile_reset_n;
  logic [TILES-1:0]        tile_step_go;
  logic [TILES-1:0]        tile_step_stage;
  logic [TILES-1:0]        tile_step_parity;
  logic [TILES-1:0]        tile_step_dt_valid;
  logic [TILES-1:0][31:0]  tile_step_dt;

  logic        step_go;
  logic        step_stage;
  logic        step_parity;
  logic        step_dt_valid;
  logic [31:0] step_dt;
  logic        bist_start;
  logic [1:0]  bist_mode;

  // HOST INPUT
  logic         in_beat_valid;
  logic [127:0] in_beat_data;
  logic         in_beat_last;
  logic         in_beat_ready;

  host_rx u_host_rx (
    .scan_en        (scan_en),
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n),
    .link_core_rst_n(link_core_reset_n),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_in_last   (host_in_last),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_link_rst_n(core_link_reset_n),
    .beat_valid     (in_beat_valid),
    .beat_data      (in_beat_data),
    .beat_last      (in_beat_last),
    .beat_ready     (in_beat_ready)
  );

  // HOST OUTPUT
  logic         out_beat_valid;
  logic [127:0] out_beat_data;
  logic         out_beat_last;
  logic         out_beat_ready;

  host_tx u_host_tx (
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_link_rst_n(core_link_reset_n),
    .beat_valid     (out_beat_valid),
    .beat_data      (out_beat_data),
    .beat_last      (out_beat_last),
    .beat_ready     (out_beat_ready),
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n),
    .link_core_rst_n(link_core_reset_n),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data),
    .host_out_last  (host_out_last)
  );

  // OUTPUT PACKETS
  // End states first, since the sequencer holds a step until they have left.
  localparam int SOURCE_END_STATES = 0;
  localparam int SOURCE_ERROR = 1;
  localparam int SOURCE_BIST = 2;
  localparam int SOURCE_ANSWER = 3;

  logic [3:0]        packet_valid;
  logic [3:0][127:0] packet_data;
  logic [3:0]        packet_last;
  logic [3:0]        packet_ready;

  top_tx_arbiter u_tx_arbiter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .link_rst_n  (core_link_reset_n),
    .source_valid(packet_valid),
    .source_data (packet_data),
    .source_last (packet_last),
    .source_ready(packet_ready),
    .fifo_valid  (out_beat_valid),
    .fifo_data   (out_beat_data),
    .fifo_last   (out_beat_last),
    .fifo_ready  (out_beat_ready)
  );

  // SPINE BUS INTO THE TILES
  localparam int REQUEST_GHOST = 0;
  localparam int REQUEST_SEQUENCER = 1;
  localparam int REQUEST_DECODER = 2;

  logic [2:0]       bus_request;
  logic [2:0][2:0]  bus_request_tile;
  logic [2:0][15:0] bus_request_addr;
  logic [2:0][63:0] bus_request_data;
  logic [2:0]       bus_grant;
  logic             west_bus_valid;
  logic [2:0]       west_bus_tile;
  logic [15:0]      west_bus_addr;
  logic [63:0]      west_bus_data;

  top_bus_arbiter u_bus_arbiter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .request     (bus_request),
    .request_tile(bus_request_tile),
    .request_addr(bus_request_addr),
    .request_data(bus_request_data),
    .grant       (bus_grant),
    .bus_valid   (west_bus_valid),
    .bus_tile    (west_bus_tile),
    .bus_addr    (west_bus_addr),
    .bus_data    (west_bus_data)
  );

  // SPINE STATIONS
  // Station c serves tile c below the spine and tile c + 3 above it. Each registers the bus, the
  // run signals and the reset on their way east, and the OR chain and the wave speeds on their
  // way west.
  localparam int COLUMNS = 3;

  logic [COLUMNS:0]        station_in_valid;
  logic [COLUMNS:0][2:0]   station_in_tile;
  logic [COLUMNS:0][15:0]  station_in_addr;
  logic [COLUMNS:0][63:0]  station_in_data;
  logic [COLUMNS:0]        station_out_valid;
  logic [COLUMNS:0][7:0]   station_out_tag;
  logic [COLUMNS:0][63:0]  station_out_data;
  logic [COLUMNS:0]        station_reset_n;
  logic [COLUMNS:0]        station_go;
  logic [COLUMNS:0]        station_stage;
  logic [COLUMNS:0]        station_parity;
  logic [COLUMNS:0]        station_dt_valid;
  logic [COLUMNS:0][31:0]  station_dt;
  logic [COLUMNS:0][5:0]   station_wave_valid;
  logic [COLUMNS:0][30:0]  station_wave;
  logic [COLUMNS-1:0]      column_reset_n;

  assign station_in_valid[0] = west_bus_valid;
  assign station_in_tile[0] = west_bus_tile;
  assign station_in_addr[0] = west_bus_addr;
  assign station_in_data[0] = west_bus_data;
  assign station_reset_n[0] = core_reset_n;
  assign station_go[0] = step_go;
  assign station_stage[0] = step_stage;
  assign station_parity[0] = step_parity;
  assign station_dt_valid[0] = step_dt_valid;
  assign station_dt[0] = step_dt;
  assign station_out_valid[COLUMNS] = 1'b0;
  assign station_out_tag[COLUMNS] = 8'd0;
  assign station_out_data[COLUMNS] = 64'd0;
  assign station_wave_valid[COLUMNS] = 6'd0;
  assign station_wave[COLUMNS] = 31'd0;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_station
    spine_station #(
      .COLUMN (column),
      .COLUMNS(COLUMNS)
    ) u_station (
      .clk             (core_clk),
      .rst_pin_n       (core_rst_n),
      .test_mode       (test_mode),
      .west_reset_n    (station_reset_n[column]),
      .east_reset_n    (station_reset_n[column+1]),
      .tile_reset_n    (column_reset_n[column]),
      .west_in_valid   (station_in_valid[column]),
      .west_in_tile    (station_in_tile[column]),
      .west_in_addr    (station_in_addr[column]),
      .west_in_data    (station_in_data[column]),
      .bus_in_valid    (station_in_valid[column+1]),
      .bus_in_tile     (station_in_tile[column+1]),
      .bus_in_addr     (station_in_addr[column+1]),
      .bus_in_data     (station_in_data[column+1]),
      .west_go         (station_go[column]),
      .west_stage      (station_stage[column]),
      .west_parity     (station_parity[column]),
      .west_dt_valid   (station_dt_valid[column]),
      .west_dt         (station_dt[column]),
      .step_go         (station_go[column+1]),
      .step_stage      (station_stage[column+1]),
      .step_parity     (station_parity[column+1]),
      .step_dt_valid   (station_dt_valid[column+1]),
      .step_dt         (station_dt[column+1]),
      .lower_valid     (tile_bus_out_valid[column]),
      .lower_tag       (tile_bus_out_tag[column]),
      .lower_data      (tile_bus_out_data[column]),
      .upper_valid     (tile_bus_out_valid[column+COLUMNS]),
      .upper_tag       (tile_bus_out_tag[column+COLUMNS]),
      .upper_data      (tile_bus_out_data[column+COLUMNS]),
      .east_valid      (station_out_valid[column+1]),
      .east_tag        (station_out_tag[column+1]),
      .east_data       (station_out_data[column+1]),
      .west_out_valid  (station_out_valid[column]),
      .west_out_tag    (station_out_tag[column]),
      .west_out_data   (station_out_data[column]),
      .lower_wave_valid(tile_cfl_valid[column]),
      .lower_wave      (tile_cfl_wave[column]),
      .upper_wave_valid(tile_cfl_valid[column+COLUMNS]),
      .upper_wave      (tile_cfl_wave[column+COLUMNS]),
      .east_wave_valid (station_wave_valid[column+1]),
      .east_wave       (station_wave[column+1]),
      .west_wave_valid (station_wave_valid[column]),
      .west_wave       (station_wave[column])
    );

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int TILE = column + row * COLUMNS;

      assign tile_bus_in_valid[TILE] = station_in_valid[column+1];
      assign tile_bus_in_tile[TILE] = station_in_tile[column+1];
      assign tile_bus_in_addr[TILE] = station_in_addr[column+1];
      assign tile_bus_in_data[TILE] = station_in_data[column+1];
      assign tile_reset_n[TILE] = column_reset_n[column];
      assign tile_step_go[TILE] = station_go[column+1];
      assign tile_step_stage[TILE] = station_stage[column+1];
      assign tile_step_parity[TILE] = station_parity[column+1];
      assign tile_step_dt_valid[TILE] = station_dt_valid[column+1];
      assign tile_step_dt[TILE] = station_dt[column+1];
    end
  end

  // SPINE BUS FROM THE TILES
  logic        spine_valid;
  logic [7:0]  spine_tag;
  logic [63:0] spine_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      spine_valid <= 1'b0;
    end
    else begin
      spine_valid <= station_out_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    spine_tag <= station_out_tag[0];
    spine_data <= station_out_data[0];
  end

  // CONFIGURATION
  logic             top_write;
  logic [7:0]       top_address;
  logic [31:0]      top_value;
  logic [31:0]      top_read_value;
  logic             tile_write_done;
  logic [15:0]      steps;
  logic [31:0]      cfl_dx;
  logic [31:0]      dt_max;
  logic [23:0][1:0] ghost_kind;
  logic [23:0][4:0] ghost_partner;
  logic [23:0]      ghost_negate;
  logic [5:0]       two_runners;
  logic [23:0]      host_end;
  logic [5:0]       error_flags;
  logic             cfl_error;
  logic             run_active;
  logic [7:0]       dropped;
  logic [15:0]      step_count;

  top_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .write        (top_write),
    .address      (top_address),
    .value        (top_value),
    .read_value   (top_read_value),
    .tile_write   (tile_write_done),
    .tile_target  (bus_request_tile[REQUEST_DECODER]),
    .tile_address (top_address),
    .tile_value   (top_value),
    .tile_error   (error_flags),
    .cfl_error    (cfl_error),
    .run_active   (run_active),
    .dropped      (dropped),
    .step_count   (step_count),
    .steps        (steps),
    .cfl_dx       (cfl_dx),
    .dt_max       (dt_max),
    .ghost_kind   (ghost_kind),
    .ghost_partner(ghost_partner),
    .ghost_negate (ghost_negate),
    .two_runners  (two_runners)
  );

  for (genvar runner_end = 0; runner_end < 24; runner_end++) begin : g_host_end
    assign host_end[runner_end] = ghost_kind[runner_end] == 2'd0;
  end

  // PACKET DECODER
  logic         tile_hold;
  logic         tile_quiet;
  logic         start_pending;
  logic         bist_busy;
  logic         boundary_free;
  logic         boundary_discard;
  logic         boundary_valid;
  logic [4:0]   boundary_index;
  logic [127:0] boundary_data;
  logic         boundary_commit;
  logic         bist_request;
  logic         bist_virus;

  assign tile_hold = run_active | start_pending | bist_busy;
  assign boundary_discard = cfl_error | (|error_flags);

  pkt_decode u_decode (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .link_rst_n      (core_link_reset_n),
    .beat_valid      (in_beat_valid),
    .beat_data       (in_beat_data),
    .beat_last       (in_beat_last),
    .beat_ready      (in_beat_ready),
    .tile_hold       (tile_hold),
    .tile_quiet      (tile_quiet),
    .top_write       (top_write),
    .top_address     (top_address),
    .top_value       (top_value),
    .top_read_value  (top_read_value),
    .tile_write_done (tile_write_done),
    .bus_request     (bus_request[REQUEST_DECODER]),
    .bus_tile        (bus_request_tile[REQUEST_DECODER]),
    .bus_addr        (bus_request_addr[REQUEST_DECODER]),
    .bus_data        (bus_request_data[REQUEST_DECODER]),
    .bus_grant       (bus_grant[REQUEST_DECODER]),
    .spine_valid     (spine_valid),
    .spine_tag       (spine_tag),
    .spine_data      (spine_data),
    .boundary_free   (boundary_free),
    .boundary_discard(boundary_discard),
    .boundary_valid  (boundary_valid),
    .boundary_index  (boundary_index),
    .boundary_data   (boundary_data),
    .boundary_commit (boundary_commit),
    .bist_start      (bist_request),
    .bist_virus      (bist_virus),
    .answer_valid    (packet_valid[SOURCE_ANSWER]),
    .answer_data     (packet_data[SOURCE_ANSWER]),
    .answer_last     (packet_last[SOURCE_ANSWER]),
    .answer_ready    (packet_ready[SOURCE_ANSWER]),
    .dropped         (dropped)
  );

  // BOUNDARY BUFFER
  logic        step_boundary_ready;
  logic        step_boundary_take;
  logic        ghost_boundary_ready;
  logic        ghost_boundary_take;
  logic [4:0]  ghost_boundary_index;
  logic [95:0] ghost_boundary_word;
  logic        speed_ready;
  logic        speed_take;
  logic [31:0] speed_key;

  bnd_buffer u_boundary (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .host_end   (host_end),
    .load_free  (boundary_free),
    .load_valid (boundary_valid),
    .load_index (boundary_index),
    .load_data  (boundary_data),
    .load_commit(boundary_commit),
    .step_ready (step_boundary_ready),
    .step_take  (step_boundary_take),
    .ghost_ready(ghost_boundary_ready),
    .ghost_take (ghost_boundary_take),
    .ghost_index(ghost_boundary_index),
    .ghost_word (ghost_boundary_word),
    .speed_ready(speed_ready),
    .speed_take (speed_take),
    .speed_key  (speed_key)
  );

  // STEP SEQUENCER
  logic             run_start;
  logic             dt_error;
  logic             final_collected;
  logic             reduce_enable;
  logic             first_ghosts_done;
  logic [16:0]      done_all;
  logic [5:0][1:0]  ahead;
  logic             speed_done;
  logic             packet_sent;
  logic             packet_allowed;
  logic [15:0]      packet_step;
  logic [31:0]      packet_dt;

  step_seq u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .sched_start      (sched_start),
    .sched_done       (sched_done),
    .steps            (steps),
    .tile_done        (tile_step_done),
    .tile_error       (tile_step_error),
    .step_go          (step_go),
    .step_stage       (step_stage),
    .step_parity      (step_parity),
    .speed_request    (bus_request[REQUEST_SEQUENCER]),
    .speed_grant      (bus_grant[REQUEST_SEQUENCER]),
    .tile_quiet       (tile_quiet),
    .bist_busy        (bist_busy),
    .run_active       (run_active),
    .start_pending    (start_pending),
    .run_start        (run_start),
    .boundary_ready   (step_boundary_ready),
    .boundary_take    (step_boundary_take),
    .dt_valid         (step_dt_valid),
    .dt               (step_dt),
    .dt_error         (dt_error),
    .final_collected  (final_collected),
    .reduce_enable    (reduce_enable),
    .first_ghosts_done(first_ghosts_done),
    .done_all         (done_all),
    .ahead            (ahead),
    .speed_done       (speed_done),
    .packet_sent      (packet_sent),
    .packet_allowed   (packet_allowed),
    .packet_step      (packet_step),
    .packet_dt        (packet_dt),
    .error_valid      (packet_valid[SOURCE_ERROR]),
    .error_data       (packet_data[SOURCE_ERROR]),
    .error_ready      (packet_ready[SOURCE_ERROR]),
    .cfl_error        (cfl_error),
    .step_count       (step_count),
    .error_flags      (error_flags)
  );

  assign packet_last[SOURCE_ERROR] = 1'b1;

  // The speed pass starts with a write of the SPEED register in every tile.
  localparam logic [7:0] TILE_SPEED = 8'h0c;

  assign bus_request_tile[REQUEST_SEQUENCER] = 3'd7;
  assign bus_request_addr[REQUEST_SEQUENCER] = {8'd0, TILE_SPEED};
  assign bus_request_data[REQUEST_SEQUENCER] = 64'd0;

  // CFL REDUCTION
  // The stations merge the tiles' speeds on their way west, and dt passes them on its way east.
  cfl_reduce #(
    .STATIONS(COLUMNS)
  ) u_cfl (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .run_active     (run_active),
    .enable         (reduce_enable),
    .steps          (steps),
    .wave_valid     (station_wave_valid[0]),
    .wave           (station_wave[0]),
    .speed_ready    (speed_ready),
    .speed_key      (speed_key),
    .speed_take     (speed_take),
    .cfl_dx         (cfl_dx),
    .dt_max         (dt_max),
    .dt_valid       (step_dt_valid),
    .dt             (step_dt),
    .dt_error       (dt_error),
    .final_collected(final_collected)
  );

  // GHOST EXCHANGE
  ghost_xchg u_ghost (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .run_start        (run_start),
    .run_active       (run_active),
    .steps            (steps),
    .done_all         (done_all),
    .ahead            (ahead),
    .speed_done       (speed_done),
    .first_ghosts_done(first_ghosts_done),
    .ghost_kind       (ghost_kind),
    .ghost_partner    (ghost_partner),
    .ghost_negate     (ghost_negate),
    .two_runners      (two_runners),
    .spine_valid      (spine_valid),
    .spine_tag        (spine_tag),
    .spine_data       (spine_data),
    .bus_request      (bus_request[REQUEST_GHOST]),
    .bus_tile         (bus_request_tile[REQUEST_GHOST]),
    .bus_addr         (bus_request_addr[REQUEST_GHOST]),
    .bus_data         (bus_request_data[REQUEST_GHOST]),
    .bus_grant        (bus_grant[REQUEST_GHOST]),
    .boundary_ready   (ghost_boundary_ready),
    .boundary_take    (ghost_boundary_take),
    .boundary_index   (ghost_boundary_index),
    .boundary_word    (ghost_boundary_word),
    .packet_allowed   (packet_allowed),
    .packet_step      (packet_step),
    .packet_dt        (packet_dt),
    .packet_sent      (packet_sent),
    .end_valid        (packet_valid[SOURCE_END_STATES]),
    .end_data         (packet_data[SOURCE_END_STATES]),
    .end_last         (packet_last[SOURCE_END_STATES]),
    .end_ready        (packet_ready[SOURCE_END_STATES])
  );

  // BIST
  bist_ctrl u_bist (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .start       (bist_request),
    .virus       (bist_virus),
    .busy        (bist_busy),
    .tile_start  (bist_start),
    .tile_mode   (bist_mode),
    .tile_done   (tile_bist_done),
    .tile_fail   (tile_bist_fail),
    .result_valid(packet_valid[SOURCE_BIST]),
    .result_data (packet_data[SOURCE_BIST]),
    .result_ready(packet_ready[SOURCE_BIST])
  );

  assign packet_last[SOURCE_BIST] = 1'b1;

  // SCAN
  // Chains 0 to 3 pass through the tiles in order; chains 4 and 5 hold the top's own flops and
  // are stitched in layout.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_scan
    if (tile == 0) begin : g_first
      assign tile_scan_in[tile] = scan_in[3:0];
    end
    else begin : g_next
      assign tile_scan_in[tile] = tile_scan_out[tile-1];
    end
  end

  assign scan_out = {2'b00, tile_scan_out[TILES-1]};

  // TILES
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    fvs_tile u_tile (
      .core_clk     (core_clk),
      .core_rst_n   (tile_reset_n[tile]),
      .tile_id      (3'(tile)),
      .bus_in_valid (tile_bus_in_valid[tile]),
      .bus_in_tile  (tile_bus_in_tile[tile]),
      .bus_in_addr  (tile_bus_in_addr[tile]),
      .bus_in_data  (tile_bus_in_data[tile]),
      .bus_out_valid(tile_bus_out_valid[tile]),
      .bus_out_tag  (tile_bus_out_tag[tile]),
      .bus_out_data (tile_bus_out_data[tile]),
      .step_go      (tile_step_go[tile]),
      .step_stage   (tile_step_stage[tile]),
      .step_parity  (tile_step_parity[tile]),
      .step_dt_valid(tile_step_dt_valid[tile]),
      .step_dt      (tile_step_dt[tile]),
      .step_done    (tile_step_done[tile]),
      .step_error   (tile_step_error[tile]),
      .cfl_valid    (tile_cfl_valid[tile]),
      .cfl_wave     (tile_cfl_wave[tile]),
      .bist_start   (bist_start),
      .bist_mode    (bist_mode),
      .bist_done    (tile_bist_done[tile]),
      .bist_fail    (tile_bist_fail[tile]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (tile_scan_in[tile]),
      .scan_out     (tile_scan_out[tile])
    );
  end

endmodule
