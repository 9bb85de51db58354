// Testbench of the lane adder against vectors of the exact reference.
module tb_fp_add;
  import fvs_pkg::*;

  localparam int DEPTH = 1 << 21;
  localparam int SHOWN = 20;

  logic [103:0] vectors [DEPTH];
  int           count;
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fp/add.hex";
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
  add_op_t     op = ADD_SUM;
  logic        negate_a = 1'b0;
  logic        negate_b = 1'b0;
  logic        abs_a = 1'b0;
  logic        abs_b = 1'b0;
  logic        select = 1'b0;
  logic [31:0] result;

  always #5 clk = ~clk;

  fp_add dut (
    .clk      (clk),
    .a        (a),
    .b        (b),
    .op       (op),
    .negate_a (negate_a),
    .negate_b (negate_b),
    .abs_a    (abs_a),
    .abs_b    (abs_b),
    .select   (select),
    .result   (result)
  );

  int edges = 0;

  always @(posedge clk) begin
    if (edges < count) begin
      op <= add_op_t'(vectors[edges+1][103:101]);
      negate_a <= vectors[edges+1][100];
      negate_b <= vectors[edges+1][99];
      abs_a <= vectors[edges+1][98];
      abs_b <= vectors[edges+1][97];
      select <= vectors[edges+1][96];
      a <= vectors[edges+1][95:64];
      b <= vectors[edges+1][63:32];
    end
    edges <= edges + 1;
  end

  // CHECK AT THE UNIT LATENCY

  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    automatic int index = edges - 1 - LAT_ADD;
    automatic logic [103:0] vector;
    if (index >= 0 && index < count) begin
      vector = vectors[index+1];
      if (result === vector[31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= SHOWN) begin
          $display("vector %0d: op %0d modifiers %b a %h b %h gave %h, expected %h", index, vector[103:101], vector[100:96], vector[95:64], vector[63:32], result, vector[31:0]);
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
