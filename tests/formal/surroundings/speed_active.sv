// The sequencer's speed_active is its speed_next of the cycle before, held at zero in reset.
module speed_active_proof
  import fvs_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [8:0]   cells,
  input logic [127:0] read_data,
  input logic         quotient_valid,
  input logic         root_valid,
  input logic [31:0]  result,
  input logic [31:0]  add_result
);

  logic started = 1'b0;
  logic speed_active;
  logic speed_next;
  logic speed_model;

  tile_seq_speed u_speed (.clk, .rst_n, .start, .cells, .active(speed_active), .active_next(speed_next), .read_valid(),
                          .read_row(), .read_data, .issue_valid(), .issue_op(), .issue_x(), .issue_y(),
                          .quotient_valid, .root_valid, .result, .add_valid(), .add_a(), .add_b(), .add_result,
                          .done(), .speed());

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      speed_model <= 1'b0;
    end else begin
      speed_model <= speed_next;
    end
  end

  // Every input is free, and no reset is assumed, since the registers agree from the first edge on.
  always_comb begin
    if (started) begin
      assert (speed_active == speed_model);
    end
  end

endmodule
