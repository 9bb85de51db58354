// Ghost exchange: host and partner ghost writes to the tiles, and the end-states packet.
module ghost_xchg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RUN
  input  logic             run_start,
  input  logic             run_active,
  input  logic [15:0]      steps,
  input  logic [16:0]      done_all,         // stages that every tile has finished
  input  logic [5:0][1:0]  ahead,            // stages a tile has finished beyond done_all
  input  logic             speed_done,
  output logic             first_ghosts_done,

  // CONFIGURATION
  input  logic [23:0][1:0] ghost_kind,
  input  logic [23:0][4:0] ghost_partner,
  input  logic [23:0]      ghost_negate,
  input  logic [5:0]       two_runners,

  // SPINE
  input  logic             spine_valid,
  input  logic [7:0]       spine_tag,
  input  logic [63:0]      spine_data,
  output logic             bus_request,
  output logic [2:0]       bus_tile,
  output logic [15:0]      bus_addr,
  output logic [63:0]      bus_data,
  input  logic             bus_grant,

  // BOUNDARY BUFFER
  input  logic             boundary_ready,
  output logic             boundary_take,
  output logic [4:0]       boundary_index,
  input  logic [95:0]      boundary_word,

  // END STATES
  input  logic             packet_allowed,
  input  logic [15:0]      packet_step,
  input  logic [31:0]      packet_dt,
  output logic             packet_sent,
  output logic             end_valid,
  output logic [127:0]     end_data,
  output logic             end_last,
  input  logic             end_ready
);

  localparam logic [1:0] KIND_HOST    = 2'd0;
  localparam logic [1:0] KIND_PARTNER = 2'd2;
  localparam logic [1:0] KIND_END     = 2'd1;
  localparam logic [1:0] BUS_GHOST    = 2'd3;
  localparam logic [3:0] TYPE_END_STATES = 4'd8;
  localparam logic [3:0] TARGET_TOP = 4'd14;

  // END-CELL WORDS
  // A tile sends pair 0 ({u, rho}) of an end just before pair 1 ({stage, parity, p}), so pair 1
  // completes the end's words.
  logic       word_arrival;
  logic [4:0] word_source;
  logic       word_pair;

  assign word_arrival = spine_valid & (spine_tag[4:3] == KIND_END) & (spine_tag[7:5] < 3'd6);
  assign word_source = {spine_tag[7:5], spine_tag[2:1]};
  assign word_pair = spine_tag[0];

  logic [31:0] source_rho [24];
  logic [31:0] source_u   [24];
  logic [31:0] source_p   [24];

  for (genvar source = 0; source < 24; source++) begin : g_source
    logic        pair_0_clk;
    logic        pair_1_clk;
    logic [31:0] rho;
    logic [31:0] u;
    logic [31:0] p;

    clock_gate u_pair_0_gate (
      .clk         (clk),
      .enable      (word_arrival & ~word_pair & (word_source == 5'(source))),
      .test_enable (scan_en),
      .reset_active(1'b0),
      .gated_clk   (pair_0_clk)
    );

    clock_gate u_pair_1_gate (
      .clk         (clk),
      .enable      (word_arrival & word_pair & (word_source == 5'(source))),
      .test_enable (scan_en),
      .reset_active(1'b0),
      .gated_clk   (pair_1_clk)
    );

    always_ff @(posedge pair_0_clk) begin
      rho <= spine_data[31:0];
      u <= spine_data[63:32];
    end

    always_ff @(posedge pair_1_clk) begin
      p <= spine_data[31:0];
    end

    assign source_rho[source] = rho;
    assign source_u[source] = u;
    assign source_p[source] = p;
  end

  logic       arrival_valid;
  logic [4:0] arrival_source;
  logic [1:0] arrival_tag;        // {parity, stage}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end
    else begin
      arrival_valid <= word_arrival & word_pair & run_active;
    end
  end

  always_ff @(posedge clk) begin
    arrival_source <= word_source;
    arrival_tag <= spine_data[33:32];
  end

  // STAGE OF AN ARRIVAL
  // The tag gives the stage modulo 4. Words of stage g come while every tile has finished
  // g - 1, g or g + 1 stages, so the stage they feed, g + 1, is found from done_all.
  logic [1:0]  tag_offset;
  logic [16:0] arrival_target;
  logic        target_exists;
  logic        speed_pass_words;

  assign tag_offset = arrival_tag - done_all[1:0];
  assign arrival_target = done_all + ((tag_offset == 2'd3) ? 17'd0 : 17'(tag_offset) + 17'd1);
  assign target_exists = arrival_target < {steps, 1'b0};
  assign speed_pass_words = (done_all == 17'd0) & (tag_offset == 2'd3);

  // HOST WRITER
  // Host ghosts of step m go to version 0, then version 1, each once the tiles release it.
  logic [15:0] host_step;
  logic        host_version;
  logic        host_armed;
  logic        host_arm;
  logic        host_busy;
  logic [23:0] host_end;
  logic [23:0] pending;

  for (genvar runner_end = 0; runner_end < 24; runner_end++) begin : g_host
    assign host_end[runner_end] = ghost_kind[runner_end] == KIND_HOST;
  end

  assign host_busy = |(pending & host_end);
  assign host_arm = run_active & ~host_armed & (host_step < steps) & boundary_ready & ((host_step != 16'd0) | speed_done);
  assign boundary_take = host_armed & ~host_busy & host_version;
  assign first_ghosts_done = host_step != 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n | run_start) begin
      host_step <= 16'd0;
      host_version <= 1'b0;
      host_armed <= 1'b0;
    end
    else if (host_arm) begin
      host_armed <= 1'b1;
    end
    else if (host_armed & ~host_busy) begin
      host_armed <= 1'b0;
      host_version <= ~host_version;
      if (host_version) begin
        host_step <= host_step + 16'd1;
      end
    end
  end

  // PENDING WRITES
  // Each runner end has at most one ghost waiting: the stage that reads it, modulo 16. It may be
  // written once its tile has finished the stage before, the last reader of that version.
  logic [23:0]      pending_set;
  logic [23:0]      pending_clear;
  logic [23:0][3:0] pending_stage;
  logic [23:0]      eligible;
  logic [3:0]       host_stage;

  assign host_stage = {host_step[2:0], host_version};

  always_comb begin
    for (int runner_end = 0; runner_end < 24; runner_end++) begin
      pending_set[runner_end] = 1'b0;
      if (host_arm & host_end[runner_end]) begin
        pending_set[runner_end] = 1'b1;
      end
      if (arrival_valid & target_exists & (ghost_kind[runner_end] == KIND_PARTNER)
          & (ghost_partner[runner_end] == arrival_source)) begin
        pending_set[runner_end] = 1'b1;
      end
    end
  end

  for (genvar runner_end = 0; runner_end < 24; runner_end++) begin : g_pending
    logic [3:0] distance;
    logic [2:0] reach;

    assign distance = pending_stage[runner_end] - done_all[3:0];
    assign reach = 3'(ahead[runner_end / 4]) + 3'd1;
    assign eligible[runner_end] = pending[runner_end] & (distance[3] | ({1'b0, distance[2:0]} <= {1'b0, reach}));

    always_ff @(posedge clk) begin
      if (!rst_n | run_start) begin
        pending[runner_end] <= 1'b0;
      end
      else if (pending_set[runner_end]) begin
        pending[runner_end] <= 1'b1;
      end
      else if (pending_clear[runner_end]) begin
        pending[runner_end] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pending_set[runner_end]) begin
        pending_stage[runner_end] <= host_end[runner_end] ? host_stage : arrival_target[3:0];
      end
    end
  end

  // WRITE ENGINE
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_SELECT,
    ENGINE_LOAD,
    ENGINE_SEND
  } engine_t;

  engine_t     engine;
  logic [4:0]  current;
  logic [3:0]  current_stage;
  logic [4:0]  first_eligible;
  logic [1:0]  word_index;
  logic [31:0] ghost_rho;
  logic [31:0] ghost_u;
  logic [31:0] ghost_p;
  logic [4:0]  partner;
  logic        from_host;
  logic        negate;

  always_comb begin
    first_eligible = 5'd0;
    for (int runner_end = 23; runner_end >= 0; runner_end--) begin
      if (eligible[runner_end]) begin
        first_eligible = 5'(runner_end);
      end
    end
  end

  assign boundary_index = current;

  always_ff @(posedge clk) begin
    if (!rst_n | run_start) begin
      engine <= ENGINE_IDLE;
    end
    else begin
      case (engine)
        ENGINE_IDLE: begin
          if (run_active & (|eligible)) begin
            engine <= ENGINE_SELECT;
          end
        end
        ENGINE_SELECT: begin
          engine <= ENGINE_LOAD;
        end
        ENGINE_LOAD: begin
          engine <= ENGINE_SEND;
        end
        ENGINE_SEND: begin
          if (bus_grant & (word_index == 2'd2)) begin
            engine <= ENGINE_IDLE;
          end
        end
        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_IDLE) begin
      current <= first_eligible;
      current_stage <= pending_stage[first_eligible];
    end
  end

  // The end's source is looked up a cycle ahead of its words, so that no load selects twice in a
  // row. The host's words are taken then, and a partner's words replace them at the load.
  always_ff @(posedge clk) begin
    if (engine == ENGINE_SELECT) begin
      partner <= ghost_partner[current];
      from_host <= ghost_kind[current] == KIND_HOST;
      negate <= ghost_negate[current];
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_SELECT) begin
      ghost_rho <= boundary_word[31:0];
      ghost_u <= boundary_word[63:32];
      ghost_p <= boundary_word[95:64];
    end
    else if ((engine == ENGINE_LOAD) & ~from_host) begin
      ghost_rho <= source_rho[partner];
      ghost_u <= {source_u[partner][31] ^ negate, source_u[partner][30:0]};
      ghost_p <= source_p[partner];
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_LOAD) begin
      word_index <= 2'd0;
    end
    else if (bus_grant) begin
      word_index <= word_index + 2'd1;
    end
  end

  // Writing p, the last word, marks the version valid in the tile.
  always_comb begin
    pending_clear = '0;
    pending_clear[current] = (engine == ENGINE_SEND) & bus_grant & (word_index == 2'd2)
                             & (pending_stage[current] == current_stage);
  end

  always_comb begin
    case (word_index)
      2'd0:    bus_data = {32'd0, ghost_rho};
      2'd1:    bus_data = {32'd0, ghost_u};
      default: bus_data = {32'd0, ghost_p};
    endcase
  end

  assign bus_request = (engine == ENGINE_SEND) & run_active;
  assign bus_tile = current[4:2];
  assign bus_addr = {BUS_GHOST, 8'd0, current[1:0], current_stage[0], 1'b0, word_index};

  // END-STATE BUFFER
  // Words of every end after the second stage of a step, held until the packet has left.
  logic [23:0] captured;
  logic [23:0] expected;
  logic        capture;
  logic [95:0] end_words [24];

  assign capture = arrival_valid & arrival_tag[0] & ~speed_pass_words;

  for (genvar runner_end = 0; runner_end < 24; runner_end++) begin : g_end_state
    logic        end_clk;
    logic [95:0] words;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture & (arrival_source == 5'(runner_end))),
      .test_enable (scan_en),
      .reset_active(1'b0),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      words <= {source_p[runner_end], source_u[runner_end], source_rho[runner_end]};
    end

    assign end_words[runner_end] = words;
    assign expected[runner_end] = (runner_end % 4 == 0) | (runner_end % 4 == 3) | two_runners[runner_end / 4];
  end

  // END-STATES PACKET
  logic       sending;
  logic [4:0] beat_index;
  logic       beat_move;
  logic       packet_start;
  logic       all_in;

  assign all_in = &(captured | ~expected);
  assign packet_start = packet_allowed & all_in & ~sending;
  assign beat_move = end_valid & end_ready;
  assign packet_sent = beat_move & end_last;

  always_ff @(posedge clk) begin
    if (!rst_n | run_start) begin
      captured <= 24'd0;
    end
    else if (packet_sent) begin
      captured <= 24'd0;
    end
    else if (capture) begin
      captured[arrival_source] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | run_start) begin
      sending <= 1'b0;
      end_valid <= 1'b0;
    end
    else if (packet_start) begin
      sending <= 1'b1;
      end_valid <= 1'b1;
    end
    else if (packet_sent) begin
      sending <= 1'b0;
      end_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      beat_index <= 5'd0;
      end_data <= {TYPE_END_STATES, TARGET_TOP, 24'd0, 16'd24, 16'd0, packet_dt, 16'd0, packet_step};
      end_last <= 1'b0;
    end
    else if (beat_move & ~end_last) begin
      beat_index <= beat_index + 5'd1;
      end_data <= captured[beat_index] ? {32'd0, end_words[beat_index]} : 128'd0;
      end_last <= beat_index == 5'd23;
    end
  end

endmodule
