// Lane testbench: iterations from a vector file, SRAM returns at the generated slots, random solver stalls.
module tb_lane;
  import fvs_pkg::*;
  import lane_rom_pkg::*;
  import tile_seq_pkg::*;

  parameter int INDEX = 0;
  localparam int MAX_ITERATIONS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance;
  logic solver_clk;
  logic [4:0] frame_cycle;
  lane_desc_t desc_in;
  logic [2:0] capture;
  logic [2:0][127:0] return_row;
  logic [127:0] prim_wdata;
  logic [127:0] cons_wdata;
  logic shared_valid;
  logic shared_op;
  logic [31:0] shared_x;
  logic [31:0] shared_y;
  logic result_valid;
  logic [31:0] result;
  logic [2:0] result_tag;
  logic wave_valid;
  logic wave_end;
  logic wave_parity;
  logic wave_stage;
  logic [31:0] wave_value;
  logic lam_request;
  logic lam_parity;
  logic cons_stage;

  // VECTORS
  int iterations;
  logic [31:0] gamma;
  logic [31:0] gm1;
  logic [31:0] igm1;
  logic [1:0][31:0] lambda;
  logic [1:0][31:0] lambda_half;
  lane_desc_t desc [MAX_ITERATIONS];
  logic [127:0] row_left [MAX_ITERATIONS];
  logic [127:0] row_right [MAX_ITERATIONS];
  logic [127:0] slope_left [MAX_ITERATIONS];
  logic [127:0] slope_right [MAX_ITERATIONS];
  logic [127:0] row_own [MAX_ITERATIONS];
  logic [127:0] row_cons [MAX_ITERATIONS];
  logic [127:0] expect_prim [MAX_ITERATIONS];
  logic [127:0] expect_cons [MAX_ITERATIONS];
  logic [31:0] expect_left_speed [MAX_ITERATIONS];
  logic [31:0] expect_right_speed [MAX_ITERATIONS];

  initial begin
    string path;
    int file;
    int kind;
    int stage;
    int parity;
    int last;
    logic [31:0] lambda_0;
    logic [31:0] lambda_1;
    logic [31:0] half_0;
    logic [31:0] half_1;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    file = $fopen(path, "r");
    void'($fscanf(file, "%d %h %h %h %h %h %h %h", iterations, gamma, gm1, igm1, lambda_0, lambda_1,
                  half_0, half_1));
    lambda = {lambda_1, lambda_0};
    lambda_half = {half_1, half_0};
    for (int i = 0; i < iterations; i++) begin
      void'($fscanf(file, "%d %d %d %d %h %h %h %h %h %h %h %h %h %h", kind, stage, parity, last,
                    row_left[i], row_right[i], slope_left[i], slope_right[i], row_own[i], row_cons[i],
                    expect_prim[i], expect_cons[i], expect_left_speed[i], expect_right_speed[i]));
      desc[i].kind = kind_t'(kind);
      desc[i].stage = stage[0];
      desc[i].parity = parity[0];
      desc[i].last = last[0];
    end
    $fclose(file);
  end

  // CLOCK, STALLS
  int stall_percent;
  int cycles;
  int errors;
  int checked_prim;
  int checked_cons;
  int checked_wave;

  always #5 clk = !clk;

  initial begin
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

  always_ff @(posedge clk) begin
    advance <= rst_n && ($urandom_range(99) >= stall_percent);
  end

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK(solver_clk),
    .ENA(advance || !rst_n),
    .SE(1'b0),
    .CLK(clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (advance) begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  // ITERATIONS: the lane takes one at its frame start
  int frame;
  logic frame_start;

  assign frame_start = advance && frame_cycle == 5'(LANE_OFFSET[INDEX] + 31);
  assign desc_in = frame + 1 < iterations && frame + 1 >= 0 ? desc[frame + 1] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= -1;
    end else if (frame_start) begin
      frame <= frame + 1;
    end
  end

  // SRAM SLOTS OF THIS LANE
  logic [2:0][1:0] slot_master;
  logic [2:0][1:0] slot_lane;
  logic [2:0] slot_write;
  logic [2:0][1:0] slot_side;
  logic [2:0][2:0] slot_age;
  logic [2:0] slot_last;

  tile_seq_slots u_slots (
    .cycle(frame_cycle),
    .master(slot_master),
    .lane(slot_lane),
    .write(slot_write),
    .side(slot_side),
    .age(slot_age),
    .last(slot_last)
  );

  logic [2:0][127:0] slot_row;
  logic [2:0] slot_read;
  logic [1:0][2:0][127:0] pipe_row;
  logic [1:0][2:0] pipe_read;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      int i;
      i = frame - int'(slot_age[m]);
      slot_read[m] = 1'b0;
      slot_row[m] = '0;
      if (slot_master[m] == 2'd1 && slot_lane[m] == 2'(INDEX) && !slot_write[m] && i >= 0 && i < iterations) begin
        slot_read[m] = 1'b1;
        case (m)
          0: slot_row[m] = slot_side[m] == 2'd0 ? row_left[i] : slot_side[m] == 2'd1 ? row_right[i] : row_own[i];
          1: slot_row[m] = slot_side[m] == 2'd0 ? slope_left[i] : slope_right[i];
          default: slot_row[m] = row_cons[i];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pipe_row <= {pipe_row[0], slot_row};
      pipe_read <= {pipe_read[0], slot_read};
    end
  end

  assign capture = pipe_read[1];
  assign return_row = pipe_row[1];

  // SHARED UNIT BEHIND ITS ISSUE REGISTER
  logic issue_valid;
  shared_op_t issue_op;
  logic [31:0] issue_x;
  logic [31:0] issue_y;

  always_ff @(posedge clk) begin
    issue_valid <= shared_valid;
    issue_op <= shared_op_t'(shared_op);
    issue_x <= shared_x;
    issue_y <= shared_y;
  end

  rcp_sqrt #(
    .TAG(3)
  ) u_shared (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .op(issue_op),
    .x(issue_x),
    .y(issue_y),
    .gamma(gamma),
    .issue_tag(3'(INDEX)),
    .result_valid(result_valid),
    .result(result),
    .result_tag(result_tag)
  );

  lane #(
    .INDEX(INDEX)
  ) dut (
    .clk(solver_clk),
    .core_clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .reset_active(!rst_n),
    .test_mode(1'b0),
    .virus(1'b0),
    .frame_cycle(frame_cycle),
    .desc_in(desc_in),
    .gm1(gm1),
    .igm1(igm1),
    .lambda(lambda),
    .lambda_half(lambda_half),
    .lambda_valid(2'b11),
    .capture(capture),
    .return_row(return_row),
    .prim_wdata(prim_wdata),
    .cons_wdata(cons_wdata),
    .shared_valid(shared_valid),
    .shared_op(shared_op),
    .shared_x(shared_x),
    .shared_y(shared_y),
    .result_valid(result_valid && result_tag == 3'(INDEX)),
    .result(result),
    .wave_valid(wave_valid),
    .wave_end(wave_end),
    .wave_parity(wave_parity),
    .wave_stage(wave_stage),
    .wave_value(wave_value),
    .lam_request(lam_request),
    .lam_parity(lam_parity),
    .lam_request_next(),
    .lam_parity_next(),
    .cons_stage(cons_stage)
  );

  // CHECKS AT THE WRITE SLOTS AND ON THE WAVE PORT
  int wave_count [MAX_ITERATIONS];

  always_ff @(posedge clk) begin
    if (rst_n && advance) begin
      for (int m = 0; m < 3; m += 2) begin
        int i;
        i = frame - int'(slot_age[m]);
        if (slot_master[m] == 2'd1 && slot_lane[m] == 2'(INDEX) && slot_write[m] && i >= 0 && i < iterations &&
            desc[i].kind == KIND_CELL) begin
          if (m == 0) begin
            checked_prim++;
            if (prim_wdata[95:0] != expect_prim[i][95:0] || prim_wdata[127:96] != row_own[i][127:96]) begin
              errors++;
              $display("iteration %0d: primitive row %h, expected %h", i, prim_wdata, {row_own[i][127:96], expect_prim[i][95:0]});
            end
          end else begin
            checked_cons++;
            if (cons_wdata[95:0] != expect_cons[i][95:0] || cons_wdata[127:96] != row_cons[i][127:96]) begin
              errors++;
              $display("iteration %0d: conservative row %h, expected %h", i, cons_wdata, {row_cons[i][127:96], expect_cons[i][95:0]});
            end
          end
        end
      end
      if (wave_valid) begin
        int i;
        // the wave port carries SL and SR of the oldest iteration still missing one
        i = 0;
        while (i < iterations && (wave_count[i] == 2 || desc[i].kind == KIND_IDLE)) begin
          i++;
        end
        checked_wave++;
        if (wave_value != expect_left_speed[i] && wave_value != expect_right_speed[i]) begin
          errors++;
          $display("iteration %0d: wave speed %h, expected %h or %h", i, wave_value, expect_left_speed[i],
                   expect_right_speed[i]);
        end
        wave_count[i] <= wave_count[i] + 1;
      end
    end
  end

  initial begin
    errors = 0;
    for (int i = 0; i < MAX_ITERATIONS; i++) begin
      wave_count[i] = 0;
    end
    wait (rst_n);
    while (frame < iterations + AGES + 1) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        $display("watchdog");
        errors++;
        break;
      end
    end
    $display("lane %0d: %0d primitive rows, %0d conservative rows, %0d wave speeds checked, %0d errors",
             INDEX, checked_prim, checked_cons, checked_wave, errors);
    if (errors == 0 && checked_prim > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
