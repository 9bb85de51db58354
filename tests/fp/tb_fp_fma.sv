// Testbench of the fused multiply-add against vectors of the exact reference.
module tb_fp_fma;
  import fvs_pkg::*;

  localparam int DEPTH = 1 << 20;
  localparam int SHOWN = 20;

  logic [131:0] vectors [DEPTH];
  int           count;
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fp/fma.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count >= DEPTH) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // CLOCK AND STIMULUS

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        negate_product = 1'b0;
  logic        negate_addend = 1'b0;
  logic [31:0] result;

  always #5 clk = ~clk;

  fp_fma dut (
    .clk            (clk),
    .a              (a),
    .b              (b),
    .c              (c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .result         (result)
  );

  int edges = 0;

  always @(posedge clk) begin
    if (edges < count) begin
      negate_product <= vectors[edges+1][129];
      negate_addend <= vectors[edges+1][128];
      a <= vectors[edges+1][127:96];
      b <= vectors[edges+1][95:64];
      c <= vectors[edges+1][63:32];
    end
    edges <= edges + 1;
  end

  // CHECK AT THE UNIT LATENCY

  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    automatic int index = edges - 1 - LAT_FMA;
    automatic logic [131:0] vector;
    if (index >= 0 && index < count) begin
      vector = vectors[index+1];
      if (result === vector[31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= SHOWN) begin
          $display("vector %0d: %h * %h + %h negate %b%b gave %h, expected %h", index, vector[127:96], vector[95:64], vector[63:32], vector[129], vector[128], result, vector[31:0]);
        end
      end
      if (index == count - 1) begin
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1);
        end
        $finish;
      end
    end
  end

endmodule
