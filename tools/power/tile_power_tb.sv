// Gate-level bench of one tile for power: a command file drives the ports, and the measured window ends the run.
`timescale 1ps/1ps
module tile_power_tb;

  localparam int HALF_PERIOD = 476;   // core_clk at 952 ps, the SDC's period

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_in_valid = 1'b0;
  logic [15:0] bus_in_addr = '0;
  logic [63:0] bus_in_data = '0;
  logic bus_out_valid;
  logic [7:0] bus_out_tag;
  logic [63:0] bus_out_data;
  logic step_go = 1'b0;
  logic step_stage = 1'b0;
  logic step_parity = 1'b0;
  logic step_dt_valid = 1'b0;
  logic [31:0] step_dt = '0;
  logic step_done;
  logic step_error;
  logic cfl_valid;
  logic [31:0] cfl_wave;
  logic bist_start = 1'b0;
  logic [1:0] bist_mode = '0;
  logic bist_done;
  logic bist_fail;
  logic [3:0] scan_out;

  always #HALF_PERIOD clk = !clk;

  fvs_tile dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .tile_id(3'd0),
    .bus_in_valid(bus_in_valid),
    .bus_in_tile(3'd0),
    .bus_in_addr(bus_in_addr),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_tag(bus_out_tag),
    .bus_out_data(bus_out_data),
    .step_go(step_go),
    .step_stage(step_stage),
    .step_parity(step_parity),
    .step_dt_valid(step_dt_valid),
    .step_dt(step_dt),
    .step_done(step_done),
    .step_error(step_error),
    .cfl_valid(cfl_valid),
    .cfl_wave(cfl_wave),
    .bist_start(bist_start),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // OUTPUT EVENTS
  longint cycle = 0;
  int done_count = 0;
  logic [31:0] waves [$];

  // Outputs are ignored while the reset is asserted.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && step_done === 1'b1) begin
      done_count <= done_count + 1;
    end
    if (rst_n && cfl_valid === 1'b1) begin
      waves.push_back(cfl_wave);
    end
  end

  // BUS WRITES
  task automatic bus_write(input logic [15:0] address, input logic [63:0] data);
    @(negedge clk);
    bus_in_addr = address;
    bus_in_data = data;
    bus_in_valid = 1'b1;
    @(negedge clk);
    bus_in_valid = 1'b0;
  endtask

  task automatic pulse_go(input logic stage, input logic parity);
    @(negedge clk);
    step_go = 1'b1;
    step_stage = stage;
    step_parity = parity;
    @(negedge clk);
    step_go = 1'b0;
  endtask

  task automatic pulse_dt(input logic [31:0] value);
    @(negedge clk);
    step_dt_valid = 1'b1;
    step_dt = value;
    @(negedge clk);
    step_dt_valid = 1'b0;
  endtask

  // MEMORY BACK DOOR
  // The final netlist is flat, so each SRAM is an instance with an escaped name.
  task automatic poke(input int memory, input int row, input logic [127:0] value);
    case (memory)
      0: dut.\u_sram_prim.u_macro .memory[row] = value;
      1: dut.\u_sram_slope.u_macro .memory[row] = value;
      default: dut.\u_sram_cons.u_macro .memory[row] = value;
    endcase
  endtask

  function automatic logic [127:0] peek(input int memory, input int row);
    case (memory)
      0: peek = dut.\u_sram_prim.u_macro .memory[row];
      1: peek = dut.\u_sram_slope.u_macro .memory[row];
      default: peek = dut.\u_sram_cons.u_macro .memory[row];
    endcase
  endfunction

  // COMMANDS
  // "window N" idles to cycle N, where the simulator starts counting activity,
  // and "end" closes the window: only commands that take no time may follow.
  int errors = 0;
  int mismatches = 0;
  longint window_cycle = -1;
  longint window_start = -1;
  longint window_end = -1;

  task automatic fault(input string text);
    errors++;
    if (errors <= 12) begin
      $display("fault: %s", text);
    end
  endtask

  task automatic need_open_window(input string command);
    if (window_end >= 0) begin
      fault($sformatf("%s after the window closed", command));
    end
  endtask

  initial begin
    string path;
    string command;
    int file;
    int memory;
    int row;
    int count;
    int code;
    logic [127:0] value;
    logic [31:0] word;
    logic [31:0] second;
    logic [31:0] third;
    longint limit;
    if (!$value$plusargs("commands=%s", path)) begin
      $fatal(1, "no +commands");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    while ($fscanf(file, "%s", command) == 1) begin
      if (command == "reg") begin
        code = $fscanf(file, "%h %h", row, word);
        need_open_window(command);
        bus_write(16'(row), {32'd0, word});
      end else if (command == "mem") begin
        code = $fscanf(file, "%d %d %h", memory, row, value);
        poke(memory, row, value);
      end else if (command == "ghost") begin
        code = $fscanf(file, "%d %d %h %h %h", row, memory, word, second, third);
        need_open_window(command);
        bus_write({2'd3, 8'd0, 2'(row), 1'(memory), 1'b0, 2'd0}, {32'd0, word});
        bus_write({2'd3, 8'd0, 2'(row), 1'(memory), 1'b0, 2'd1}, {32'd0, second});
        bus_write({2'd3, 8'd0, 2'(row), 1'(memory), 1'b0, 2'd2}, {32'd0, third});
      end else if (command == "dt") begin
        code = $fscanf(file, "%h", word);
        need_open_window(command);
        pulse_dt(word);
      end else if (command == "go") begin
        code = $fscanf(file, "%d %d", memory, row);
        need_open_window(command);
        pulse_go(1'(memory), 1'(row));
      end else if (command == "wait_done") begin
        code = $fscanf(file, "%d", count);
        need_open_window(command);
        limit = cycle + 200000;
        while (done_count < count && cycle < limit) begin
          @(posedge clk);
        end
        if (done_count < count) begin
          fault($sformatf("no step_done %0d by cycle %0d", count, cycle));
        end
      end else if (command == "wave") begin
        code = $fscanf(file, "%h", word);
        limit = cycle + 200000;
        while (waves.size() == 0 && cycle < limit && window_end < 0) begin
          @(posedge clk);
        end
        if (waves.size() == 0) begin
          fault("no wave speed");
        end else begin
          second = waves.pop_front();
          if (second !== word) begin
            fault($sformatf("wave speed %h, expected %h", second, word));
          end
        end
      end else if (command == "check") begin
        code = $fscanf(file, "%d %d %h", memory, row, value);
        if (peek(memory, row) !== value) begin
          mismatches++;
          fault($sformatf("memory %0d row %0d: %h, expected %h", memory, row, peek(memory, row), value));
        end
      end else if (command == "error") begin
        code = $fscanf(file, "%d", count);
        if (step_error !== 1'(count)) begin
          fault($sformatf("step_error %b, expected %0d", step_error, count));
        end
      end else if (command == "bist") begin
        code = $fscanf(file, "%d %d", memory, count);
        need_open_window(command);
        @(negedge clk);
        bist_start = 1'b1;
        bist_mode = 2'(memory);
        @(negedge clk);
        bist_start = 1'b0;
        limit = cycle + 200000;
        while (bist_done === 1'b1 && cycle < limit) begin
          @(posedge clk);
        end
        while (bist_done !== 1'b1 && cycle < limit) begin
          @(posedge clk);
        end
        if (bist_done !== 1'b1 || bist_fail !== 1'(count)) begin
          fault($sformatf("BIST mode %0d: done %b fail %b, expected fail %0d", memory, bist_done, bist_fail, count));
        end
      end else if (command == "idle") begin
        code = $fscanf(file, "%d", count);
        need_open_window(command);
        repeat (count) @(posedge clk);
      end else if (command == "window") begin
        code = $fscanf(file, "%d", count);
        window_cycle = count;
        if (cycle > window_cycle) begin
          fault($sformatf("window at cycle %0d, but the set-up ran to cycle %0d", window_cycle, cycle));
        end
        while (cycle < window_cycle) begin
          @(posedge clk);
        end
        window_start = cycle;
        $display("WINDOW start %0d cycles, %0t", cycle, $realtime);
      end else if (command == "end") begin
        window_end = cycle;
        $display("WINDOW end %0d cycles, %0t", cycle, $realtime);
      end else begin
        code = $fgets(command, file);
      end
    end
    $fclose(file);
    if (window_start < 0 || window_end < 0) begin
      fault("the commands open or close no window");
    end
    $display("WINDOW cycles %0d", window_end - window_start);
    $display("tile power bench: %0d faults, %0d mismatching rows, %0d cycles", errors, mismatches, cycle);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
