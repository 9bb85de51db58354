// Counts the cycles in which a watched output is unknown or floating.
`timescale 1ns/1ps
module x_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME = "",
  parameter bit    CONTROL = 1'b1   // an unknown control output fails the check, a data output is only reported
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             report,
  input  logic [WIDTH-1:0] value,
  output logic             clean
);

  int cycles = 0;
  int unknown_cycles = 0;
  int first_unknown = -1;
  int active_cycles = 0;    // cycles with a bit at 1, as a plain record of what the output did
  logic [WIDTH-1:0] unknown_bits = '0;

  always @(negedge clk) begin
    if (armed && !report) begin
      for (int b = 0; b < WIDTH; b++) begin
        if ($isunknown(value[b])) begin
          unknown_bits[b] = 1'b1;
        end
      end
      if ($isunknown(value)) begin
        if (first_unknown < 0) begin
          first_unknown = cycles;
        end
        unknown_cycles++;
      end
      else if (value != '0) begin
        active_cycles++;
      end
      cycles++;
    end
  end

  assign clean = unknown_cycles == 0 || !CONTROL;

  always @(posedge report) begin
    if (unknown_cycles == 0) begin
      $display("%s (%s): known in all %0d cycles, nonzero in %0d", NAME, CONTROL ? "control" : "data", cycles,
               active_cycles);
    end
    else begin
      $display("%s (%s): unknown in %0d of %0d cycles, first in cycle %0d, %0d of %0d bits%s", NAME,
               CONTROL ? "control" : "data", unknown_cycles, cycles, first_unknown, $countones(unknown_bits), WIDTH,
               CONTROL ? ": FAIL" : "");
    end
  end

endmodule
