// The sequencer's wave-speed maxima and their mutant, fed the waves of one lane in issue order.
module tile_seq_wave_miter
  import fvs_pkg::*;
#(
  parameter bit ISSUE_ORDER = 1'b1,
  parameter bit SPEED_CLEARS = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        advance,
  input logic        wave_valid,
  input logic        wave_end,
  input logic        wave_parity,
  input logic        wave_stage,
  input logic [31:0] wave_value,
  input logic        speed_done,
  input logic [31:0] speed_value,
  input logic        speed_start,
  input logic        status_busy
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // STEP OF THE WAVES SEEN
  // A wave counts when it arrives with the solver enable. A step stays open from its first wave to its
  // last stage-2 wave, and the last wave is also kept for one cycle, as the unit's input register keeps it.
  // A step that an error stop cut short ends with a core reset, or from release 1.1 with a speed-pass start
  // on the idle tile, which clears the maxima (SPEED_CLEARS).
  logic counted;
  logic closes;
  logic open;
  logic open_parity;
  logic last_counted;
  logic last_closes;
  logic last_parity;

  assign counted = wave_valid && advance;
  assign closes = wave_end && wave_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      last_counted <= 1'b0;
    end else begin
      if (SPEED_CLEARS && speed_start && !status_busy) begin
        open <= 1'b0;
      end
      if (counted) begin
        open <= !closes;
        open_parity <= wave_parity;
      end
      last_counted <= counted;
      last_closes <= closes;
      last_parity <= wave_parity;
    end
  end

  // BOTH UNITS
  logic        original_valid;
  logic        mutant_valid;
  logic [31:0] original_wave;
  logic [31:0] mutant_wave;
  logic [31:0] original_last;
  logic [31:0] mutant_last;
  logic [1:0][30:0] original_maximum;
  logic [1:0][30:0] mutant_maximum;
  logic [1:0][1:0] original_ends;
  logic [1:0][1:0] mutant_ends;

  tile_seq_wave u_original (.core_clk(clk), .rst_n, .advance, .lane_wave_valid(wave_valid), .lane_wave_end(wave_end),
                            .lane_wave_parity(wave_parity), .lane_wave_stage(wave_stage),
                            .lane_wave_value(wave_value), .speed_done, .speed_value, .speed_start, .status_busy,
                            .wave_valid(original_valid), .wave(original_wave), .wave_last(original_last),
                            .maximum(original_maximum), .ends(original_ends));
  tile_seq_wave_mutant u_mutant (.core_clk(clk), .rst_n, .advance, .lane_wave_valid(wave_valid),
                                 .lane_wave_end(wave_end), .lane_wave_parity(wave_parity),
                                 .lane_wave_stage(wave_stage), .lane_wave_value(wave_value), .speed_done,
                                 .speed_value, .speed_start, .status_busy, .wave_valid(mutant_valid),
                                 .wave(mutant_wave), .wave_last(mutant_last), .maximum(mutant_maximum),
                                 .ends(mutant_ends));

  // Both start in reset from one power-up word on the wave output, which has no reset.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (original_wave == mutant_wave);
    end else if (ISSUE_ORDER && rst_n && counted && open) begin
      assume (wave_parity == open_parity);
    end
  end

  // OUTPUTS, AND THE INVARIANT THAT CARRIES THEM
  always_comb begin
    if (started) begin
      assert (original_valid == mutant_valid);
      assert (original_wave == mutant_wave);
      assert (original_last == mutant_last);
      assert (original_ends == '0 && mutant_ends[0] == '0);
      assert (original_maximum[0] == '0 || original_maximum[1] == '0);
      assert (mutant_maximum[0] == (original_maximum[0] | original_maximum[1]));
      for (int parity = 0; parity < 2; parity++) begin
        if (original_maximum[parity] != '0) begin
          assert ((open && open_parity == parity) || (last_counted && last_closes && last_parity == parity));
        end
      end
    end
  end

endmodule
