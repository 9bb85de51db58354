Bench runs of the recovery from an error stop without a core reset. The
nonphysical run goes on with a stage-2 error late in step 1, the host's SPEED
write and a run of the small case, then feeds an end from partner end 31 and
from end 0 and compares the two. The uneven run recovers from its own error
stop and from a stage-2 error early in step 1. Each run of the small case
after a recovery must give the model's output.

--- a/tb/fvs_tb.sv
+++ b/tb/fvs_tb.sv
@@ -1727,12 +1727,16 @@
     if (name == "nonphysical") begin
       after_error_stop();
       test_mbist(fault_tile);
+      recover_after_errors();
     end
     if (name == "uneven") begin
       rows_behind_speed_pass();
+      run_after_uneven();
     end
   endtask
 
+  `include "fvs_tb_recovery.svh"
+
   // MAIN
   initial begin
     string fault;
--- /dev/null
+++ b/tb/fvs_tb_recovery.svh
@@ -0,0 +1,278 @@
+  // RECOVERY AFTER AN ERROR STOP
+  // The cut-down boundary-jump case below fails in tile 5 in stage 2 of step 1, while stage 1 of step 2
+  // is queued. At C = 2.4 only row 30 fails, after the dt of step 2 has gone out. At C = 2.5 row 1 fails
+  // too, long before that dt. The model gives both, and the words are fp32 C * dx at dx = 0.005.
+  localparam logic [31:0] CFL_DX_LATE_ERROR = 32'h3c44_9ba6;
+  localparam logic [31:0] CFL_DX_EARLY_ERROR = 32'h3c4c_cccc;
+  localparam logic [5:0]  ERROR_RUN_FLAGS = 6'h20;
+  localparam int ERROR_RUN_STEPS = 4;             // the case's three banks and one more, which no reader takes
+  localparam int RECOVERY_BUSY_CYCLES = 2000;     // from the SPEED write, far above a 256-cell speed pass
+  localparam int RECOVERY_RUN_STEPS = 4;          // step lengths that a run may take to end
+  localparam int OUTSIDE_PARTNER = 31;            // a partner end that names no runner end
+  localparam int PARTNER_TEST_END = 11;           // tile 2 end 3, a partner end in the small case
+
+  // OUTPUT RECORDER
+  bit           recording = 1'b0;
+  bit           output_header_next = 1'b1;
+  bit           output_end_state = 1'b0;
+  logic [128:0] recorded [$];
+
+  always @(posedge link_clk) begin
+    if (!link_rst_n) begin
+      output_header_next = 1'b1;
+    end
+    else if (armed && host_out_valid && host_out_ready) begin
+      if (output_header_next) begin
+        output_end_state = host_out_data[127:124] == PKT_END_STATE;
+      end
+      if (recording && output_end_state) begin
+        recorded.push_back({host_out_last, host_out_data});
+      end
+      output_header_next = host_out_last;
+    end
+  end
+
+  // CASE LINES
+  function automatic int find_packet_line(logic [3:0] kind, int occurrence);
+    bit header_next;
+    int found;
+    header_next = 1'b1;
+    found = 0;
+    for (int i = 0; i < case_in_count; i++) begin
+      if (header_next && case_in[i][127:124] == kind) begin
+        if (found == occurrence) begin
+          return i;
+        end
+        found++;
+      end
+      header_next = case_in[i][128 + FLAG_LAST];
+    end
+    return -1;
+  endfunction
+
+  task automatic send_case_bank(int index);
+    int first;
+    first = find_packet_line(PKT_BOUNDARY, index);
+    assert (first >= 0)
+    else fail($sformatf("the case has no boundary packet %0d", index));
+    for (int i = first; i <= first + 24; i++) begin
+      send_beat(case_in[i][127:0], case_in[i][128 + FLAG_LAST]);
+    end
+  endtask
+
+  // CUT-DOWN BOUNDARY-JUMP CASE
+  // Tiles 0 to 4 keep the first cells of their intake runner, and tile 5 only its exhaust runner, moved
+  // to row 0 with a wall at end 0. This cuts the load and the step to a quarter and a half, and tile 5
+  // fails in the same rows of its exhaust runner as in the whole case.
+  localparam int SHORT_CELLS = 8;
+  localparam int EXHAUST_FIRST = 32;
+  localparam int EXHAUST_CELLS = 32;
+  localparam int EXHAUST_TILE = 5;
+  localparam logic [7:0] TILE_AREA_A = 8'h06;
+  localparam logic [7:0] TILE_AREA_B = 8'h07;
+  localparam logic [7:0] TILE_END_KIND = 8'h08;
+
+  task automatic send_short_configuration(logic [31:0] cfl_dx);
+    logic [127:0] beat;
+    int tile;
+    int cells;
+    int first;
+    int line;
+    int stop;
+    stop = find_boundary_line();
+    line = 0;
+    while (line < stop) begin
+      beat = case_in[line][127:0];
+      tile = beat[123:120];
+      cells = (tile == EXHAUST_TILE) ? EXHAUST_CELLS : SHORT_CELLS;
+      first = (tile == EXHAUST_TILE) ? EXHAUST_FIRST : 0;
+
+      // rows of one runner
+      if (beat[127:124] == PKT_ROW_WRITE && tile < 6) begin
+        assert (beat[111:104] == 8'd0 && beat[95:80] >= 16'(first + cells))
+        else fail($sformatf("row write %h does not hold the rows to keep", beat));
+        send_beat(header(PKT_ROW_WRITE, tile[3:0], beat[119:112], 8'd0, 16'(cells), 32'd0), 1'b0);
+        for (int row = 0; row < cells; row++) begin
+          send_beat(case_in[line + 1 + first + row][127:0], row == cells - 1);
+        end
+        line += 1 + beat[95:80];
+        continue;
+      end
+
+      // registers
+      if (beat[127:124] == PKT_REG_WRITE && beat[123:120] == TARGET_TOP) begin
+        if (beat[119:112] == TOP_CFL_DX) begin
+          beat[31:0] = cfl_dx;
+        end
+        if (beat[119:112] == TOP_STEPS) begin
+          beat[31:0] = ERROR_RUN_STEPS;
+        end
+        if (beat[119:112] == TOP_GHOST_SRC + 8'(4 * EXHAUST_TILE)) begin
+          beat[31:0] = 32'd1;                   // wall
+        end
+      end
+      if (beat[127:124] == PKT_REG_WRITE && tile < 6) begin
+        if (beat[119:112] == TILE_CELLS || beat[119:112] == TILE_SPLIT) begin
+          beat[31:0] = cells;
+        end
+        if (tile == EXHAUST_TILE && beat[119:112] == TILE_AREA_A) begin
+          beat[31:0] = tile_written[EXHAUST_TILE][TILE_AREA_B];
+        end
+        if (tile == EXHAUST_TILE && beat[119:112] == TILE_END_KIND) begin
+          beat[31:0] = 32'd1;                   // end 0 a wall, end 3 the host
+        end
+      end
+      assert (case_in[line][128 + FLAG_LAST])
+      else fail($sformatf("configuration packet %h has a payload", beat));
+      send_beat(beat, 1'b1);
+      line++;
+    end
+  endtask
+
+  // ERROR RUN
+  task automatic wait_run_end(string what);
+    longint limit;
+    limit = core_cycle + RECOVERY_RUN_STEPS * step_estimate();
+    while (runs_done < runs_started) begin
+      @(posedge core_clk);
+      if (core_cycle > limit) begin
+        fail($sformatf("%s: no sched_done within %0d cycles", what, RECOVERY_RUN_STEPS * step_estimate()));
+      end
+    end
+  endtask
+
+  // Step 0's end states, then the error packet. The bank of step 3 is loaded during step 1 and is still
+  // there when the run ends.
+  task automatic error_run(string what, logic [31:0] cfl_dx);
+    int id;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    load_case("boundary_jump");
+    clear_expected();
+    send_short_configuration(cfl_dx);
+    send_case_bank(0);
+    void'(expect_capture(PKT_END_STATE, 25));
+    id = expect_capture(PKT_ERROR, 1);
+    pulse_start();
+    send_case_bank(1);
+    send_case_bank(2);
+    send_case_bank(2);
+    wait_run_end(what);
+    wait_expected();
+    $display("%s: error packet %h", what, packet_header[id][31:0]);
+    assert (packet_header[id][8] == 1'b0 && packet_header[id][5:0] == ERROR_RUN_FLAGS)
+    else fail($sformatf("%s: error packet %h, want tile flags %h", what, packet_header[id][31:0],
+                        ERROR_RUN_FLAGS));
+
+    // A boundary packet before the SPEED write must be thrown away, uncounted. Were it kept, the next
+    // run would take it for its step 0 and miss the model's end states.
+    read_register(TARGET_TOP, TOP_STATUS, status_before);
+    send_case_bank(2);
+    wait_sent();
+    read_register(TARGET_TOP, TOP_STATUS, status_after);
+    assert (status_after == status_before && status_before[9] == 1'b0)
+    else fail($sformatf("%s: STATUS %h after a boundary packet, %h before", what, status_after, status_before));
+  endtask
+
+  // HOST RECOVERY
+  // Busy is polled before any row or register is written again, since a tile ignores a register write
+  // while its speed pass runs.
+  task automatic recover(string what);
+    logic [31:0] status;
+    longint limit;
+    write_register(TARGET_TILES, TILE_SPEED, 32'd0);
+    wait_sent();
+    limit = core_cycle + RECOVERY_BUSY_CYCLES;
+    for (int tile = 0; tile < 6; tile++) begin
+      do begin
+        read_register(tile[3:0], TILE_STATUS, status);
+        if (status[1] && core_cycle > limit) begin
+          fail($sformatf("%s: tile %0d still busy %0d cycles after the SPEED write, STATUS %h", what, tile,
+                         RECOVERY_BUSY_CYCLES, status));
+        end
+      end while (status[1]);
+      assert (status[0] == 1'b0)
+      else fail($sformatf("%s: tile %0d STATUS %h after the SPEED write", what, tile, status));
+    end
+    check_status_idle($sformatf("after the recovery from the %s", what));
+    $display("%s: every tile idle and clear %0d cycles after the SPEED write", what,
+             core_cycle - limit + RECOVERY_BUSY_CYCLES);
+  endtask
+
+  // PARTNER END OUTSIDE THE TABLE
+  // One step of the small case with end 11 fed from another end. Its dt is DT_MAX, so the end states of
+  // tile 2 repeat as long as tiles 0 and 2 start from their rows as loaded.
+  task automatic partner_run(int partner, output logic [128:0] beats [$]);
+    logic [31:0] source;
+    logic [31:0] value;
+    int id;
+    source = {15'd0, 1'b0, 3'd0, 5'(partner), 6'd0, 2'd2};
+    resend_configuration(6'h05);
+    write_register(TARGET_TOP, TOP_GHOST_SRC + 8'(PARTNER_TEST_END), source);
+    write_register(TARGET_TOP, TOP_STEPS, 32'd1);
+    read_register(TARGET_TOP, TOP_GHOST_SRC + 8'(PARTNER_TEST_END), value);
+    assert (value == source)
+    else fail($sformatf("GHOST_SRC of end %0d reads %h, written %h", PARTNER_TEST_END, value, source));
+    send_case_bank(0);
+    id = expect_capture(PKT_END_STATE, 25);
+    recorded.delete();
+    recording = 1'b1;
+    pulse_start();
+    wait_run_end($sformatf("run with partner end %0d at end %0d", partner, PARTNER_TEST_END));
+    while (!packet_received[id]) begin
+      @(posedge link_clk);
+    end
+    recording = 1'b0;
+    beats = recorded;
+  endtask
+
+  // partner end 31 against end 0
+  task automatic partner_outside_table();
+    logic [128:0] reference [$];
+    logic [128:0] beats [$];
+    partner_run(0, reference);
+    partner_run(OUTSIDE_PARTNER, beats);
+    assert (reference.size() == 25 && beats.size() == 25)
+    else fail($sformatf("end-states packets of %0d and %0d beats", reference.size(), beats.size()));
+    for (int beat = 0; beat < 25; beat++) begin
+      assert (beats[beat] == reference[beat] || (beat > 0 && (beat - 1) / 4 != PARTNER_TEST_END / 4))
+      else fail($sformatf("partner end %0d at end %0d, end-states beat %0d: %h, with end 0 %h", OUTSIDE_PARTNER,
+                          PARTNER_TEST_END, beat, beats[beat], reference[beat]));
+    end
+  endtask
+
+  // RUNS
+  // The case's final reads go out together once the run has ended, which saves a quiet wait after each.
+  task automatic run_case_quickly(string name);
+    int wait_line;
+    load_case(name);
+    wait_line = find_wait_line(find_start_line());
+    drive_case(0, wait_line);
+    wait_sent();
+    wait_runs();
+    for (int i = wait_line; i < case_in_count; i++) begin
+      send_beat(case_in[i][127:0], case_in[i][128 + FLAG_LAST]);
+    end
+    settle();
+    assert (outstanding() == 0)
+    else fail("expected output missing");
+  endtask
+
+  // Each run of the small case follows an error stop without a core reset, and must give the model's
+  // output.
+  task automatic recover_after_errors();
+    gap_percent = 0;                            // no input gaps from here, to keep the run short
+    reset_core();                               // the CFL error of the test before
+    error_run("late stage-2 error", CFL_DX_LATE_ERROR);
+    recover("late stage-2 error");
+    run_case_quickly("small");
+    partner_outside_table();
+  endtask
+
+  task automatic run_after_uneven();
+    recover("uneven error stop");
+    run_case_quickly("small");
+    error_run("early stage-2 error", CFL_DX_EARLY_ERROR);
+    recover("early stage-2 error");
+    run_case_quickly("small");
+  endtask
