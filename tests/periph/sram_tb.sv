// Unit test of the SRAM wrapper and the macro model, with an optional stuck bit.
`timescale 1ns/1ps
module sram_tb;

  logic         clk = 1'b0;
  logic         reset_active = 1'b1;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;
  logic [127:0] shadow [256];
  logic [127:0] fault_mask = '0;
  int           fault_row = -1;
  int           errors = 0;

  always #0.476 clk = ~clk;

  // Path g_tile[3].u_sram_cons makes this instance tile 3, memory 2.
  for (genvar t = 3; t < 4; t++) begin : g_tile
    sram_256x128 u_sram_cons (
      .clk         (clk),
      .reset_active(reset_active),
      .test_mode   (1'b0),
      .enable      (enable),
      .write       (write),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (rdata)
    );
  end

  // The macro clock may only run on an access.
  int macro_edges = 0;
  int accesses = 0;

  always @(posedge g_tile[3].u_sram_cons.u_macro.clk) begin
    macro_edges++;
  end

  always @(posedge clk) begin
    if (enable && !reset_active) begin
      accesses++;
    end
  end

  function automatic logic [127:0] pattern(int row, int seed);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) begin
      value[32*w +: 32] = 32'h9e37_79b9 * (row + 1) + 32'h0101_0101 * (w + seed);
    end
    return value;
  endfunction

  task automatic access(input logic is_write, input int row, input logic [127:0] value);
    @(negedge clk);
    enable = 1'b1;
    write = is_write;
    addr = row[7:0];
    wdata = value;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
    wdata = ~value;
  endtask

  task automatic check_read(input int row, input string label);
    logic [127:0] wanted;
    access(1'b0, row, '0);
    wanted = shadow[row];
    if (row == fault_row) begin
      wanted = wanted | fault_mask;
    end
    if (rdata !== wanted) begin
      $display("FAIL %s: row %0d read %h, wanted %h", label, row, rdata, wanted);
      errors++;
    end
  endtask

  initial begin
    int fault_tile;
    int fault_memory;
    int fault_bit;
    string request;
    if ($value$plusargs("sram_fault=%s", request)) begin
      void'($sscanf(request, "%d:%d:%d:%d", fault_tile, fault_memory, fault_row, fault_bit));
      if (fault_tile != 3 || fault_memory != 2) begin
        fault_row = -1;
      end
      else begin
        fault_mask[fault_bit] = 1'b1;
      end
    end

    repeat (2) @(negedge clk);
    reset_active = 1'b0;

    // Fill and read back
    for (int row = 0; row < 256; row++) begin
      shadow[row] = pattern(row, 0);
      access(1'b1, row, shadow[row]);
    end
    for (int row = 0; row < 256; row++) begin
      check_read(row, "fill");
    end

    // A write replaces the word rather than merging it.
    shadow[9] = '0;
    access(1'b1, 9, shadow[9]);
    check_read(9, "replace");

    // Requests during reset must not reach the macro.
    @(negedge clk);
    reset_active = 1'b1;
    enable = 1'b1;
    write = 1'b1;
    addr = 8'd7;
    wdata = ~shadow[7];
    repeat (2) @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
    reset_active = 1'b0;
    check_read(7, "reset blocked");

    // The read word holds while the macro is idle and while inputs move.
    check_read(40, "hold");
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(negedge clk);
      addr = cycle[7:0];
      wdata = pattern(cycle, 5);
      if (rdata !== (shadow[40] | ((fault_row == 40) ? fault_mask : '0))) begin
        $display("FAIL hold: read word moved in idle cycle %0d", cycle);
        errors++;
      end
    end

    // A read during a write returns the old word.
    @(negedge clk);
    enable = 1'b1;
    write = 1'b1;
    addr = 8'd50;
    wdata = pattern(50, 9);
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
    if (rdata !== (shadow[50] | ((fault_row == 50) ? fault_mask : '0))) begin
      $display("FAIL write read: %h, wanted the old word %h", rdata, shadow[50]);
      errors++;
    end
    shadow[50] = pattern(50, 9);
    check_read(50, "after write");

    // Back-to-back reads, one a cycle
    @(negedge clk);
    enable = 1'b1;
    for (int row = 100; row < 110; row++) begin
      addr = row[7:0];
      @(negedge clk);
      if (rdata !== (shadow[row] | ((fault_row == row) ? fault_mask : '0))) begin
        $display("FAIL burst: row %0d read %h", row, rdata);
        errors++;
      end
    end
    enable = 1'b0;

    if (macro_edges != accesses) begin
      $display("FAIL macro clock had %0d edges for %0d accesses", macro_edges, accesses);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
