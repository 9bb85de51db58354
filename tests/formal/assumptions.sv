// Surroundings that the proofs of tile mutants 101 and 103 assume, checked in every tile of a simulation.

// From release 1.1 a speed pass that starts on an idle tile also ends an open step.
`ifndef PROOF_SPEED_CLEARS
`define PROOF_SPEED_CLEARS 0
`endif

module proof_assumptions
  import fvs_pkg::*;
  import lane_rom_pkg::*;
#(
  parameter bit SPEED_CLEARS = 1'b0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             advance,
  input logic [4:0]       frame_cycle,
  input logic [LANES-1:0] lane_wave_valid,
  input logic [LANES-1:0] lane_wave_end,
  input logic [LANES-1:0] lane_wave_parity,
  input logic [LANES-1:0] lane_wave_stage,
  input logic             speed_start,
  input logic             status_busy,
  input logic             running,
  input logic             speed_next,
  input logic             speed_active,
  input logic             lambda_wait,        // the sequencer's lambda_wait_next
  input logic             bist_active,
  input logic [2:0]       solver_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // The tile's instance, the scope above this one.
  string tile;

  initial begin
    tile = $sformatf("%m");
    for (int i = tile.len() - 1; i > 0; i--) begin
      if (tile[i] == ".") begin
        tile = tile.substr(0, i - 1);
        break;
      end
    end
  end

  function automatic void violated(string check);
    $fatal(1, "proof assumption %s violated in %s at %0.3f ns", check, tile, $realtime);
  endfunction

  // CYCLES SINCE POWER-UP
  // Both proofs start in reset, tile 101 for one cycle and tile 103 for two, and judge the environment after that.
  int cycle = 0;
  logic started;
  logic reset_seen;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign started = cycle >= 1;
  assign reset_seen = cycle >= 2;

  // COUNTS
  int waves = 0;
  int waves_parity1 = 0;
  int waves_checked = 0;
  int steps = 0;
  int steps_closed = 0;
  int steps_reset = 0;
  int steps_speed = 0;
  int power_up = 0;
  int resets = 0;
  int reset_shortest = 0;
  int reset_length = 0;
  int bist_runs = 0;
  int bist_cycles = 0;
  int lambda_waits = 0;
  int speed_passes = 0;
  int speed_cycles = 0;
  int cons_requests = 0;

  // TILE 101: ONE PARITY IN AN OPEN STEP, AT EACH LANE
  // A step is open from its first counted wave to its last stage-2 wave, and a reset ends it.
  logic [LANES-1:0] counted;
  logic [LANES-1:0] closes;
  logic [LANES-1:0] open;
  logic [LANES-1:0] open_parity;
  logic             speed_clear;

  assign counted = lane_wave_valid & {LANES{advance}};
  assign closes = lane_wave_end & lane_wave_stage;
  assign speed_clear = SPEED_CLEARS && speed_start && !status_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (speed_clear) begin
          open[l] <= 1'b0;
        end
        if (counted[l]) begin
          open[l] <= !closes[l];
          open_parity[l] <= lane_wave_parity[l];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (started) begin
      for (int l = 0; l < LANES; l++) begin
        if (!rst_n && open[l]) begin
          steps_reset++;
        end
        if (rst_n && counted[l]) begin
          waves++;
          waves_parity1 += int'(lane_wave_parity[l]);
          steps += int'(!open[l]);
          steps_closed += int'(closes[l]);
          if (open[l]) begin
            waves_checked++;
            if (lane_wave_parity[l] != open_parity[l]) begin
              violated("wave_parity");
            end
          end
        end
        if (rst_n && speed_clear && open[l] && !counted[l]) begin
          steps_speed++;
        end
      end
    end
  end

  // TILE 103: RESETS
  logic rst_n_before;
  logic reset_first;
  logic reset_cut;

  assign reset_first = !rst_n && rst_n_before;

  always_ff @(posedge clk) begin
    rst_n_before <= rst_n;
    reset_cut <= reset_first;
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (!reset_seen) begin
      if (rst_n) begin
        violated("power_up_reset");
      end
      if (cycle == 1) begin
        power_up <= power_up + 1;
      end
    end else begin
      if (reset_cut && rst_n) begin
        violated("reset_length");
      end
      if (reset_first) begin
        resets <= resets + 1;
      end
      if (rst_n && !rst_n_before && resets != 0 && (reset_shortest == 0 || reset_length < reset_shortest)) begin
        reset_shortest <= reset_length;
      end
    end
  end

  // TILE 103: SPEED PASS, AND ONE MASTER OF THE MEMORIES
  // The proof's busy flag is running or the speed pass of the cycle after speed_next.
  logic speed_model;
  logic busy_model;
  logic bist_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speed_model <= 1'b0;
    end else begin
      speed_model <= speed_next;
    end
    bist_before <= bist_active;
  end

  assign busy_model = running || speed_model;

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      if (speed_active != speed_model) begin
        violated("speed_active");
      end
      if (bist_active && busy_model) begin
        violated("one_master");
      end
      speed_cycles <= speed_cycles + int'(speed_model);
      speed_passes <= speed_passes + int'(speed_next && !speed_model && rst_n);
      bist_cycles <= bist_cycles + int'(bist_active);
      bist_runs <= bist_runs + int'(bist_active && !bist_before);
    end
  end

  // TILE 103: DT GATE
  // A lane asks for lambda at the ROM row that its issue register holds, or at the one that it takes at this
  // edge when the solver clock runs. The issue register takes the select row at every solver edge and in reset.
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
  end

  always_ff @(posedge clk) begin
    running_before <= rst_n && running;
    if (reset_seen && lambda_wait) begin
      lambda_waits <= lambda_waits + 1;
      if (!(running && running_before && gate_row != '0)) begin
        violated("lambda_wait");
      end
    end
  end

  // TILE 103: CONS REQUESTS
  // The sequencer registers the slot of the next frame cycle, and a cons request needs a cons slot there.
  logic [4:0]      frame_next;
  logic [2:0][1:0] master;
  logic            cons_slot;

  assign frame_next = frame_cycle + 5'(advance);

  tile_seq_slots u_slots (.cycle(frame_next), .master(master), .lane(), .write(), .side(), .age(), .last());

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_slot <= 1'b0;
    end else begin
      cons_slot <= master[MEM_CONS] != 2'd0;
    end
    if (reset_seen && solver_valid[MEM_CONS]) begin
      cons_requests <= cons_requests + 1;
      if (!cons_slot) begin
        violated("cons_slot");
      end
    end
  end

  // Lines that start with "- " stay outside the bench's verdict, which reads its own last line.
  final begin
    $display({$sformatf("- proof assumptions %s: waves=%0d waves_parity1=%0d waves_checked=%0d", tile, waves,
                        waves_parity1, waves_checked),
              $sformatf(" steps=%0d steps_closed=%0d steps_reset=%0d steps_speed=%0d", steps, steps_closed,
                        steps_reset, steps_speed),
              $sformatf(" power_up=%0d resets=%0d reset_shortest=%0d bist_runs=%0d bist_cycles=%0d", power_up,
                        resets, reset_shortest, bist_runs, bist_cycles),
              $sformatf(" lambda_waits=%0d speed_passes=%0d speed_cycles=%0d cons_requests=%0d", lambda_waits,
                        speed_passes, speed_cycles, cons_requests)});
  end

endmodule

bind fvs_tile proof_assumptions #(
  .SPEED_CLEARS(`PROOF_SPEED_CLEARS)
) u_proof_assumptions (
  .clk(core_clk),
  .rst_n(rst_n),
  .advance(advance),
  .frame_cycle(frame_cycle),
  .lane_wave_valid(lane_wave_valid),
  .lane_wave_end(lane_wave_end),
  .lane_wave_parity(lane_wave_parity),
  .lane_wave_stage(lane_wave_stage),
  .speed_start(speed_start),
  .status_busy(status_busy),
  .running(u_seq.running),
  .speed_next(u_seq.speed_next),
  .speed_active(u_seq.speed_active),
  .lambda_wait(u_seq.lambda_wait_next),
  .bist_active(bist_active),
  .solver_valid(solver_valid)
);
