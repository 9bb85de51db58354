// The sequencer's dt gate holds the solver only for a cell of a running tile, at a ROM row with the lambda gate.
module lambda_wait_proof
  import fvs_pkg::*;
  import lane_rom_pkg::*;
  import tile_seq_pkg::*;
(
  input logic        clk,
  input logic        core_rst_n,
  input logic [2:0]  tile_id,
  input logic        bus_in_valid,
  input logic [2:0]  bus_in_tile,
  input logic [15:0] bus_in_addr,
  input logic [63:0] bus_in_data,
  input logic        step_go,
  input logic        step_stage,
  input logic        step_parity,
  input logic        step_dt_valid,
  input logic [31:0] step_dt,
  input logic        bist_start,
  input logic [1:0]  bist_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in
);

  fvs_tile u_tile (
    .core_clk(clk), .core_rst_n, .tile_id, .bus_in_valid, .bus_in_tile, .bus_in_addr, .bus_in_data,
    .bus_out_valid(), .bus_out_tag(), .bus_out_data(), .step_go, .step_stage, .step_parity, .step_dt_valid,
    .step_dt, .step_done(), .step_error(), .cfl_valid(), .cfl_wave(), .bist_start, .bist_mode, .bist_done(),
    .bist_fail(), .scan_en, .test_mode(1'b0), .scan_in, .scan_out()
  );

  logic       rst_n;
  logic       advance;
  logic [4:0] frame_cycle;
  logic       running;
  logic       lambda_wait;

  assign rst_n = u_tile.rst_n;
  assign advance = u_tile.advance;
  assign frame_cycle = u_tile.frame_cycle;
  assign running = u_tile.u_seq.running;
  assign lambda_wait = u_tile.u_seq.lambda_wait_next;

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // GATE ROW OF EACH LANE
  // A lane asks for lambda at the ROM row that its issue register holds, or at the one that it takes at this edge
  // when the solver clock runs. The issue register takes the select row at every solver edge and in reset.
  logic [LANES-1:0] gate_row;
  logic             running_before;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rom_word_t select_word;
    logic      issue_gate;

    lane_rom u_rom (.direction(1'(l % 2)), .index(frame_cycle - 5'(LANE_OFFSET[l] + FETCH_AHEAD - 1)),
                    .word(select_word));

    always_ff @(posedge clk) begin
      if (advance || !rst_n) begin
        issue_gate <= select_word.lam_gate;
      end
    end

    assign gate_row[l] = advance ? select_word.lam_gate : issue_gate;

    // Invariants: the lane's iterations are the sequencer's history, and its issue row is the model's.
    always_comb begin
      if (started) begin
        assert (u_tile.g_lane[l].u_lane.issue.lam_gate == issue_gate);
        for (int a = 0; a < AGES; a++) begin
          assert (u_tile.g_lane[l].u_lane.desc[a] == u_tile.u_seq.history[l][a].lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    running_before <= rst_n && running;
  end

  always_comb begin
    if (started && lambda_wait) begin
      assert (running && running_before && gate_row != '0);
    end
  end

endmodule
