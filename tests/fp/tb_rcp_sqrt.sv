// Testbench of the shared divider and square root, with its valid, tag and reset.
module tb_rcp_sqrt;
  import fvs_pkg::*;

  localparam int DEPTH = 1 << 20;
  localparam int SHOWN = 20;
  localparam int TAG = 4;
  localparam int START = 4;     // cycles of reset before the first vector
  localparam int PULSE = 2;     // cycles of the reset pulse halfway through

  logic [131:0] vectors [DEPTH];
  int           count;
  int           pulse_start;
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fp/shared.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count >= DEPTH) begin
      $fatal(1, "no vectors in %s", path);
    end
    pulse_start = START + count / 2;
  end

  // CLOCK AND STIMULUS

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           issue_valid = 1'b1;
  shared_op_t     op = SHARED_DIV;
  logic [31:0]    x = '0;
  logic [31:0]    y = '0;
  logic [31:0]    gamma = '0;
  logic [TAG-1:0] issue_tag = '0;
  logic           result_valid;
  logic [31:0]    result;
  logic [TAG-1:0] result_tag;

  always #5 clk = ~clk;

  rcp_sqrt #(.TAG(TAG)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .op           (op),
    .x            (x),
    .y            (y),
    .gamma        (gamma),
    .issue_tag    (issue_tag),
    .result_valid (result_valid),
    .result       (result),
    .result_tag   (result_tag)
  );

  int   edges = 0;
  logic reset_seen [DEPTH];

  always @(posedge clk) begin
    automatic int index = edges - START;
    reset_seen[edges] <= ~rst_n;
    rst_n <= ~(edges < START || (edges >= pulse_start && edges < pulse_start + PULSE));
    if (index < 0) begin
      issue_valid <= 1'b1;
    end else if (index < count) begin
      issue_valid <= vectors[index+1][129];
      op <= shared_op_t'(vectors[index+1][128]);
      x <= vectors[index+1][127:96];
      y <= vectors[index+1][95:64];
      gamma <= vectors[index+1][63:32];
      issue_tag <= TAG'(index);
    end else begin
      issue_valid <= 1'b0;
    end
    edges <= edges + 1;
  end

  // CHECK AT THE UNIT LATENCY

  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    automatic int issued = edges - 1 - LAT_SHARED;
    automatic int index = issued - START;
    automatic logic [131:0] vector;
    automatic logic expected_valid;
    automatic logic good;
    if (issued >= 0 && index < count) begin
      expected_valid = 1'b1;
      for (int edge_index = issued + 1; edge_index <= issued + LAT_SHARED; edge_index++) begin
        if (reset_seen[edge_index]) begin
          expected_valid = 1'b0;
        end
      end
      if (index >= 0) begin
        vector = vectors[index+1];
        expected_valid &= vector[129];
      end else begin
        vector = '0;
      end
      good = result_valid === expected_valid;
      if (expected_valid) begin
        good &= (result === vector[31:0]) && (result_tag === TAG'(index));
      end
      if (good) begin
        passed++;
      end else begin
        failed++;
        if (failed <= SHOWN) begin
          $display("vector %0d: op %0d x %h y %h gamma %h gave valid %b tag %h %h, expected valid %b %h", index, vector[128], vector[127:96], vector[95:64], vector[63:32], result_valid, result_tag, result, expected_valid, vector[31:0]);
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
