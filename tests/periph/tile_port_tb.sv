// Unit test of the tile port; +tile=N sets the tile number, +test=protocol adds rejected requests.
`timescale 1ns/1ps
module tile_port_tb;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [2:0]            tile_id = 3'd0;
  logic                  bus_in_valid = 1'b0;
  logic [2:0]            bus_in_tile = '0;
  logic [15:0]           bus_in_addr = '0;
  logic [63:0]           bus_in_data = '0;
  logic                  step_go = 1'b0;
  logic                  step_stage = 1'b0;
  logic                  step_parity = 1'b0;
  logic                  step_dt_valid = 1'b0;
  logic [31:0]           step_dt = '0;
  logic                  bist_start = 1'b0;
  logic [1:0]            bist_mode = '0;
  logic                  bus_out_valid;
  logic [7:0]            bus_out_tag;
  logic [63:0]           bus_out_data;
  logic                  step_done;
  logic                  step_error;
  logic                  cfl_valid;
  logic [31:0]           cfl_wave;
  logic                  bist_done;
  logic                  bist_fail;
  logic [31:0]           cfg_gamma;
  logic [31:0]           cfg_gm1;
  logic [31:0]           cfg_igm1;
  logic [31:0]           cfg_dx;
  logic [31:0]           cfg_area_a;
  logic [31:0]           cfg_area_b;
  logic [8:0]            cfg_cells;
  logic [8:0]            cfg_split;
  logic [7:0]            cfg_end_kind;
  logic [31:0]           cfg_virus_cycles;
  logic                  speed_start;
  logic                  go_valid;
  logic                  go_stage;
  logic                  go_parity;
  logic                  dt_valid;
  logic [31:0]           dt;
  logic                  stage_done = 1'b0;
  logic                  error = 1'b0;
  logic                  wave_valid = 1'b0;
  logic [31:0]           wave = '0;
  logic                  status_busy = 1'b0;
  logic [23:0]           stall_cycles = '0;
  logic [31:0]           wave_last = '0;
  logic [3:0][1:0][31:0] ghost_rho;
  logic [3:0][1:0][31:0] ghost_u;
  logic [3:0][1:0][31:0] ghost_p;
  logic [3:0][1:0]       ghost_valid;
  logic [3:0][1:0]       ghost_release = '0;
  logic                  end_valid = 1'b0;
  logic [1:0]            end_index = '0;
  logic                  end_stage = 1'b0;
  logic                  end_parity = 1'b0;
  logic [31:0]           end_rho = '0;
  logic [31:0]           end_u = '0;
  logic [31:0]           end_p = '0;
  logic                  end_ready;
  logic                  host_req_valid;
  logic                  host_req_write;
  logic [1:0]            host_req_mem;
  logic [7:0]            host_req_row;
  logic [127:0]          host_req_wdata;
  logic [127:0]          host_rdata;
  logic                  host_rdata_valid;
  logic                  host_allowed = 1'b1;
  logic                  bist_start_q;
  logic [1:0]            bist_mode_q;
  logic                  mbist_done = 1'b0;
  logic                  mbist_fail = 1'b0;
  int                    errors = 0;

  always #0.476 clk = ~clk;

  tile_port dut (.*, .core_clk(clk));

  task automatic fail_check(input string text);
    $display("FAIL %s", text);
    errors++;
  endtask

  // SRAM AND MUX MODEL
  // Reads return two cycles after the request, as the tile's registered mux does.
  logic [127:0] memory [3][256];
  logic [127:0] read_pipe [2];
  logic [1:0]   read_pipe_valid = '0;
  int           host_requests = 0;

  always @(posedge clk) begin
    read_pipe_valid <= {read_pipe_valid[0], host_req_valid & ~host_req_write};
    read_pipe[1] <= read_pipe[0];
    if (host_req_valid) begin
      host_requests++;
      if (!host_allowed) begin
        $display("FAIL host request while not allowed");
        errors++;
      end
      if (host_req_write) begin
        memory[host_req_mem][host_req_row] <= host_req_wdata;
      end
      else begin
        read_pipe[0] <= memory[host_req_mem][host_req_row];
      end
    end
  end

  assign host_rdata_valid = read_pipe_valid[1];
  assign host_rdata = read_pipe[1];

  // BUS OUT MONITOR
  typedef struct packed {
    logic [7:0]  tag;
    logic [63:0] data;
  } transfer_t;

  transfer_t received [$];
  logic [2:0] slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end
    else begin
      slot <= slot + 3'd1;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (bus_out_valid) begin
        if (slot != tile_id) begin
          $display("FAIL bus_out valid in slot %0d of tile %0d", slot, tile_id);
          errors++;
        end
        if (bus_out_tag[7:5] != tile_id) begin
          $display("FAIL bus_out tag tile %0d", bus_out_tag[7:5]);
          errors++;
        end
        received.push_back('{bus_out_tag, bus_out_data});
      end
      else if (bus_out_tag != 8'd0 || bus_out_data != 64'd0) begin
        $display("FAIL bus_out not zero outside a transfer");
        errors++;
      end
    end
  end

  task automatic expect_transfer(input logic [1:0] kind, input logic [2:0] sub, input logic [63:0] data, input string label);
    transfer_t item;
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (received.size() == 0) begin
      $display("FAIL %s: no transfer", label);
      errors++;
      return;
    end
    item = received.pop_front();
    if (item.tag !== {tile_id, kind, sub} || item.data !== data) begin
      $display("FAIL %s: tag %h data %h, wanted %h %h", label, item.tag, item.data, {tile_id, kind, sub}, data);
      errors++;
    end
  endtask

  task automatic expect_quiet(input int cycles, input string label);
    repeat (cycles) @(negedge clk);
    if (received.size() != 0) begin
      $display("FAIL %s: %0d unexpected transfers", label, received.size());
      errors++;
      received.delete();
    end
  endtask

  // BUS IN
  task automatic bus_send(input logic [2:0] tile, input logic [15:0] addr, input logic [63:0] data);
    bus_in_valid = 1'b1;
    bus_in_tile = tile;
    bus_in_addr = addr;
    bus_in_data = data;
    @(negedge clk);
    bus_in_valid = 1'b0;
    bus_in_tile = $urandom;
    bus_in_addr = $urandom;
    bus_in_data = {$urandom, $urandom};
  endtask

  function automatic logic [15:0] register_address(input logic [7:0] number);
    return {2'd0, 6'd0, number};
  endfunction

  function automatic logic [15:0] row_address(input logic [1:0] mem, input logic [7:0] row, input logic half);
    return {2'd1, mem, row, 3'd0, half};
  endfunction

  function automatic logic [15:0] read_address(input logic [1:0] mem, input logic [7:0] row);
    return {2'd2, mem, row, 4'd0};
  endfunction

  function automatic logic [15:0] ghost_address(input int end_number, input int version, input int word);
    return {2'd3, 8'd0, end_number[1:0], version[0], 1'b0, word[1:0]};
  endfunction

  task automatic read_register(input logic [7:0] number, input logic [31:0] wanted, input string label);
    bus_send(tile_id, {2'd2, 2'd3, 4'd0, number}, '0);
    expect_transfer(2'd2, 3'd0, {32'd0, wanted}, label);
  endtask

  // SECTIONS
  task automatic check_boundary();
    @(negedge clk);
    step_go = 1'b1;
    step_stage = 1'b1;
    step_parity = 1'b1;
    step_dt_valid = 1'b1;
    step_dt = 32'h3c23_d70a;
    bist_start = 1'b1;
    bist_mode = 2'd1;
    stage_done = 1'b1;
    error = 1'b1;
    wave_valid = 1'b1;
    wave = 32'h4080_0000;
    mbist_done = 1'b1;
    mbist_fail = 1'b1;
    if (go_valid || dt_valid || bist_start_q || step_done || step_error || cfl_valid || bist_done || bist_fail) begin
      fail_check("boundary outputs moved before the clock edge");
    end
    @(negedge clk);
    if (!(go_valid && go_stage && go_parity && dt_valid && dt == 32'h3c23_d70a && bist_start_q && bist_mode_q == 2'd1)) begin
      fail_check("input registers");
    end
    if (!(step_done && step_error && cfl_valid && cfl_wave == 32'h4080_0000 && bist_done && bist_fail)) begin
      fail_check("output registers");
    end
    step_go = 1'b0;
    step_dt_valid = 1'b0;
    bist_start = 1'b0;
    stage_done = 1'b0;
    wave_valid = 1'b0;
    mbist_done = 1'b0;
    mbist_fail = 1'b0;
    @(negedge clk);
    if (go_valid || dt_valid || bist_start_q || step_done || cfl_valid || bist_done || bist_fail || !step_error) begin
      fail_check("pulses did not end after one cycle");
    end
    error = 1'b0;
    @(negedge clk);
  endtask

  task automatic check_registers();
    logic [2:0] other;
    logic [31:0] values [10];
    other = tile_id + 3'd1;
    for (int r = 0; r < 10; r++) begin
      values[r] = $urandom;
      bus_send(tile_id, register_address(r[7:0]), {$urandom, values[r]});
    end
    // Writes for another tile are not taken, and broadcasts are.
    bus_send(other, register_address(8'h00), 64'h1111_1111);
    values[1] = 32'h3ecc_cccd;
    bus_send(3'd7, register_address(8'h01), {32'hffff_ffff, values[1]});
    @(negedge clk);
    if (cfg_gamma !== values[0] || cfg_gm1 !== values[1] || cfg_igm1 !== values[2] || cfg_dx !== values[3] ||
        cfg_cells !== values[4][8:0] || cfg_split !== values[5][8:0] || cfg_area_a !== values[6] ||
        cfg_area_b !== values[7] || cfg_end_kind !== values[8][7:0] || cfg_virus_cycles !== values[9]) begin
      fail_check("configuration outputs");
    end
    read_register(8'h00, values[0], "GAMMA");
    read_register(8'h01, values[1], "GM1");
    read_register(8'h02, values[2], "IGM1");
    read_register(8'h03, values[3], "DX");
    read_register(8'h04, {23'd0, values[4][8:0]}, "CELLS");
    read_register(8'h05, {23'd0, values[5][8:0]}, "SPLIT");
    read_register(8'h06, values[6], "AREA_A");
    read_register(8'h07, values[7], "AREA_B");
    read_register(8'h08, {24'd0, values[8][7:0]}, "END_KIND");
    read_register(8'h09, values[9], "VIRUS_CYCLES");

    // Status fields
    stall_cycles = 24'habcdef;
    status_busy = 1'b1;
    mbist_fail = 1'b1;
    error = 1'b1;
    wave_last = 32'h4120_0000;
    repeat (2) @(negedge clk);
    read_register(8'h0a, {24'habcdef, 5'd0, 3'b111}, "STATUS");
    read_register(8'h0b, 32'h4120_0000, "WAVE");
    status_busy = 1'b0;
    mbist_fail = 1'b0;
    error = 1'b0;
    repeat (2) @(negedge clk);
    read_register(8'h0a, {24'habcdef, 8'd0}, "STATUS idle");
    read_register(8'h0c, 32'd0, "SPEED reads zero");
    read_register(8'h3f, 32'd0, "unused register");

    // SPEED write gives one pulse.
    fork
      begin
        bus_send(3'd7, register_address(8'h0c), 64'd1);
      end
      begin
        int pulses;
        pulses = 0;
        repeat (6) begin
          @(posedge clk);
          #0.1;
          pulses += speed_start;
        end
        if (pulses != 1) begin
          fail_check($sformatf("speed_start pulsed %0d cycles", pulses));
        end
      end
    join
    expect_quiet(16, "after register reads");
  endtask

  task automatic write_row(input logic [1:0] mem, input logic [7:0] row, input logic [127:0] value);
    bus_send(tile_id, row_address(mem, row, 1'b0), value[63:0]);
    bus_send(tile_id, row_address(mem, row, 1'b1), value[127:64]);
  endtask

  task automatic read_row(input logic [1:0] mem, input logic [7:0] row, input logic [127:0] wanted, input string label);
    bus_send(tile_id, read_address(mem, row), '0);
    expect_transfer(2'd0, 3'd0, wanted[63:0], {label, " half 0"});
    expect_transfer(2'd0, 3'd1, wanted[127:64], {label, " half 1"});
  endtask

  task automatic check_rows();
    logic [127:0] rows [3][4];
    int first_requests;
    for (int m = 0; m < 3; m++) begin
      for (int r = 0; r < 4; r++) begin
        rows[m][r] = {$urandom, $urandom, $urandom, $urandom};
        write_row(m[1:0], 8'(r * 60 + m), rows[m][r]);
      end
    end
    repeat (2) @(negedge clk);
    for (int m = 0; m < 3; m++) begin
      for (int r = 0; r < 4; r++) begin
        if (memory[m][r * 60 + m] !== rows[m][r]) begin
          fail_check($sformatf("row write mem %0d row %0d", m, r * 60 + m));
        end
      end
    end
    read_row(2'd1, 8'd61, rows[1][1], "row read");
    read_row(2'd2, 8'd182, rows[2][3], "row read");

    // A read right after a write of the same row returns the new row.
    rows[0][2] = {4{32'h600d_f00d}};
    write_row(2'd0, 8'd120, rows[0][2]);
    read_row(2'd0, 8'd120, rows[0][2], "read after write");

    // A row write for another tile is not taken.
    first_requests = host_requests;
    bus_send(tile_id + 3'd1, row_address(2'd0, 8'd5, 1'b0), 64'd0);
    bus_send(tile_id + 3'd1, row_address(2'd0, 8'd5, 1'b1), 64'd0);
    repeat (4) @(negedge clk);
    if (host_requests != first_requests) begin
      fail_check("row write for another tile reached the SRAM");
    end

    // A request waits while the tile is busy, then goes once.
    host_allowed = 1'b0;
    first_requests = host_requests;
    write_row(2'd1, 8'd9, {4{32'h1234_5678}});
    repeat (10) @(negedge clk);
    if (host_requests != first_requests) begin
      fail_check("row write went while not allowed");
    end
    host_allowed = 1'b1;
    repeat (3) @(negedge clk);
    if (host_requests != first_requests + 1 || memory[1][9] !== {4{32'h1234_5678}}) begin
      fail_check($sformatf("held row write issued %0d times", host_requests - first_requests));
    end

    // A held read answers once it is allowed.
    host_allowed = 1'b0;
    bus_send(tile_id, read_address(2'd1, 8'd9), '0);
    expect_quiet(20, "held read");
    host_allowed = 1'b1;
    expect_transfer(2'd0, 3'd0, {2{32'h1234_5678}}, "held read half 0");
    expect_transfer(2'd0, 3'd1, {2{32'h1234_5678}}, "held read half 1");
    expect_quiet(16, "after rows");
  endtask

  task automatic check_ghosts();
    logic [31:0] values [4][2][3];
    for (int e = 0; e < 4; e++) begin
      for (int v = 0; v < 2; v++) begin
        for (int w = 0; w < 3; w++) begin
          values[e][v][w] = $urandom;
          bus_send(3'd7, ghost_address(e, v, w), {32'hdead_beef, values[e][v][w]});
          @(negedge clk);
          if (ghost_valid[e][v] !== (w == 2)) begin
            fail_check($sformatf("ghost end %0d version %0d valid %b after word %0d", e, v, ghost_valid[e][v], w));
          end
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      for (int v = 0; v < 2; v++) begin
        if (ghost_rho[e][v] !== values[e][v][0] || ghost_u[e][v] !== values[e][v][1] || ghost_p[e][v] !== values[e][v][2]) begin
          fail_check($sformatf("ghost end %0d version %0d words", e, v));
        end
      end
    end
    if (ghost_valid !== '1) begin
      fail_check("not every ghost version valid");
    end

    // Release clears one version only.
    ghost_release[2][1] = 1'b1;
    @(negedge clk);
    ghost_release[2][1] = 1'b0;
    if (ghost_valid !== 8'b1101_1111) begin
      fail_check($sformatf("ghost valid %b after release of end 2 version 1", ghost_valid));
    end

    // Words for another tile are not taken.
    bus_send(tile_id + 3'd1, ghost_address(2, 1, 2), 64'd5);
    @(negedge clk);
    if (ghost_valid[2][1] !== 1'b0 || ghost_p[2][1] !== values[2][1][2]) begin
      fail_check("ghost word for another tile was taken");
    end

    // A write and a release of the same version in one cycle leave it valid with the new word.
    bus_in_valid = 1'b1;
    bus_in_tile = tile_id;
    bus_in_addr = ghost_address(0, 0, 2);
    bus_in_data = 64'h0000_0000_3f80_0000;
    @(negedge clk);
    bus_in_valid = 1'b0;
    ghost_release[0][0] = 1'b1;
    @(negedge clk);
    ghost_release[0][0] = 1'b0;
    if (ghost_valid[0][0] !== 1'b1 || ghost_p[0][0] !== 32'h3f80_0000) begin
      fail_check("write meeting a release");
    end
    ghost_release = '1;
    @(negedge clk);
    ghost_release = '0;
    if (ghost_valid !== '0) begin
      fail_check("release of every version");
    end
  endtask

  task automatic push_end(input int index, input logic stage, input logic parity, input logic [31:0] rho, input logic [31:0] u, input logic [31:0] p);
    while (!end_ready) begin
      @(negedge clk);
    end
    end_valid = 1'b1;
    end_index = index[1:0];
    end_stage = stage;
    end_parity = parity;
    end_rho = rho;
    end_u = u;
    end_p = p;
    @(negedge clk);
    end_valid = 1'b0;
  endtask

  task automatic check_end_words();
    logic [31:0] words [10][3];
    for (int k = 0; k < 10; k++) begin
      for (int w = 0; w < 3; w++) begin
        words[k][w] = $urandom;
      end
    end
    // Eight words in eight cycles fill the queue.
    for (int k = 0; k < 8; k++) begin
      if (!end_ready) begin
        fail_check($sformatf("queue not ready for word %0d", k));
      end
      push_end(k % 4, k[1], k[2], words[k][0], words[k][1], words[k][2]);
    end
    if (end_ready) begin
      fail_check("queue ready while holding eight words");
    end
    // A word offered to the full queue is not taken.
    end_valid = 1'b1;
    end_rho = 32'hbad0_0000;
    while (!end_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    end_valid = 1'b0;
    push_end(3, 1'b1, 1'b0, words[9][0], words[9][1], words[9][2]);
    for (int k = 0; k < 8; k++) begin
      expect_transfer(2'd1, {2'(k % 4), 1'b0}, {words[k][1], words[k][0]}, $sformatf("end word %0d pair 0", k));
      expect_transfer(2'd1, {2'(k % 4), 1'b1}, {30'd0, k[2], k[1], words[k][2]}, $sformatf("end word %0d pair 1", k));
    end
    // The ninth offered word went in when room appeared, and the tenth after it.
    expect_transfer(2'd1, {2'd3, 1'b0}, {words[7][1], 32'hbad0_0000}, "word taken when room appeared, pair 0");
    expect_transfer(2'd1, {2'd3, 1'b1}, {30'd0, 2'b11, words[7][2]}, "word taken when room appeared, pair 1");
    expect_transfer(2'd1, {2'd3, 1'b0}, {words[9][1], words[9][0]}, "last end word pair 0");
    expect_transfer(2'd1, {2'd3, 1'b1}, {30'd0, 1'b0, 1'b1, words[9][2]}, "last end word pair 1");

    // End words go ahead of a waiting read answer.
    push_end(1, 1'b0, 1'b1, words[1][0], words[1][1], words[1][2]);
    bus_send(tile_id, {2'd2, 2'd3, 4'd0, 8'h0b}, '0);
    expect_transfer(2'd1, 3'b010, {words[1][1], words[1][0]}, "end word before answer, pair 0");
    expect_transfer(2'd1, 3'b011, {30'd0, 1'b1, 1'b0, words[1][2]}, "end word before answer, pair 1");
    expect_transfer(2'd2, 3'd0, {32'd0, wave_last}, "answer after end word");
    expect_quiet(16, "after end words");
  endtask

  // With +checks the port's assertions stay on and must report every rejected request.
  task automatic check_protocol();
    int first_requests;
    logic [31:0] gamma;
    if (!$test$plusargs("checks")) begin
      $assertoff(0, dut);
    end

    // A register write while busy is ignored.
    gamma = cfg_gamma;
    host_allowed = 1'b0;
    bus_send(tile_id, register_address(8'h00), ~{32'd0, gamma});
    bus_send(tile_id, register_address(8'h0c), 64'd1);
    @(negedge clk);
    if (cfg_gamma !== gamma || speed_start) begin
      fail_check("register write taken while busy");
    end

    // A second row write while the first still waits is dropped.
    first_requests = host_requests;
    write_row(2'd2, 8'd30, {4{32'h0000_0001}});
    write_row(2'd2, 8'd31, {4{32'h0000_0002}});
    repeat (4) @(negedge clk);
    host_allowed = 1'b1;
    repeat (4) @(negedge clk);
    if (host_requests != first_requests + 1 || memory[2][30] !== {4{32'h0000_0001}}) begin
      fail_check("dropped row write");
    end

    // A read while another is outstanding is dropped.
    bus_send(tile_id, read_address(2'd2, 8'd30), '0);
    bus_send(tile_id, {2'd2, 2'd3, 4'd0, 8'h0b}, '0);
    expect_transfer(2'd0, 3'd0, {2{32'h0000_0001}}, "first read half 0");
    expect_transfer(2'd0, 3'd1, {2{32'h0000_0001}}, "first read half 1");
    expect_quiet(20, "dropped read");

    // A ghost word for a valid version is dropped.
    bus_send(tile_id, ghost_address(1, 0, 0), 64'h11);
    bus_send(tile_id, ghost_address(1, 0, 2), 64'h22);
    bus_send(tile_id, ghost_address(1, 0, 0), 64'h33);
    @(negedge clk);
    if (ghost_rho[1][0] !== 32'h11 || ghost_valid[1][0] !== 1'b1) begin
      fail_check("ghost word for a valid version was taken");
    end
    $asserton(0, dut);
  endtask

  initial begin
    string test;
    int tile_number;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if ($value$plusargs("tile=%d", tile_number)) begin
      tile_id = tile_number[2:0];
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (end_ready !== 1'b1 || ghost_valid !== '0 || host_req_valid !== 1'b0) begin
      fail_check("state after reset");
    end

    check_boundary();
    check_registers();
    check_rows();
    check_ghosts();
    check_end_words();
    if (test == "protocol") begin
      check_protocol();
    end

    // A reset in mid-transfer leaves nothing behind.
    push_end(2, 1'b0, 1'b0, 32'h1, 32'h2, 32'h3);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    received.delete();
    expect_quiet(24, "after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
