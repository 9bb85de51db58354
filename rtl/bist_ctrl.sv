// BIST control: starts March or the power-virus pattern in all six tiles and reports the result.
module bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST
  input  logic         start,
  input  logic         virus,
  output logic         busy,

  // TILES
  output logic         tile_start,
  output logic [1:0]   tile_mode,
  input  logic [5:0]   tile_done,
  input  logic [5:0]   tile_fail,

  // RESULT PACKET
  output logic         result_valid,
  output logic [127:0] result_data,
  input  logic         result_ready
);

  localparam logic [3:0] TYPE_BIST_RESULT = 4'd11;
  localparam logic [3:0] TARGET_TOP = 4'd14;

  // INPUT REGISTERS
  logic [5:0] done_q;
  logic [5:0] done_before;
  logic [5:0] fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 6'd0;
      done_before <= 6'd0;
    end
    else begin
      done_q <= tile_done;
      done_before <= done_q;
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= tile_fail;
  end

  // START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start <= 1'b0;
    end
    else begin
      tile_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tile_mode <= {1'b0, virus};
    end
  end

  // COMPLETION
  // A tile's done flag may still be high from the last run when the start goes out, so each tile
  // counts as finished on a rising edge of its flag.
  logic [5:0] finished;
  logic [5:0] fail_flags;
  logic [5:0] rising;

  assign rising = done_q & ~done_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finished <= 6'd0;
    end
    else if (start) begin
      busy <= 1'b1;
      finished <= 6'd0;
    end
    else if (result_valid & result_ready) begin
      busy <= 1'b0;
    end
    else if (busy) begin
      finished <= finished | rising;
    end
  end

  for (genvar tile = 0; tile < 6; tile++) begin : g_fail
    always_ff @(posedge clk) begin
      if (rising[tile]) begin
        fail_flags[tile] <= fail_q[tile];
      end
    end
  end

  assign result_valid = busy & (&finished);
  assign result_data = {TYPE_BIST_RESULT, TARGET_TOP, 88'd0, 1'b1, 25'd0, fail_flags};

endmodule
