// Unit test of the clock gate wrapper.
`timescale 1ns/1ps
module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic reset_active = 1'b0;
  logic gated_clk;
  int   edges = 0;
  int   errors = 0;
  logic [7:0] count = '0;
  logic [7:0] sampled;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .reset_active(reset_active),
    .gated_clk   (gated_clk)
  );

  always #0.5 clk = ~clk;

  always @(posedge gated_clk) begin
    edges++;
  end

  // A register behind the gate must take the value from before the edge.
  always_ff @(posedge clk) begin
    count <= count + 8'd1;
  end

  always_ff @(posedge gated_clk) begin
    sampled <= count;
  end

  task automatic expect_edges(input string label, input int cycles, input int wanted);
    int first_edges;
    first_edges = edges;
    repeat (cycles) @(negedge clk);
    if (edges - first_edges != wanted) begin
      $display("FAIL %s: %0d edges in %0d cycles, wanted %0d", label, edges - first_edges, cycles, wanted);
      errors++;
    end
  endtask

  initial begin
    @(negedge clk);
    expect_edges("closed", 4, 0);

    enable = 1'b1;
    expect_edges("enable", 5, 5);
    enable = 1'b0;
    expect_edges("closed again", 3, 0);

    reset_active = 1'b1;
    expect_edges("reset", 3, 3);
    reset_active = 1'b0;

    test_enable = 1'b1;
    expect_edges("test enable", 4, 4);
    test_enable = 1'b0;

    // Enable falling and rising while the clock is high must not cut or add a pulse.
    @(negedge clk);
    enable = 1'b1;
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    if (gated_clk !== 1'b1) begin
      $display("FAIL pulse cut by enable falling while clk is high");
      errors++;
    end
    @(negedge clk);
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    if (gated_clk !== 1'b0) begin
      $display("FAIL pulse made by enable rising while clk is high");
      errors++;
    end
    @(negedge clk);
    enable = 1'b0;

    // Sampling race behind the gate
    enable = 1'b1;
    @(posedge clk);
    #0.1;
    if (sampled !== count - 8'd1) begin
      $display("FAIL gated register took %0d, wanted %0d", sampled, count - 8'd1);
      errors++;
    end
    enable = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
