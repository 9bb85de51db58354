// Unit test of the bit and reset synchronizers.
`timescale 1ns/1ps
module sync_tb;

  logic clk = 1'b0;
  logic data_in = 1'b0;
  logic data_two;
  logic data_three;
  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  int   errors = 0;

  always #0.476 clk = ~clk;

  sync_bit u_sync_two (
    .clk     (clk),
    .data_in (data_in),
    .data_out(data_two)
  );

  sync_bit #(
    .STAGES(3)
  ) u_sync_three (
    .clk     (clk),
    .data_in (data_in),
    .data_out(data_three)
  );

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_n    (rst_n)
  );

  task automatic check(input string label, input logic value, input logic wanted);
    if (value !== wanted) begin
      $display("FAIL %s: %b, wanted %b", label, value, wanted);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    check("reset held", rst_n, 1'b0);

    // Data passes in exactly STAGES edges.
    data_in = 1'b1;
    @(negedge clk);
    check("two stages after 1", data_two, 1'b0);
    @(negedge clk);
    check("two stages after 2", data_two, 1'b1);
    check("three stages after 2", data_three, 1'b0);
    @(negedge clk);
    check("three stages after 3", data_three, 1'b1);
    data_in = 1'b0;
    repeat (2) @(negedge clk);
    check("two stages fall", data_two, 1'b0);

    // Release and assertion are both synchronous, two edges late.
    rst_pin_n = 1'b1;
    #0.1;
    check("release not at once", rst_n, 1'b0);
    @(negedge clk);
    check("release after 1", rst_n, 1'b0);
    @(negedge clk);
    check("release after 2", rst_n, 1'b1);
    rst_pin_n = 1'b0;
    #0.1;
    check("assertion not at once", rst_n, 1'b1);
    repeat (2) @(negedge clk);
    check("assertion after 2", rst_n, 1'b0);

    // Test mode takes the pin directly.
    test_mode = 1'b1;
    rst_pin_n = 1'b1;
    #0.1;
    check("test mode release", rst_n, 1'b1);
    rst_pin_n = 1'b0;
    #0.1;
    check("test mode assertion", rst_n, 1'b0);
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
