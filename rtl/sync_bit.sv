// Flip-flop chain synchronizer for one asynchronous bit.
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[STAGES-2:0], data_in};
  end

  assign data_out = sync_q[STAGES-1];

endmodule
