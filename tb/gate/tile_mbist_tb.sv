// March test of the tile netlist through its ports, with the BIST's per-memory compare registers watched.
`timescale 1ns/1ps
module tile_mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic compare_valid;
  logic [2:0] mismatch;

  always #0.476 clk = ~clk;

  fvs_tile dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .tile_id(3'd0),
    .bus_in_valid(1'b0),
    .bus_in_tile(3'd0),
    .bus_in_addr(16'd0),
    .bus_in_data(64'd0),
    .bus_out_valid(),
    .bus_out_tag(),
    .bus_out_data(),
    .step_go(1'b0),
    .step_stage(1'b0),
    .step_parity(1'b0),
    .step_dt_valid(1'b0),
    .step_dt(32'd0),
    .step_done(),
    .step_error(),
    .cfl_valid(),
    .cfl_wave(),
    .bist_start(bist_start),
    .bist_mode(2'd0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // BIST REGISTERS
  // The include, written from the netlist, assigns compare_valid and
  // mismatch from the registers' QN pins, and reads the macros' words with
  // memory_word.
  `include "mbist_probes.svh"

  int flagged [3] = '{0, 0, 0};

  always @(negedge clk) begin
    if (compare_valid === 1'b1) begin
      for (int m = 0; m < 3; m++) begin
        if (mismatch[m] !== 1'b0) begin
          flagged[m]++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int expected;
    int cycles;
    int passed;
    int dirty;
    string memories;
    if (!$value$plusargs("expect=%d", expected)) begin
      expected = -1;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 1;
    while (bist_done !== 1'b1 && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end

    // RESULT
    // expect = -1 for a clean run, else the memory that holds the fault. The
    // March test ends on w0 and r0, so every word is zero afterwards. The
    // model's stuck bit shows only on reads.
    dirty = 0;
    for (int m = 0; m < 3; m++) begin
      for (int r = 0; r < 256; r++) begin
        if (memory_word(m, r) !== '0) begin
          dirty++;
        end
      end
    end
    passed = bist_done === 1'b1 && dirty == 0;
    for (int m = 0; m < 3; m++) begin
      memories = {memories, $sformatf(" %0d", flagged[m])};
      if ((flagged[m] != 0) != (m == expected)) begin
        passed = 0;
      end
    end
    if (bist_fail !== (expected >= 0)) begin
      passed = 0;
    end
    $display("tile mbist: done %b after %0d cycles, fail %b, mismatching reads by memory (prim slope cons):%s, %0d %s",
             bist_done, cycles, bist_fail, memories, dirty, "words not zero");
    if (passed) begin
      $display("tile mbist: pass (%s)", expected < 0 ? "no fault" : $sformatf("fault found in memory %0d", expected));
    end
    else begin
      $error("tile mbist: %s", expected < 0 ? "the clean run did not pass" :
             $sformatf("the fault in memory %0d was not flagged there alone", expected));
    end
    $finish;
  end

endmodule
