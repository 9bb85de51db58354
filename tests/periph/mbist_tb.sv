// Unit test of the memory BIST over three SRAM wrappers; +test=march, +test=virus or +test=fault with +sram_fault.
`timescale 1ns/1ps
module mbist_tb #(
  parameter int LATENCY = 1
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   mode = 2'd0;
  logic [31:0]  virus_cycles = 32'd0;
  logic         done;
  logic         fail;
  logic         sram_req_valid;
  logic [2:0]   sram_req_write;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata [3];
  logic         virus_active;
  int           errors = 0;

  always #0.476 clk = ~clk;

  mbist #(
    .READ_LATENCY(LATENCY)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .mode          (mode),
    .virus_cycles  (virus_cycles),
    .done          (done),
    .fail          (fail),
    .sram_req_valid(sram_req_valid),
    .sram_req_write(sram_req_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata0   (sram_rdata[0]),
    .sram_rdata1   (sram_rdata[1]),
    .sram_rdata2   (sram_rdata[2]),
    .virus_active  (virus_active)
  );

  // SRAMS
  // LATENCY 2 puts a register between the BIST and the SRAMs, as a registered access mux would.
  logic         mem_enable;
  logic [2:0]   mem_write;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;

  if (LATENCY == 1) begin : g_direct
    assign mem_enable = sram_req_valid;
    assign mem_write = sram_req_write;
    assign mem_addr = sram_addr;
    assign mem_wdata = sram_wdata;
  end
  else begin : g_registered
    always_ff @(posedge clk) begin
      mem_enable <= sram_req_valid;
      mem_write <= sram_req_write;
      mem_addr <= sram_addr;
      mem_wdata <= sram_wdata;
    end
  end

  for (genvar t = 4; t < 5; t++) begin : g_tile
    sram_256x128 u_sram_prim (
      .clk         (clk),
      .reset_active(~rst_n),
      .test_mode   (1'b0),
      .enable      (mem_enable),
      .write       (mem_write[0]),
      .addr        (mem_addr),
      .wdata       (mem_wdata),
      .rdata       (sram_rdata[0])
    );

    sram_256x128 u_sram_slope (
      .clk         (clk),
      .reset_active(~rst_n),
      .test_mode   (1'b0),
      .enable      (mem_enable),
      .write       (mem_write[1]),
      .addr        (mem_addr),
      .wdata       (mem_wdata),
      .rdata       (sram_rdata[1])
    );

    sram_256x128 u_sram_cons (
      .clk         (clk),
      .reset_active(~rst_n),
      .test_mode   (1'b0),
      .enable      (mem_enable),
      .write       (mem_write[2]),
      .addr        (mem_addr),
      .wdata       (mem_wdata),
      .rdata       (sram_rdata[2])
    );
  end

  // EXPECTED MARCH C- SEQUENCE
  typedef struct packed {
    logic       write;
    logic [7:0] addr;
    logic       value;
  } operation_t;

  operation_t expected [$];

  task automatic add_element(input bit down, input int ops, input bit first_value);
    for (int i = 0; i < 256; i++) begin
      int row;
      row = down ? 255 - i : i;
      if (ops == 0) begin
        expected.push_back('{1'b1, row[7:0], first_value});
      end
      else if (ops == 1) begin
        expected.push_back('{1'b0, row[7:0], first_value});
      end
      else begin
        expected.push_back('{1'b0, row[7:0], first_value});
        expected.push_back('{1'b1, row[7:0], ~first_value});
      end
    end
  endtask

  task automatic build_march();
    expected.delete();
    add_element(1'b0, 0, 1'b0);
    add_element(1'b0, 2, 1'b0);
    add_element(1'b0, 2, 1'b1);
    add_element(1'b1, 2, 1'b0);
    add_element(1'b1, 2, 1'b1);
    add_element(1'b0, 1, 1'b0);
  endtask

  // MONITOR
  logic checking_march = 1'b0;
  int   access_cycles = 0;
  int   virus_cycles_seen = 0;

  always @(negedge clk) begin
    if (rst_n && sram_req_valid) begin
      access_cycles++;
      if (sram_req_write != 3'b000 && sram_req_write != 3'b111) begin
        $display("FAIL memories written apart: %b", sram_req_write);
        errors++;
      end
    end
    if (rst_n && virus_active) begin
      virus_cycles_seen++;
    end
    if (rst_n && virus_active !== (sram_req_valid && mode == 2'd1)) begin
      $display("FAIL virus_active %b with request %b in mode %0d", virus_active, sram_req_valid, mode);
      errors++;
    end
    if (rst_n && checking_march && sram_req_valid) begin
      operation_t op;
      if (expected.size() == 0) begin
        $display("FAIL March issued past its last operation");
        errors++;
      end
      else begin
        op = expected.pop_front();
        if (sram_req_write[0] !== op.write || sram_addr !== op.addr || (op.write && sram_wdata !== {128{op.value}})) begin
          $display("FAIL March op: write %b addr %0d data %h, wanted write %b addr %0d value %b",
                   sram_req_write[0], sram_addr, sram_wdata[7:0], op.write, op.addr, op.value);
          errors++;
        end
      end
    end
  end

  // VIRUS PATTERN CHECK
  logic         virus_last_write = 1'b0;
  logic [127:0] virus_last_data = '0;
  logic         virus_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n && virus_active) begin
      if (virus_seen && sram_req_write[0] === virus_last_write) begin
        $display("FAIL virus: two %s in a row", virus_last_write ? "writes" : "reads");
        errors++;
      end
      if (sram_req_write[0]) begin
        if (sram_wdata !== {16{8'h55}} && sram_wdata !== {16{8'haa}}) begin
          $display("FAIL virus data %h", sram_wdata[15:0]);
          errors++;
        end
        if (virus_seen && sram_wdata === virus_last_data) begin
          $display("FAIL virus data did not toggle between writes");
          errors++;
        end
        virus_last_data = sram_wdata;
      end
      virus_last_write = sram_req_write[0];
      virus_seen = 1'b1;
    end
  end

  // STEPS
  task automatic run(input logic [1:0] run_mode, input int cycles, input int limit);
    int waited;
    @(negedge clk);
    mode = run_mode;
    virus_cycles = cycles;
    start = 1'b1;
    access_cycles = 0;
    virus_cycles_seen = 0;
    virus_seen = 1'b0;
    @(negedge clk);
    start = 1'b0;
    if (done !== 1'b0) begin
      $display("FAIL done not cleared by start");
      errors++;
    end
    waited = 0;
    while (done !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (waited == 20) begin
        // A start while running must be ignored.
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        waited++;
      end
    end
    if (done !== 1'b1) begin
      $display("FAIL no done after %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic check_done_held(input logic wanted_fail);
    repeat (10) @(negedge clk);
    if (done !== 1'b1 || fail !== wanted_fail) begin
      $display("FAIL done %b fail %b not held, wanted 1 %b", done, fail, wanted_fail);
      errors++;
    end
    if (sram_req_valid !== 1'b0) begin
      $display("FAIL access after done");
      errors++;
    end
  endtask

  initial begin
    string test;
    string fault;
    if (!$value$plusargs("test=%s", test)) begin
      test = "march";
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (done !== 1'b0 || fail !== 1'b0 || sram_req_valid !== 1'b0) begin
      $display("FAIL not idle after reset");
      errors++;
    end

    if (test == "march" || test == "fault") begin
      build_march();
      checking_march = 1'b1;
      run(2'd0, 0, 4000);
      checking_march = 1'b0;
      if (expected.size() != 0) begin
        $display("FAIL March ended with %0d operations left", expected.size());
        errors++;
      end
      if (access_cycles != 2560) begin
        $display("FAIL March took %0d accesses, wanted 2560", access_cycles);
        errors++;
      end
      check_done_held(test == "fault");
      if (test == "march") begin
        // Mode 2 is also the March test.
        run(2'd2, 0, 4000);
        check_done_held(1'b0);
      end
      else begin
        // A second run starts with fail cleared and fails again.
        run(2'd0, 0, 4000);
        check_done_held(1'b1);
        if (!$value$plusargs("sram_fault=%s", fault)) begin
          $display("FAIL the fault test wants +sram_fault");
          errors++;
        end
      end
    end
    else if (test == "virus") begin
      run(2'd1, 37, 200);
      check_done_held(1'b0);
      if (virus_cycles_seen != 37 || access_cycles != 37) begin
        $display("FAIL virus ran %0d cycles with %0d accesses, wanted 37", virus_cycles_seen, access_cycles);
        errors++;
      end
      run(2'd1, 0, 50);
      check_done_held(1'b0);
      if (access_cycles != 0) begin
        $display("FAIL virus of 0 cycles made %0d accesses", access_cycles);
        errors++;
      end
      run(2'd1, 1000, 1200);
      check_done_held(1'b0);
      if (virus_cycles_seen != 1000) begin
        $display("FAIL virus ran %0d cycles, wanted 1000", virus_cycles_seen);
        errors++;
      end
    end
    else begin
      $display("FAIL unknown test %s", test);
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
    #50000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
