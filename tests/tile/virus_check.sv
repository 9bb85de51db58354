// Power-virus activity of a lane, checked against the virus as the documents define it (Drumfish-FVS
// specification, section Power virus and memory test; Solver core of the tile, section Power virus and BIST):
// in every cycle the lane issues a multiply-add and an add on operands that alternate between a normal value and
// its bitwise complement, writes both results into its register file, and moves the register file's read and
// write addresses on by one entry every cycle in place of the frame rotation.
//
// The checker is bound into every lane of the tile bench. It reaches inside the design, which the sign-off bench
// may not do, so it runs in the tile bench only. The expected results are the model's multiply-add and sum of the
// documents' operands (model/fp32.py), given by tests/tile/run.py as plusargs; a virus without them fails.
module lane_virus_check
  import lane_rom_pkg::*;
#(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst_n,
  input logic virus,
  input logic [6:0][4:0] fetch_read,      // schedule addresses of the seven read ports, before the rotation
  input logic [2:0][4:0] fetch_dest,      // schedule addresses of the three write ports, before the rotation
  input logic [6:0][4:0] read,            // rotated addresses at the register file
  input logic [2:0][4:0] dest,
  input logic [31:0] fma_a,
  input logic [31:0] fma_b,
  input logic [31:0] fma_c,
  input logic [31:0] add_a,
  input logic [31:0] add_b,
  input logic [2:0] file_write,           // shared, adder, FMA
  input logic [2:0][31:0] file_write_data
);

  // The documents' operand pairs: FMA a, b, c and adder a, b, each with its complement.
  localparam logic [4:0][31:0] OPERAND = {32'hbf00_0000, 32'hbf80_0000, 32'h3fc0_0000, 32'h3f80_0000, 32'hbf80_0000};

  // Results appear once the operands of the virus have passed their registers and both units, whose latencies
  // are 5 and 3 cycles (FP32 arithmetic units); the check of the results starts at the twelfth cycle of the virus.
  localparam int FILL = 12;

  logic [31:0] fma_result [2];
  logic [31:0] add_result [2];
  logic have_results;
  initial begin
    have_results = $value$plusargs("virus_fma0=%h", fma_result[0]) && $value$plusargs("virus_fma1=%h", fma_result[1])
                   && $value$plusargs("virus_add0=%h", add_result[0]) && $value$plusargs("virus_add1=%h", add_result[1]);
  end

  int active;                             // cycles of the virus so far, counted at this lane's clock
  logic [6:0][4:0] rotation_read;
  logic [2:0][4:0] rotation_dest;
  logic [6:0][4:0] rotation_read_last;
  logic [2:0][4:0] rotation_dest_last;
  logic [4:0][31:0] operand_last;
  logic [31:0] fma_written_last;
  logic [31:0] add_written_last;
  logic [6:0][4:0] fetch_read_last;
  logic [2:0][4:0] fetch_dest_last;
  logic [4:0][31:0] operand;

  assign operand = {add_b, add_a, fma_c, fma_b, fma_a};

  // The rotation is what the register file's address adds to the schedule's address of the cycle before.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      rotation_read[k] = read[k] - fetch_read_last[k];
    end
    for (int k = 0; k < 3; k++) begin
      rotation_dest[k] = dest[k] - fetch_dest_last[k];
    end
  end

  always_ff @(posedge clk) begin
    fetch_read_last <= fetch_read;
    fetch_dest_last <= fetch_dest;
    rotation_read_last <= rotation_read;
    rotation_dest_last <= rotation_dest;
    operand_last <= operand;
    fma_written_last <= file_write_data[0];
    add_written_last <= file_write_data[1];
    active <= rst_n && virus ? active + 1 : 0;
    if (rst_n && virus) begin
      if (!have_results) begin
        $error("virus: lane %0d runs the virus, but the bench gave no expected results", INDEX);
      end
      // The operands are registered from the virus flag, so they follow it from its second cycle.
      if (active >= 1) begin
        for (int k = 0; k < 5; k++) begin
          if (operand[k] != OPERAND[k] && operand[k] != ~OPERAND[k]) begin
            $error("virus: lane %0d operand %0d is %08x, not %08x or its complement", INDEX, k, operand[k],
                   OPERAND[k]);
          end
        end
      end
      if (active >= 2) begin
        for (int k = 0; k < 5; k++) begin
          if (operand[k] != ~operand_last[k]) begin
            $error("virus: lane %0d operand %0d did not toggle every bit: %08x after %08x", INDEX, k, operand[k],
                   operand_last[k]);
          end
        end
      end
      // Both results are written every cycle.
      if (file_write[1:0] != 2'b11) begin
        $error("virus: lane %0d writes %b, not both results", INDEX, file_write[1:0]);
      end
      // Each result is the multiply-add or the sum of one of the two operand sets, and they alternate.
      if (active >= FILL) begin
        if (file_write_data[0] != fma_result[0] && file_write_data[0] != fma_result[1]) begin
          $error("virus: lane %0d FMA result %08x is neither %08x nor %08x", INDEX, file_write_data[0],
                 fma_result[0], fma_result[1]);
        end
        if (file_write_data[1] != add_result[0] && file_write_data[1] != add_result[1]) begin
          $error("virus: lane %0d adder result %08x is neither %08x nor %08x", INDEX, file_write_data[1],
                 add_result[0], add_result[1]);
        end
        if (file_write_data[0] == fma_written_last || file_write_data[1] == add_written_last) begin
          $error("virus: lane %0d results did not change: FMA %08x, adder %08x", INDEX, file_write_data[0],
                 file_write_data[1]);
        end
      end
      // The read and write addresses move on by one entry every cycle, in place of the frame rotation. The
      // rotated addresses take two cycles from the virus flag.
      if (active >= 3) begin
        for (int k = 0; k < 7; k++) begin
          if (rotation_read[k] != rotation_read_last[k] + 5'd1) begin
            $error("virus: lane %0d read port %0d moved from rotation %0d to %0d", INDEX, k, rotation_read_last[k],
                   rotation_read[k]);
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (rotation_dest[k] != rotation_dest_last[k] + 5'd1) begin
            $error("virus: lane %0d write port %0d moved from rotation %0d to %0d", INDEX, k, rotation_dest_last[k],
                   rotation_dest[k]);
          end
        end
      end
    end
  end

endmodule

bind lane lane_virus_check #(.INDEX(INDEX)) u_virus_check (
  .clk(clk),
  .rst_n(rst_n),
  .virus(virus),
  .fetch_read(fetch_address.read),
  .fetch_dest(fetch_address.dest),
  .read(address.read),
  .dest(address.dest),
  .fma_a(unit_fma_a),
  .fma_b(unit_fma_b),
  .fma_c(unit_fma_c),
  .add_a(unit_add_a),
  .add_b(unit_add_b),
  .file_write(file_write),
  .file_write_data(file_write_data)
);
