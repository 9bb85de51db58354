// Order key of a wave speed: unsigned compare of keys is the FP32 order, NaN above every number.
module top_speed_key (
  input  logic        valid,
  input  logic [31:0] value,
  output logic [31:0] key           // zero when not valid, below every number
);

  logic nan;
  logic zero;

  assign nan = (value[30:23] == 8'hff) & (value[22:0] != 23'd0);
  assign zero = value[30:23] == 8'd0;

  // Denormals are read as zeros of their sign, and a negative zero sorts below +0.
  always_comb begin
    if (!valid) begin
      key = 32'd0;
    end
    else if (nan) begin
      key = 32'hffff_ffff;
    end
    else if (value[31]) begin
      key = zero ? 32'h7fff_ffff : ~value;
    end
    else begin
      key = zero ? 32'h8000_0000 : {1'b1, value[30:0]};
    end
  end

endmodule
