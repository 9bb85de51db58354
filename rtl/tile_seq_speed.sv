// Speed pass: largest abs(u) + sqrtg(p / rho) over the active cells, one cell every two cycles.
module tile_seq_speed
  import fvs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [8:0] cells,
  output logic active,
  output logic active_next,                 // active in the next cycle

  // primitive rows
  output logic read_valid,
  output logic [7:0] read_row,
  input  logic [127:0] read_data,           // the row of the read two cycles before

  // shared unit
  output logic issue_valid,
  output logic issue_op,
  output logic [31:0] issue_x,
  output logic [31:0] issue_y,
  input  logic quotient_valid,
  input  logic root_valid,
  input  logic [31:0] result,

  // adder of the slope unit
  output logic add_valid,
  output logic [31:0] add_a,
  output logic [31:0] add_b,
  input  logic [31:0] add_result,

  output logic done,
  output logic [31:0] speed
);

  // Row j is read at tick 2j for p / rho and again, for u, three cycles before its
  // square root returns at 2j + 2 LAT_SHARED + 4; the sum leaves the adder four cycles later,
  // since the adder takes its operands from a register.
  localparam int REREAD = 2 * LAT_SHARED + 1;
  localparam int TAIL = 2 * LAT_SHARED + 12;

  logic [9:0] tick;
  logic [9:0] last_tick;
  logic first_read;
  logic second_read;
  logic [9:0] second_index;
  logic [1:0] first_return;
  logic [1:0] second_return;
  logic [31:0] speed_u;
  logic [3:0] sum_pending;

  assign last_tick = {cells, 1'b0} + 10'(TAIL);
  assign active_next = active ? tick != last_tick : start;
  assign second_index = tick - 10'(REREAD);
  assign first_read = active && !tick[0] && tick[9:1] < cells;
  assign second_read = active && tick[0] && tick >= 10'(REREAD) && second_index[9:1] < cells;
  assign read_valid = first_read || second_read;
  assign read_row = first_read ? tick[8:1] : second_index[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tick <= '0;
      first_return <= '0;
      second_return <= '0;
      sum_pending <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      first_return <= {first_return[0], first_read};
      second_return <= {second_return[0], second_read};
      sum_pending <= {sum_pending[2:0], root_valid && active};
      if (start && !active) begin
        active <= 1'b1;
        tick <= '0;
      end else if (active) begin
        tick <= tick + 1'b1;
        if (tick == last_tick) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DIVISION, THEN SQUARE ROOT OF ITS QUOTIENT
  assign issue_valid = first_return[1] || (quotient_valid && active);
  assign issue_op = first_return[1] ? SHARED_DIV : SHARED_SQRTG;
  assign issue_x = first_return[1] ? read_data[95:64] : result;
  assign issue_y = read_data[31:0];

  always_ff @(posedge clk) begin
    if (second_return[1]) begin
      speed_u <= read_data[63:32];
    end
  end

  // ABS(U) PLUS THE SOUND SPEED, AND THE MAXIMUM
  assign add_valid = root_valid && active;
  assign add_a = speed_u;
  assign add_b = result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speed <= '0;
    end else if (start && !active) begin
      speed <= '0;
    end else if (sum_pending[3] && add_result[30:0] > speed[30:0]) begin
      speed <= {1'b0, add_result[30:0]};
    end
  end

endmodule
