// Slope unit: limited half-slopes of rho, u and p for one cell of each lane a frame.
module slope_unit
  import fvs_pkg::*;
  import lane_rom_pkg::*;
(
  input  logic clk,                         // solver clock
  input  logic rst_n,
  input  logic [4:0] frame_cycle,
  input  logic [LANES-1:0] item_valid,      // per lane slot: the item of this frame computes a row

  input  logic [127:0] prim_return,         // rows below, centre and above, ghosts substituted
  input  logic [127:0] slope_return,        // slope row of the centre cell, for its face area
  output logic [127:0] write_data,

  // speed pass: |a| + b on the same adder
  input  logic aux,
  input  logic [31:0] aux_a,
  input  logic [31:0] aux_b,
  output logic [31:0] aux_result,

  input  logic virus
);

  localparam int STEPS = 32;

  // TEMPLATE STEP OF EVERY LANE SLOT
  logic [LANES-1:0][4:0] step;
  logic [STEPS-1:0] active;

  always_comb begin
    active = '0;
    for (int l = 0; l < LANES; l++) begin
      step[l] = frame_cycle - 5'(LANE_OFFSET[l]) - 5'(SLOPE_BASE);
      if (item_valid[l]) begin
        active[step[l]] = 1'b1;
      end
    end
  end

  // ROWS
  logic [2:0][31:0] below;
  logic [2:0][31:0] centre;
  logic [2:0][31:0] above;
  logic [31:0] area;

  always_ff @(posedge clk) begin
    if (active[2]) begin
      below <= prim_return[95:0];
    end
    if (active[3]) begin
      centre <= prim_return[95:0];
    end
    if (active[4]) begin
      above <= prim_return[95:0];
    end
    if (active[SLOPE_READ + 2]) begin
      area <= slope_return[127:96];
    end
  end

  // MINMOD: the smaller difference when both have one sign, +0 otherwise, NaN from NaN
  logic [31:0] add_result;
  logic [2:0][31:0] left_difference;
  logic [31:0] left;
  logic [31:0] right;
  logic left_nan;
  logic right_nan;
  logic both_nonzero;
  logic [31:0] choice;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (active[8 + k]) begin
        left_difference[k] <= add_result;
      end
    end
  end

  always_comb begin
    left = left_difference[0];
    for (int k = 1; k < 3; k++) begin
      if (active[11 + k]) begin
        left = left_difference[k];
      end
    end
  end

  assign right = add_result;
  assign left_nan = left[30:23] == 8'hff && left[22:0] != '0;
  assign right_nan = right[30:23] == 8'hff && right[22:0] != '0;
  assign both_nonzero = left[30:0] != '0 && right[30:0] != '0;

  always_comb begin
    if (left_nan || right_nan) begin
      choice = FP_QNAN;
    end else if (both_nonzero && left[31] == right[31]) begin
      choice = left[30:0] <= right[30:0] ? left : right;
    end else begin
      choice = 32'h0000_0000;
    end
  end

  // OPERAND SELECT
  // The adder takes its operands from registers, one step after they are chosen: the differences below at
  // steps 4 to 6, above at 7 to 9, and the halves of the limited differences, as they leave minmod, at 11 to 13.
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic negate_b;
  logic abs_a;
  add_op_t add_op;
  logic toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= virus ? !toggle : 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    add_a <= '0;
    add_b <= '0;
    negate_b <= 1'b0;
    abs_a <= 1'b0;
    add_op <= ADD_SUM;
    if (virus) begin
      add_a <= toggle ? 32'hbf80_0000 : 32'h407f_ffff;
      add_b <= toggle ? 32'hbf00_0000 : 32'h40ff_ffff;
    end else if (active[4] || active[5] || active[6]) begin
      for (int k = 0; k < 3; k++) begin
        if (active[4 + k]) begin
          add_a <= centre[k];
          add_b <= below[k];
        end
      end
      negate_b <= 1'b1;
    end else if (active[7] || active[8] || active[9]) begin
      for (int k = 0; k < 3; k++) begin
        if (active[7 + k]) begin
          add_a <= above[k];
          add_b <= centre[k];
        end
      end
      negate_b <= 1'b1;
    end else if (active[11] || active[12] || active[13]) begin
      add_a <= choice;
      add_b <= 32'h8000_0000;
      add_op <= ADD_HALF;
    end else if (aux) begin
      add_a <= aux_a;
      add_b <= aux_b;
      abs_a <= 1'b1;
    end
  end

  // ADDER
  fp_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .op(add_op),
    .negate_a(1'b0),
    .negate_b(negate_b),
    .abs_a(abs_a),
    .abs_b(1'b0),
    .select(1'b0),
    .result(add_result)
  );

  assign aux_result = add_result;

  // HALF-SLOPES AND THE ROW WRITTEN BACK
  logic [2:0][31:0] half_slope;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (active[15 + k]) begin
        half_slope[k] <= add_result;
      end
    end
  end

  assign write_data = {area, half_slope[2], half_slope[1], half_slope[0]};

endmodule
