// Double-buffered host boundary values with the largest host ghost speed of each bank.
module bnd_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  host_end,          // runner ends whose ghost source is the host

  // LOAD
  output logic         load_free,
  input  logic         load_valid,
  input  logic [4:0]   load_index,
  input  logic [127:0] load_data,
  input  logic         load_commit,

  // STEP SEQUENCER
  output logic         step_ready,
  input  logic         step_take,

  // GHOST EXCHANGE
  output logic         ghost_ready,
  input  logic         ghost_take,
  input  logic [4:0]   ghost_index,
  output logic [95:0]  ghost_word,

  // CFL REDUCTION
  output logic         speed_ready,
  input  logic         speed_take,
  output logic [31:0]  speed_key
);

  // BANK COUNTS
  // Each reader keeps its own count of banks taken, modulo 4; a bank is free again once every
  // reader has moved past it, and at most two banks are ever loaded ahead of a reader. A bank
  // counts as loaded a cycle after its last beat, once its speed maximum is complete. The
  // decoder needs four cycles at least before the next packet's first beat.
  logic       commit_q;
  logic [1:0] loaded;
  logic [1:0] step_count;
  logic [1:0] ghost_count;
  logic [1:0] speed_count;
  logic [1:0] step_ahead;
  logic [1:0] ghost_ahead;
  logic [1:0] speed_ahead;

  assign step_ahead = loaded - step_count;
  assign ghost_ahead = loaded - ghost_count;
  assign speed_ahead = loaded - speed_count;

  assign load_free = ~step_ahead[1] & ~ghost_ahead[1] & ~speed_ahead[1];
  assign step_ready = step_ahead != 2'd0;
  assign ghost_ready = ghost_ahead != 2'd0;
  assign speed_ready = speed_ahead != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      loaded <= 2'd0;
      step_count <= 2'd0;
      ghost_count <= 2'd0;
      speed_count <= 2'd0;
    end
    else begin
      commit_q <= load_commit;
      if (commit_q) begin
        loaded <= loaded + 2'd1;
      end
      if (step_take) begin
        step_count <= step_count + 2'd1;
      end
      if (ghost_take) begin
        ghost_count <= ghost_count + 2'd1;
      end
      if (speed_take) begin
        speed_count <= speed_count + 2'd1;
      end
    end
  end

  // BANKS
  logic [95:0] words [2][24];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar runner_end = 0; runner_end < 24; runner_end++) begin : g_entry
      logic        entry_clk;
      logic [95:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load_valid & (loaded[0] == 1'(bank)) & (load_index == 5'(runner_end))),
        .test_enable (scan_en),
        .reset_active(1'b0),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= load_data[95:0];
      end

      assign words[bank][runner_end] = word;
    end
  end

  assign ghost_word = words[ghost_count[0]][ghost_index];

  // HOST SPEED MAXIMUM
  // A beat's key is registered first. The packet's maximum runs in a register of its own, which
  // every beat also copies to its bank, so that no bank is chosen on the way to the compare.
  logic [31:0] beat_key;
  logic        key_valid;
  logic        key_first;
  logic        key_bank;
  logic [31:0] key_q;
  logic [31:0] packet_key;
  logic [31:0] next_key;
  logic [31:0] bank_key [2];

  top_speed_key u_key (
    .valid(host_end[load_index]),
    .value(load_data[127:96]),
    .key  (beat_key)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end
    else begin
      key_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_first <= load_index == 5'd0;
    key_bank <= loaded[0];
    key_q <= beat_key;
  end

  assign next_key = (key_first | (key_q > packet_key)) ? key_q : packet_key;

  always_ff @(posedge clk) begin
    if (key_valid) begin
      packet_key <= next_key;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_speed
    always_ff @(posedge clk) begin
      if (key_valid & (key_bank == 1'(bank))) begin
        bank_key[bank] <= next_key;
      end
    end
  end

  assign speed_key = bank_key[speed_count[0]];

endmodule
