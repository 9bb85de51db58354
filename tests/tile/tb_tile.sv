// Tile testbench: commands from a file drive the ports, memories are loaded and checked by back door.
module tb_tile;
  import fvs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_in_valid = 1'b0;
  logic [2:0] bus_in_tile = 3'd0;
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
  logic test_mode = 1'b0;
  logic [3:0] scan_out;

  always #5 clk = !clk;

  fvs_tile dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .tile_id(3'd0),
    .bus_in_valid(bus_in_valid),
    .bus_in_tile(bus_in_tile),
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
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // OUTPUT EVENTS
  int done_count = 0;
  longint done_cycles [$];
  logic [31:0] waves [$];
  int end_words = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (step_done) begin
      done_count <= done_count + 1;
      done_cycles.push_back(cycle);
      $display("step_done %0d at cycle %0d", done_count + 1, cycle);
    end
    if (step_go) begin
      $display("step_go stage %0d at cycle %0d", step_stage, cycle);
    end
    if (cfl_valid) begin
      waves.push_back(cfl_wave);
    end
    if (bus_out_valid && bus_out_tag[4:3] == 2'd1) begin
      end_words <= end_words + 1;
    end
  end

  // SPINE BUS WRITES: commands and the partner loopback share one driver
  logic [79:0] bus_queue [$];
  logic bus_driving = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      bus_in_valid = 1'b0;
      bus_driving = 1'b0;
      if (bus_queue.size() != 0) begin
        {bus_in_addr, bus_in_data} = bus_queue.pop_front();
        bus_in_valid = 1'b1;
        bus_driving = 1'b1;
      end
    end
  end

  task automatic bus_write(input logic [15:0] address, input logic [63:0] data);
    bus_queue.push_back({address, data});
    while (bus_queue.size() != 0 || bus_driving) begin
      @(posedge clk);
    end
  endtask

  // PARTNER LOOPBACK
  // The bench plays the top for partner ends: an end-cell word of stage k becomes the ghost of stage k + 1 at
  // every end whose partner it is, written once the tile has finished stage k - 1, the last reader of that version.
  int partner_source [4] = '{-1, -1, -1, -1};
  logic partner_negate [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int run_stages = 0;
  logic [31:0] source_rho [4];
  logic [31:0] source_u [4];
  logic [31:0] source_p [4];
  typedef struct {
    int target;
    int end_index;
    logic [31:0] rho;
    logic [31:0] u;
    logic [31:0] p;
  } ghost_t;
  ghost_t ghost_queue [$];
  int loopback_words = 0;

  always @(posedge clk) begin
    if (bus_out_valid && bus_out_tag[4:3] == 2'd1) begin
      automatic int source = int'(bus_out_tag[2:1]);
      if (!bus_out_tag[0]) begin
        source_rho[source] = bus_out_data[31:0];
        source_u[source] = bus_out_data[63:32];
      end else begin
        automatic int low = done_count - 3;
        automatic int tag = int'(bus_out_data[33:32]);
        automatic int stage_index = low + ((tag - low) % 4 + 4) % 4;
        source_p[source] = bus_out_data[31:0];
        for (int e = 0; e < 4; e++) begin
          if (partner_source[e] == source && stage_index + 1 < run_stages) begin
            automatic ghost_t ghost;
            ghost.target = stage_index + 1;
            ghost.end_index = e;
            ghost.rho = source_rho[source];
            ghost.u = {source_u[source][31] ^ partner_negate[e], source_u[source][30:0]};
            ghost.p = source_p[source];
            ghost_queue.push_back(ghost);
          end
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (ghost_queue.size() != 0 && done_count >= ghost_queue[0].target) begin
        automatic ghost_t ghost = ghost_queue.pop_front();
        automatic logic version = 1'(ghost.target % 2);
        bus_queue.push_back({2'd3, 8'd0, 2'(ghost.end_index), version, 1'b0, 2'd0, 32'd0, ghost.rho});
        bus_queue.push_back({2'd3, 8'd0, 2'(ghost.end_index), version, 1'b0, 2'd1, 32'd0, ghost.u});
        bus_queue.push_back({2'd3, 8'd0, 2'(ghost.end_index), version, 1'b0, 2'd2, 32'd0, ghost.p});
        loopback_words += 3;
      end
    end
  end

  // SOLVER CLOCK WHILE IDLE
  // The enable that gates the solver clock is raised only while the tile is busy (STATUS bit 1: a stage or the
  // speed pass) and during the virus (Solver core of the tile, section Stalls). The clock's first edge may come at the
  // edge where busy rises, and it may take one more edge after busy falls. Outside BIST, an edge after busy has
  // been clear for two cycles, with busy still clear in the cycle after it, fails the run. Test mode opens the gate
  // too, so its window counts as busy.
  bit in_bist = 1'b0;
  int quiet_cycles = 0;
  bit edge_seen = 1'b0;
  longint edge_cycle;
  int idle_edges = 0;
  longint first_idle_edge = -1;

  always @(posedge clk) begin
    if (!rst_n || in_bist || test_mode || dut.status_busy || dut.virus) begin
      quiet_cycles <= 0;
    end else if (quiet_cycles < 1000) begin
      quiet_cycles <= quiet_cycles + 1;
    end
    if (edge_seen) begin
      edge_seen = 1'b0;
      if (!dut.status_busy && !dut.virus && !in_bist) begin
        idle_edges++;
        if (first_idle_edge < 0) begin
          first_idle_edge = edge_cycle;
        end
      end
    end
  end

  always @(posedge dut.solver_clk) begin
    if (quiet_cycles >= 2 && !test_mode) begin
      edge_seen = 1'b1;
      edge_cycle = cycle;
    end
  end

  // COMMANDS
  int errors = 0;
  int virus_cycles = 0;
  int lane_virus_cycles = 0;               // every cycle of the lanes' virus flag, counted apart from the commands

  always @(posedge clk) begin
    if (dut.virus) begin
      lane_virus_cycles++;
    end
  end
  logic toggle_last = 1'b0;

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

  // TEST MODE
  // Every clock gate must pass its clock while test mode is high, whatever its enable. The checker bound into
  // each gate (clock_gate_check.sv) judges a window when the bench raises clock_gate_check_pkg::closed.
  int test_windows = 0;

  task automatic test_window(input int cycles);
    @(negedge clk);
    test_mode = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    clock_gate_check_pkg::window_edges = cycles;
    -> clock_gate_check_pkg::closed;
    test_windows++;
    @(posedge clk);
  endtask

  function automatic logic [127:0] peek(input int memory, input int row);
    case (memory)
      0: peek = dut.u_sram_prim.u_macro.memory[row];
      1: peek = dut.u_sram_slope.u_macro.memory[row];
      default: peek = dut.u_sram_cons.u_macro.memory[row];
    endcase
  endfunction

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
    int mismatches;
    if (!$value$plusargs("commands=%s", path)) begin
      $fatal(1, "no +commands");
    end
    file = $fopen(path, "r");
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    mismatches = 0;
    while ($fscanf(file, "%s", command) == 1) begin
      if (command == "reg") begin
        code = $fscanf(file, "%h %h", row, word);
        bus_write(16'(row), {32'd0, word});
      end else if (command == "mem") begin
        code = $fscanf(file, "%d %d %h", memory, row, value);
        case (memory)
          0: dut.u_sram_prim.u_macro.memory[row] = value;
          1: dut.u_sram_slope.u_macro.memory[row] = value;
          default: dut.u_sram_cons.u_macro.memory[row] = value;
        endcase
      end else if (command == "row") begin
        // a row write over the spine bus, low half first, as the top sends it
        code = $fscanf(file, "%d %d %h", memory, row, value);
        bus_write({2'd1, 2'(memory), 8'(row), 4'd0}, value[63:0]);
        bus_write({2'd1, 2'(memory), 8'(row), 4'd1}, value[127:64]);
      end else if (command == "ghost") begin
        code = $fscanf(file, "%d %d %h %h %h", row, memory, word, second, third);
        bus_write({2'd3, 8'd0, 2'(row), 1'(memory), 1'b0, 2'd0}, {32'd0, word});
        bus_write({2'd3, 8'd0, 2'(row), 1'(memory), 1'b0, 2'd1}, {32'd0, second});
        bus_write({2'd3, 8'd0, 2'(row), 1'(memory), 1'b0, 2'd2}, {32'd0, third});
      end else if (command == "dt") begin
        code = $fscanf(file, "%h", word);
        pulse_dt(word);
      end else if (command == "go") begin
        code = $fscanf(file, "%d %d", memory, row);
        pulse_go(1'(memory), 1'(row));
      end else if (command == "wait_done") begin
        code = $fscanf(file, "%d", count);
        limit = cycle + 200000;
        while (done_count < count && cycle < limit) begin
          @(posedge clk);
        end
        if (done_count < count) begin
          $display("timeout waiting for step_done %0d at cycle %0d", count, cycle);
          errors++;
        end
      end else if (command == "wave") begin
        code = $fscanf(file, "%h", word);
        limit = cycle + 200000;
        while (waves.size() == 0 && cycle < limit) begin
          @(posedge clk);
        end
        if (waves.size() == 0) begin
          $display("timeout waiting for a wave speed");
          errors++;
        end else begin
          second = waves.pop_front();
          if (second != word) begin
            $display("wave speed %h, expected %h", second, word);
            errors++;
          end
        end
      end else if (command == "check") begin
        code = $fscanf(file, "%d %d %h", memory, row, value);
        if (peek(memory, row) !== value) begin
          if (mismatches < 12) begin
            $display("memory %0d row %0d: %h, expected %h", memory, row, peek(memory, row), value);
          end
          mismatches++;
          errors++;
        end
      end else if (command == "error") begin
        code = $fscanf(file, "%d", count);
        if (step_error !== 1'(count)) begin
          $display("step_error %b, expected %0d", step_error, count);
          errors++;
        end
      end else if (command == "bist") begin
        code = $fscanf(file, "%d %d", memory, count);
        in_bist = 1'b1;
        @(negedge clk);
        bist_start = 1'b1;
        bist_mode = 2'(memory);
        @(negedge clk);
        bist_start = 1'b0;
        limit = cycle + 200000;
        while (bist_done && cycle < limit) begin
          @(posedge clk);
        end
        row = lane_virus_cycles;
        while (!bist_done && cycle < limit) begin
          @(posedge clk);
          if (dut.virus) begin
            virus_cycles++;
            if (virus_cycles > 1 && dut.g_lane[0].u_lane.toggle == toggle_last) begin
              errors++;
              $display("virus: lane operands hold at cycle %0d", cycle);
            end
            toggle_last = dut.g_lane[0].u_lane.toggle;
          end
        end
        if (!bist_done || bist_fail !== 1'(count)) begin
          $display("BIST mode %0d: done %b fail %b, expected fail %0d", memory, bist_done, bist_fail, count);
          errors++;
        end
        // The lanes run the virus for exactly VIRUS_CYCLES cycles (Tile port, section BIST). Their flag is
        // registered, so it may still be high in the cycle that the BIST reports done.
        repeat (2) @(posedge clk);
        in_bist = 1'b0;
        if (memory == 1 && lane_virus_cycles - row != int'(dut.cfg_virus_cycles)) begin
          $display("virus: the lanes ran %0d cycles, VIRUS_CYCLES is %0d", lane_virus_cycles - row,
                   dut.cfg_virus_cycles);
          errors++;
        end
        @(posedge clk);
      end else if (command == "partner") begin
        code = $fscanf(file, "%d %d %d", row, memory, count);
        partner_source[row] = memory;
        partner_negate[row] = 1'(count);
      end else if (command == "stages") begin
        code = $fscanf(file, "%d", count);
        run_stages = count;
      end else if (command == "step_cycles") begin
        // the last step of back-to-back stages, from the step_done of the step before, against a limit
        code = $fscanf(file, "%d", count);
        if (done_cycles.size() < 3) begin
          $display("step cycles: only %0d step_done pulses", done_cycles.size());
          errors++;
        end else begin
          limit = done_cycles[$] - done_cycles[$ - 2];
          $display("step cycles %0d, stall count of the last step %0d, limit %0d", limit,
                   dut.u_seq.stall_cycles, count);
          if (limit > count) begin
            errors++;
          end
        end
      end else if (command == "idle") begin
        code = $fscanf(file, "%d", count);
        repeat (count) @(posedge clk);
      end else if (command == "test_mode") begin
        code = $fscanf(file, "%d", count);
        test_window(count);
      end
    end
    $fclose(file);
    if (test_windows == 0 || clock_gate_check_pkg::gates == 0) begin
      $display("clock gates: not checked in test mode, %0d windows, %0d gates with a checker", test_windows,
               clock_gate_check_pkg::gates);
      errors++;
    end else if (clock_gate_check_pkg::passed != test_windows * clock_gate_check_pkg::gates) begin
      $display("clock gates: %0d of %0d gates passed their clock through %0d test-mode windows",
               clock_gate_check_pkg::passed, test_windows * clock_gate_check_pkg::gates, test_windows);
      errors++;
    end else begin
      $display("clock gates: %0d gates passed their clock through %0d test-mode windows",
               clock_gate_check_pkg::gates, test_windows);
    end
    if (idle_edges != 0) begin
      $display("solver clock: %0d edges while the tile was idle, the first at cycle %0d", idle_edges, first_idle_edge);
      errors++;
    end
    $display("tile: %0d errors, %0d mismatching rows, %0d end words, %0d ghost words looped back, %0d cycles, %0d virus cycles",
             errors, mismatches, end_words, loopback_words, cycle, virus_cycles);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
