`timescale 1ns/1ps

module fvs_tb;

  import fvs_tb_pkg::*;

  // RESET LENGTHS AND MARGINS
  // Minimum low times in cycles of each clock, from the specification (Reset).
  localparam int CORE_RESET_CORE_CYCLES = 20;
  localparam int CORE_RESET_LINK_CYCLES = 10;
  localparam int LINK_RESET_CORE_CYCLES = 20;
  localparam int LINK_RESET_LINK_CYCLES = 10;

  // A reset pin holds the link side after at most three link cycles of synchronizer, so the port
  // checks start on the fifth link edge after the pin falls.
  localparam int RESET_GRACE = 5;

  localparam int QUIET_CYCLES = 200;        // link cycles without output that end a wait
  localparam int START_SETTLE = 64;         // core cycles from the last accepted beat to sched_start
  localparam int IDLE_STEPS = 6;            // full-tile steps without progress before the watchdog fires
  localparam int MAX_BEATS = 16384;
  localparam int BIST_HOLD_CYCLES = 3200;   // a quarter longer than the March test
  localparam int EARLY_ROWS = 8;            // rows read back while a run is active
  localparam int LATE_BANK_CYCLES = 3000;   // hold on the last boundary packet of a run
  localparam int LATE_BANK_STALL = 256;     // stall cycles allowed in the step of a held packet
  localparam int STOP_ACCESS_MARGIN = 100;  // core cycles from an access's last beat to sched_done
  localparam int SPEED_BUSY_CYCLES = 2000;  // from a SPEED write to every tile idle

  // PORTS
  logic         core_clk;
  logic         link_clk;
  logic         core_rst_n;
  logic         link_rst_n;
  logic         host_in_valid = 1'b0;
  logic         host_in_ready;
  logic [127:0] host_in_data = '0;
  logic         host_in_last = 1'b0;
  logic         host_out_valid;
  logic         host_out_ready = 1'b0;
  logic [127:0] host_out_data;
  logic         host_out_last;
  logic         sched_start = 1'b0;
  logic         sched_done;
  logic         scan_en;
  logic         test_mode;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  fvs_top dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .host_in_data  (host_in_data),
    .host_in_last  (host_in_last),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .host_out_data (host_out_data),
    .host_out_last (host_out_last),
    .sched_start   (sched_start),
    .sched_done    (sched_done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  real   core_period_ns = 0.952;
  int    gap_percent = 0;
  int    stall_percent = 0;
  int    seed = 1;
  bit    trace = 1'b0;
  int    reset_line = -1;                   // core reset before this input line of a case
  int    reset_cycles = -1;                 // core cycles after the last sched_start, else once settled

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Link edges fall between core edges at a phase that drifts, since the periods are unrelated.
  initial begin
    link_clk = 1'b0;
    #0.377;
    forever begin
      #1.0;
      link_clk = ~link_clk;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // FAILURE
  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endfunction

  // RESET TRACKING
  bit armed = 1'b0;                         // port checks and monitor on, after the first reset
  int core_pin_low = 0;                     // link cycles with core_rst_n low
  int link_pin_low = 0;
  int core_pin_low_core = 0;                // core cycles with core_rst_n low
  bit core_pin_was_low = 1'b0;
  bit link_pin_was_low = 1'b0;

  always @(posedge link_clk) begin
    core_pin_low <= core_rst_n ? 0 : core_pin_low + 1;
    link_pin_low <= link_rst_n ? 0 : link_pin_low + 1;
    core_pin_was_low <= !core_rst_n;
    link_pin_was_low <= !link_rst_n;
  end

  always @(posedge core_clk) begin
    core_pin_low_core <= core_rst_n ? 0 : core_pin_low_core + 1;
  end

  wire reset_settled = (core_pin_low >= RESET_GRACE) || (link_pin_low >= RESET_GRACE);
  wire any_pin_low = !core_rst_n || !link_rst_n || core_pin_was_low || link_pin_was_low;

  // STREAM PROTOCOL CHECKS
  logic         out_waiting = 1'b0;
  logic [128:0] out_waiting_beat = '0;

  always @(posedge link_clk) begin
    if (armed) begin
      assert (!(reset_settled && host_in_ready))
      else fail("host_in_ready high while a reset is asserted");

      assert (!(reset_settled && host_out_valid))
      else fail("host_out_valid high while a reset is asserted");

      assert (!(link_pin_low >= RESET_GRACE && host_out_valid && host_out_ready))
      else fail("output beat taken during the link reset");

      if (out_waiting && !any_pin_low) begin
        assert (host_out_valid)
        else fail("host_out_valid fell before its beat was taken");
        assert ({host_out_last, host_out_data} == out_waiting_beat)
        else fail($sformatf("host_out beat changed while waiting: %h then %h", out_waiting_beat,
                            {host_out_last, host_out_data}));
      end
    end
    out_waiting <= armed && host_out_valid && !host_out_ready;
    out_waiting_beat <= {host_out_last, host_out_data};
  end

  // SCHEDULER HANDSHAKE
  int  runs_started = 0;
  int  runs_done = 0;
  bit  done_previous = 1'b0;
  longint start_cycle = 0;

  always @(posedge core_clk) begin
    if (armed && core_rst_n && core_pin_low_core == 0) begin
      if (sched_done) begin
        assert (!done_previous)
        else fail("sched_done high for more than one cycle");
        if (!done_previous) begin
          assert (runs_done < runs_started)
          else fail("sched_done without a run");
          runs_done = runs_done + 1;
          $display("run %0d done after %0d cycles", runs_done, core_cycle - start_cycle);
        end
      end
    end
    done_previous <= sched_done;
  end

  // PROGRESS WATCHDOG
  // The limit starts at the one-lane length and is set from the ID register's lane count once it is read.
  longint last_progress = 0;
  bit     watchdog_hold = 1'b0;             // set while the bench waits on purpose
  int     idle_limit = IDLE_STEPS * 64 * 258;

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    if (watchdog_hold || sched_done) begin
      last_progress = core_cycle;
    end
    else if (armed && core_cycle - last_progress > idle_limit) begin
      fail($sformatf("no progress for %0d core cycles", idle_limit));
    end
  end

  initial begin
    real limit_ns;
    limit_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog: run longer than its time limit");
  end

  // EXPECTED OUTPUT
  // Each expected packet is compared beat for beat. Packets are matched per type, in order within a
  // type: an end-states packet and the answer to a request issued near a step's end may leave the
  // chip in either order, and only the order within a type is fixed by the interface. A packet
  // expected first answers a request made while the case's own requests of its type still wait
  // in the queue behind later waits.
  logic [128:0] expect_beat [$];
  int           packet_first [$];
  int           packet_beats [$];
  bit           packet_optional [$];
  bit           packet_capture [$];        // any content of its type, kept for the test to read
  logic [127:0] packet_mask [$];           // header bits compared
  bit           packet_received [$];
  logic [127:0] packet_header [$];         // header as received
  int           pending [16][$];
  bit           skip_allowed [16];

  function automatic int expect_packet(logic [128:0] beats [$], bit optional, logic [127:0] mask,
                                       bit first = 1'b0);
    int id;
    id = packet_first.size();
    packet_first.push_back(expect_beat.size());
    packet_beats.push_back(beats.size());
    packet_optional.push_back(optional);
    packet_capture.push_back(1'b0);
    packet_mask.push_back(mask);
    packet_received.push_back(1'b0);
    packet_header.push_back('0);
    foreach (beats[i]) begin
      expect_beat.push_back(beats[i]);
    end
    if (first) begin
      pending[beats[0][127:124]].push_front(id);
    end
    else begin
      pending[beats[0][127:124]].push_back(id);
    end
    return id;
  endfunction

  function automatic int expect_capture(logic [3:0] kind, int beats, bit first = 1'b0);
    int id;
    id = packet_first.size();
    packet_first.push_back(expect_beat.size());
    packet_beats.push_back(beats);
    packet_optional.push_back(1'b0);
    packet_capture.push_back(1'b1);
    packet_mask.push_back('0);
    packet_received.push_back(1'b0);
    packet_header.push_back('0);
    if (first) begin
      pending[kind].push_front(id);
    end
    else begin
      pending[kind].push_back(id);
    end
    return id;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int kind = 0; kind < 16; kind++) begin
      for (int i = 0; i < pending[kind].size(); i++) begin
        if (!packet_optional[pending[kind][i]]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void clear_expected();
    for (int kind = 0; kind < 16; kind++) begin
      pending[kind].delete();
      skip_allowed[kind] = 1'b0;
    end
  endfunction

  function automatic bit header_matches(int id, logic [127:0] beat);
    if (packet_capture[id]) begin
      return 1'b1;
    end
    return ((beat ^ expect_beat[packet_first[id]][127:0]) & packet_mask[id]) == '0;
  endfunction

  // OUTPUT MONITOR
  bit     hold_output = 1'b0;
  bit     rows_after_run = 1'b0;          // row data must not leave while a run is active
  bit     assembling = 1'b0;
  bit     cut_open = 1'b0;
  int     current_packet = -1;
  int     beat_index = 0;
  int     beats_received = 0;
  int     closures = 0;
  int     packets_lost = 0;
  int     errors_received = 0;
  longint end_state_cycles [$];

  function automatic int select_packet(logic [127:0] beat);
    logic [3:0] kind;
    int found;
    kind = beat[127:124];
    found = -1;
    for (int i = 0; i < pending[kind].size(); i++) begin
      if (header_matches(pending[kind][i], beat)) begin
        found = i;
        break;
      end
      if (!(packet_optional[pending[kind][i]] || skip_allowed[kind])) begin
        break;
      end
    end
    skip_allowed[kind] = 1'b0;
    if (found < 0) begin
      if (pending[kind].size() == 0) begin
        return -1;
      end
      return pending[kind].pop_front();
    end
    for (int i = 0; i < found; i++) begin
      if (!packet_optional[pending[kind][0]]) begin
        $display("note: packet of type %0d lost across a link reset", kind);
        packets_lost++;
      end
      void'(pending[kind].pop_front());
    end
    return pending[kind].pop_front();
  endfunction

  function automatic void take_beat(logic [128:0] beat);
    int id;
    logic [128:0] wanted;
    beats_received++;
    progress();
    if (trace) begin
      $display("%0.3f out %0d_%h", $realtime, beat[128], beat[127:0]);
    end

    // Closing beat of a packet cut by a core reset
    if (assembling && cut_open && beat == {1'b1, 128'b0}) begin
      $display("output packet of type %0d closed after %0d beats by the core reset",
               expect_beat[packet_first[current_packet]][127:124], beat_index);
      closures++;
      assembling = 1'b0;
      cut_open = 1'b0;
      return;
    end

    if (!assembling) begin
      id = select_packet(beat[127:0]);
      if (id < 0) begin
        fail($sformatf("unexpected output packet of type %0d, header %h", beat[127:124], beat[127:0]));
        return;
      end
      current_packet = id;
      beat_index = 0;
      assembling = 1'b1;
      packet_header[id] = beat[127:0];
      if (beat[127:124] == PKT_END_STATE) begin
        end_state_cycles.push_back(core_cycle);
      end
      if (beat[127:124] == PKT_ERROR) begin
        errors_received++;
      end
      if (beat[127:124] == PKT_ROW_DATA && rows_after_run) begin
        assert (runs_done == runs_started)
        else fail("row read answered while the run was active");
      end
    end
    id = current_packet;

    if (!packet_capture[id]) begin
      wanted = expect_beat[packet_first[id] + beat_index];
      if (beat_index == 0) begin
        if (!header_matches(id, beat[127:0]) || beat[128] != wanted[128]) begin
          fail($sformatf("output header mismatch: expected %h, got %h (last %0d, expected %0d)",
                         wanted[127:0], beat[127:0], beat[128], wanted[128]));
        end
      end
      else if (beat != wanted && cut_open) begin
        fail($sformatf("output packet cut by the core reset went on with %0d_%h, not a zero closing beat",
                       beat[128], beat[127:0]));
      end
      else if (beat != wanted) begin
        fail($sformatf("output packet of type %0d, beat %0d: expected %0d_%h, got %0d_%h",
                       expect_beat[packet_first[id]][127:124], beat_index, wanted[128], wanted[127:0],
                       beat[128], beat[127:0]));
      end
    end
    else if (packet_beats[id] > 0 && beat[128] != (beat_index == packet_beats[id] - 1)) begin
      fail($sformatf("packet of type %0d has a last flag on beat %0d", packet_header[id][127:124],
                     beat_index));
    end

    beat_index++;
    if (beat[128]) begin
      packet_received[id] = 1'b1;
      assembling = 1'b0;
      cut_open = 1'b0;
    end
  endfunction

  always @(posedge link_clk) begin
    if (armed) begin
      if (!link_rst_n) begin
        if (assembling) begin
          $display("output packet of type %0d cut by the link reset after %0d beats",
                   expect_beat[packet_first[current_packet]][127:124], beat_index);
          packets_lost++;
        end
        assembling = 1'b0;
        cut_open = 1'b0;
        for (int kind = 0; kind < 16; kind++) begin
          skip_allowed[kind] = 1'b1;
        end
      end
      else begin
        if (!core_rst_n && assembling) begin
          cut_open = 1'b1;
        end
        if (host_out_valid && host_out_ready) begin
          take_beat({host_out_last, host_out_data});
        end
      end
    end
    if (hold_output) begin
      host_out_ready <= 1'b0;
    end
    else if (stall_percent > 0) begin
      host_out_ready <= $urandom_range(99) >= stall_percent;
    end
    else begin
      host_out_ready <= 1'b1;
    end
  end

  // INPUT DRIVER
  // A non-blocking assignment in an initial block runs as a blocking one in Verilator, which races
  // the design's sampling. The input pins are therefore driven only by the clocked blocks below,
  // and tasks feed them through queues.
  logic [128:0] send_queue [$];
  int beats_queued = 0;
  int beats_sent = 0;                       // taken by the design, or given up
  bit abort_on_link_reset = 1'b0;           // the host gives up a packet that a link reset cuts
  bit send_aborted = 1'b0;

  always @(posedge link_clk) begin
    if (host_in_valid && host_in_ready) begin
      if (trace) begin
        $display("%0.3f in  %0d_%h", $realtime, host_in_last, host_in_data);
      end
      beats_sent++;
      progress();
    end
    if (abort_on_link_reset && !link_rst_n && link_pin_low == 0) begin
      beats_sent += send_queue.size() + ((host_in_valid && !host_in_ready) ? 1 : 0);
      send_queue.delete();
      send_aborted = 1'b1;
      host_in_valid <= 1'b0;
    end
    else if (!host_in_valid || host_in_ready) begin
      if (send_queue.size() > 0 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
        {host_in_last, host_in_data} <= send_queue.pop_front();
        host_in_valid <= 1'b1;
      end
      else begin
        host_in_valid <= 1'b0;
        host_in_data <= {$urandom, $urandom, $urandom, $urandom};
        host_in_last <= $urandom_range(1);
      end
    end
  end

  task automatic send_beat(logic [127:0] data, logic last);
    while (send_queue.size() > 2) begin
      @(posedge link_clk);
    end
    if (!send_aborted) begin
      send_queue.push_back({last, data});
      beats_queued++;
    end
  endtask

  task automatic wait_sent();
    while (beats_sent < beats_queued) begin
      @(posedge link_clk);
    end
  endtask

  task automatic send_packet(logic [127:0] head, logic [127:0] payload [$]);
    send_beat(head, payload.size() == 0);
    foreach (payload[i]) begin
      send_beat(payload[i], i == payload.size() - 1);
    end
  endtask

  task automatic write_register(logic [3:0] target, logic [7:0] address, logic [31:0] value);
    logic [127:0] none [$];
    send_packet(header(PKT_REG_WRITE, target, address, 8'd0, 16'd0, value), none);
  endtask

  task automatic write_rows(int tile, int memory, int first, logic [127:0] rows [$]);
    send_packet(header(PKT_ROW_WRITE, tile[3:0], memory[7:0], first[7:0], rows.size(), 32'd0), rows);
  endtask

  // SCHEDULER START
  bit start_request = 1'b0;

  always @(posedge core_clk) begin
    sched_start <= start_request;
    if (start_request) begin
      start_request = 1'b0;
      start_cycle = core_cycle;
      runs_started++;
    end
  end

  task automatic pulse_start();
    wait_sent();
    repeat (START_SETTLE) @(posedge core_clk);
    start_request = 1'b1;
    while (start_request) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
  endtask

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge link_clk);
      quiet = host_out_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_runs();
    while (runs_done < runs_started) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_expected();
    while (outstanding() > 0) begin
      @(posedge link_clk);
    end
  endtask

  task automatic settle();
    wait_sent();
    wait_runs();
    wait_expected();
    wait_quiet();
  endtask

  // RESETS
  // Pins move at a random point between link edges, so each reset lands in a different
  // phase of the crossings.
  task automatic reset_pins(bit core, bit link, int core_cycles, int link_cycles);
    #(0.05 + 0.001 * $urandom_range(1900));
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (link) begin
      link_rst_n = 1'b0;
    end
    fork
      repeat (core_cycles) @(posedge core_clk);
      repeat (link_cycles) @(posedge link_clk);
    join
    @(posedge link_clk);
    #(0.05 + 0.001 * $urandom_range(1900));
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    progress();
  endtask

  // Input offered from here on waits for the end of the reset: the design may still take a beat
  // in the first cycles after a pin falls, before its synchronizers pass the reset on.
  task automatic wait_reset_settled();
    while (!reset_settled) begin
      @(posedge link_clk);
    end
  endtask

  task automatic reset_core();
    $display("core reset at %0.3f ns", $realtime);
    reset_pins(1'b1, 1'b0, CORE_RESET_CORE_CYCLES, CORE_RESET_LINK_CYCLES);
  endtask

  task automatic reset_link();
    $display("link reset at %0.3f ns", $realtime);
    reset_pins(1'b0, 1'b1, LINK_RESET_CORE_CYCLES, LINK_RESET_LINK_CYCLES);
  endtask

  task automatic reset_both(int scale);
    int core_cycles;
    int link_cycles;
    core_cycles = scale * ((CORE_RESET_CORE_CYCLES > LINK_RESET_CORE_CYCLES) ? CORE_RESET_CORE_CYCLES
                                                                          : LINK_RESET_CORE_CYCLES);
    link_cycles = scale * ((CORE_RESET_LINK_CYCLES > LINK_RESET_LINK_CYCLES) ? CORE_RESET_LINK_CYCLES
                                                                          : LINK_RESET_LINK_CYCLES);
    $display("core and link reset at %0.3f ns", $realtime);
    reset_pins(1'b1, 1'b1, core_cycles, link_cycles);
  endtask

  // The bench judges nothing before the first reset has reached the ports.
  task automatic first_reset(int scale);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    fork
      begin
        wait (core_pin_low >= RESET_GRACE && link_pin_low >= RESET_GRACE);
        armed = 1'b1;
      end
    join_none
    reset_both(scale);
    $asserton;
  endtask

  // REGISTER ACCESS
  task automatic read_register(logic [3:0] target, logic [7:0] address, output logic [31:0] value,
                               input bit first = 1'b0);
    int id;
    logic [127:0] none [$];
    id = expect_capture(PKT_REG_DATA, 1, first);
    send_packet(header(PKT_REG_READ, target, address, 8'd0, 16'd0, 32'd0), none);
    while (!packet_received[id]) begin
      @(posedge link_clk);
    end
    value = packet_header[id][31:0];
  endtask

  // Expects the answer of a register read whose value is known: type and immediate are compared.
  function automatic int expect_register(logic [31:0] value, bit optional);
    logic [128:0] beats [$];
    beats.push_back({1'b1, header(PKT_REG_DATA, 4'd0, 8'd0, 8'd0, 16'd0, value)});
    return expect_packet(beats, optional, {4'hf, 92'd0, 32'hffff_ffff});
  endfunction

  function automatic int expect_rows(logic [127:0] request, logic [127:0] rows [$]);
    logic [128:0] beats [$];
    logic [127:0] answer;
    answer = request;
    answer[127:124] = PKT_ROW_DATA;
    beats.push_back({rows.size() == 0, answer});
    foreach (rows[i]) begin
      beats.push_back({i == rows.size() - 1, rows[i]});
    end
    return expect_packet(beats, 1'b0, '1);
  endfunction

  logic [31:0] id_value = '0;
  int          lanes = 0;

  task automatic check_id();
    read_register(TARGET_TOP, TOP_ID, id_value);
    lanes = id_value[27:24];
    assert (id_value[31:28] == 4'd6 && id_value[23:12] == 12'd256 && id_value[11:0] == 12'd1
            && lanes >= 1 && lanes <= 3)
    else fail($sformatf("ID register reads %h", id_value));
    idle_limit = IDLE_STEPS * 64 * (256 / lanes + 2);
  endtask

  task automatic check_status_idle(string when);
    logic [31:0] status;
    read_register(TARGET_TOP, TOP_STATUS, status);
    assert (status[9] == 1'b0 && status[8] == 1'b0 && status[5:0] == 6'd0)
    else fail($sformatf("STATUS reads %h %s", status, when));
  endtask

  // CASES
  logic [131:0] case_in [MAX_BEATS];
  logic [131:0] case_out [MAX_BEATS];
  int           case_in_count = 0;
  int           case_out_count = 0;
  int           meta_steps = 0;
  int           meta_cells = 0;
  int           meta_lanes = 0;
  int           meta_step_cycles = 0;
  logic [31:0]  top_written [256];          // register writes of the case, for readback
  bit           top_written_valid [256];
  logic [31:0]  tile_written [6][256];
  bit           tile_written_valid [6][256];

  function automatic void read_meta(string path);
    int    file;
    string line;
    string key;
    int    value;
    int    split;
    meta_steps = 0;
    meta_cells = 0;
    meta_lanes = 0;
    meta_step_cycles = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      split = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == "=") begin
          split = i;
          break;
        end
      end
      if (split > 0) begin
        key = line.substr(0, split - 1);
        value = line.substr(split + 1, line.len() - 1).atoi();
        if (key == "steps") meta_steps = value;
        if (key == "cells") meta_cells = value;
        if (key == "lanes") meta_lanes = value;
        if (key == "nominal_step_cycles") meta_step_cycles = value;
      end
    end
    $fclose(file);
  endfunction

  function automatic void note_register_write(logic [127:0] beat);
    int target;
    int address;
    target = beat[123:120];
    address = beat[119:112];
    if (target == TARGET_TOP) begin
      top_written[address] = beat[31:0];
      top_written_valid[address] = 1'b1;
    end
    for (int tile = 0; tile < 6; tile++) begin
      if (target == tile || target == TARGET_TILES) begin
        tile_written[tile][address] = beat[31:0];
        tile_written_valid[tile][address] = 1'b1;
      end
    end
  endfunction

  // Cycles of a step without stalls at one or two lanes: two stages of 32-cycle frames, each stage as long as the
  // lane with the most iterations. Other lane counts give 0.
  function automatic int frame_cycles(int cells, int split, int lane_count);
    int middle;
    int first;
    int second;
    if (lane_count == 1) begin
      return 64 * (1 + cells + ((split < cells) ? 1 : 0));
    end
    if (lane_count != 2) begin
      return 0;
    end
    middle = cells / 2;
    first = 1 + middle + ((split > 0 && split < middle) ? 1 : 0);
    second = 1 + cells - middle + ((split > middle && split < cells) ? 1 : 0);
    return 64 * ((first > second) ? first : second);
  endfunction

  function automatic int tile_frame_cycles(int tile);
    if (!tile_written_valid[tile][TILE_CELLS] || !tile_written_valid[tile][TILE_SPLIT]) begin
      return 0;
    end
    return frame_cycles(tile_written[tile][TILE_CELLS], tile_written[tile][TILE_SPLIT], lanes);
  endfunction

  function automatic int case_frame_cycles();
    int longest;
    longest = 0;
    for (int tile = 0; tile < 6; tile++) begin
      if (tile_frame_cycles(tile) > longest) begin
        longest = tile_frame_cycles(tile);
      end
    end
    return longest;
  endfunction

  // Loads a case and queues its expected packets.
  task automatic load_case(string name);
    string path;
    int    file;
    logic [128:0] beats [$];
    bit    header_next;
    path = {case_root, "/", name};
    foreach (case_in[i]) begin
      case_in[i] = {4'hf, 128'd0};
      case_out[i] = {4'hf, 128'd0};
    end
    file = $fopen({path, "/in.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no in.hex", path));
      return;
    end
    $fclose(file);
    $readmemh({path, "/in.hex"}, case_in);
    file = $fopen({path, "/out.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no out.hex", path));
      return;
    end
    $fclose(file);
    $readmemh({path, "/out.hex"}, case_out);
    read_meta({path, "/meta.txt"});
    assert (meta_lanes == lanes)
    else fail($sformatf("case %s is written for %0d lanes, the ID register gives %0d", name, meta_lanes, lanes));

    case_in_count = -1;
    header_next = 1'b1;
    for (int i = 0; i < 256; i++) begin
      top_written_valid[i] = 1'b0;
      for (int tile = 0; tile < 6; tile++) begin
        tile_written_valid[tile][i] = 1'b0;
      end
    end
    foreach (case_in[i]) begin
      if (case_in[i][131:128] == 4'hf) begin
        fail($sformatf("%s/in.hex has no end line", path));
        return;
      end
      if (case_in[i][128 + FLAG_END]) begin
        case_in_count = i;
        break;
      end
      if (header_next && case_in[i][127:124] == PKT_REG_WRITE) begin
        note_register_write(case_in[i][127:0]);
      end
      header_next = case_in[i][128 + FLAG_LAST];
    end

    case_out_count = 0;
    beats.delete();
    foreach (case_out[i]) begin
      if (case_out[i][131:128] == 4'hf) begin
        break;
      end
      case_out_count++;
      beats.push_back(case_out[i][128:0]);
      if (case_out[i][128]) begin
        void'(expect_packet(beats, 1'b0, '1));
        beats.delete();
      end
    end
    if (beats.size() != 0) begin
      fail($sformatf("%s/out.hex ends inside a packet", path));
    end
    assert (meta_step_cycles == case_frame_cycles())
    else fail($sformatf("case %s gives %0d cycles a step, its geometry %0d at %0d lanes", name, meta_step_cycles,
                        case_frame_cycles(), lanes));
    $display("case %s: %0d input beats, %0d output beats, %0d steps, %0d cells", name, case_in_count,
             case_out_count, meta_steps, meta_cells);
  endtask

  // Sends input lines first to stop - 1, with their waits and starts.
  task automatic drive_case(int first, int stop);
    logic [3:0] flags;
    for (int i = first; i < stop && i < case_in_count; i++) begin
      flags = case_in[i][131:128];
      if (flags[FLAG_WAIT]) begin
        wait_sent();
        wait_runs();
        wait_quiet();
      end
      send_beat(case_in[i][127:0], flags[FLAG_LAST]);
      if (flags[FLAG_START]) begin
        pulse_start();
      end
    end
  endtask

  function automatic int find_start_line();
    for (int i = 0; i < case_in_count; i++) begin
      if (case_in[i][128 + FLAG_START]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A core reset inside the case, once the bench has settled or during the last run. A run that the reset cuts
  // counts as ended, and the case expects none of its output.
  task automatic reset_in_case();
    wait_sent();
    if (reset_cycles < 0) begin
      wait_runs();
      wait_quiet();
    end
    else begin
      while (core_cycle < start_cycle + reset_cycles) begin
        @(posedge core_clk);
      end
      assert (runs_done < runs_started && (end_state_cycles.size() == 0 || end_state_cycles[$] < start_cycle))
      else fail("the run ended or sent end states before the core reset");
    end
    reset_core();
    runs_done = runs_started;
  endtask

  task automatic run_case(string name);
    load_case(name);
    drive_case(0, (reset_line > 0) ? reset_line : case_in_count);
    if (reset_line > 0) begin
      reset_in_case();
      drive_case(reset_line, case_in_count);
    end
    settle();
    assert (outstanding() == 0)
    else fail("expected output missing");
  endtask

  // Step length from the case's geometry, else from the sweep: two stages of CELLS / LANES frames and a
  // face-only frame or two. The speed pass before step 0 takes about two shared-unit slots a cell.
  function automatic int step_estimate();
    int cells;
    if (case_frame_cycles() > 0) begin
      return case_frame_cycles();
    end
    cells = (meta_cells > 0) ? meta_cells : 256;
    return 64 * (cells / lanes + 2);
  endfunction

  function automatic int mid_step_cycles();
    int cells;
    cells = (meta_cells > 0) ? meta_cells : 256;
    return 2 * cells + 200 + step_estimate() / 2;
  endfunction

  // Line of the first wait after the start, where the host's reads of the final state begin.
  function automatic int find_wait_line(int start_line);
    for (int i = start_line + 1; i < case_in_count; i++) begin
      if (case_in[i][128 + FLAG_WAIT]) begin
        return i;
      end
    end
    return case_in_count;
  endfunction

  // Expected answer to the first rows of a row read that the case itself makes, taken from the
  // case's output.
  function automatic bit expect_case_rows(logic [127:0] request, int rows);
    logic [127:0] answer;
    logic [128:0] beats [$];
    bit found;
    answer = request;
    answer[127:124] = PKT_ROW_DATA;
    found = 1'b0;
    for (int i = 0; i < case_out_count && !found; i++) begin
      if (case_out[i][127:0] == answer && i + rows < case_out_count) begin
        found = 1'b1;
        answer[95:80] = 16'(rows);
        beats.push_back({1'b0, answer});
        for (int k = 1; k <= rows; k++) begin
          beats.push_back({k == rows, case_out[i + k][127:0]});
        end
      end
    end
    if (found) begin
      void'(expect_packet(beats, 1'b0, '1, 1'b1));
    end
    return found;
  endfunction

  // Requests while a run is active. Top and tile registers are answered at once, and a tile
  // register read waits for the spine behind the ghost traffic. A read of the first rows of the
  // case's final row read must be held until the run has ended, and then gives the final rows.
  task automatic requests_during_run(int start_line);
    logic [127:0] request;
    logic [127:0] none [$];
    logic [31:0]  value;
    int answers;
    request = '0;
    for (int i = start_line; i < case_in_count; i++) begin
      if (case_in[i][127:124] == PKT_ROW_READ && case_in[i - 1][128 + FLAG_LAST]) begin
        request = case_in[i][127:0];
        break;
      end
    end
    assert (request != '0 && request[95:80] >= 16'(EARLY_ROWS) && expect_case_rows(request, EARLY_ROWS))
    else fail("the case reads no rows back");
    request[95:80] = 16'(EARLY_ROWS);

    wait_sent();
    wait_core(mid_step_cycles());
    read_register(TARGET_TOP, TOP_STATUS, value, 1'b1);
    assert (value[9] || runs_done == runs_started)
    else fail($sformatf("STATUS %h during the run", value));
    for (int tile = 0; tile < 6; tile++) begin
      read_register(tile[3:0], TILE_STATUS, value, 1'b1);
      assert (value[0] == 1'b0)
      else fail($sformatf("tile %0d STATUS %h during the run", tile, value));
    end
    assert (runs_done < runs_started)
    else fail("the run ended before the requests");
    rows_after_run = 1'b1;
    answers = pending[PKT_ROW_DATA].size();
    send_packet(request, none);
    while (pending[PKT_ROW_DATA].size() >= answers) begin
      @(posedge link_clk);
    end
    rows_after_run = 1'b0;
  endtask

  // TESTS
  task automatic test_workload();
    int steps;
    int start_line;
    int wait_line;
    longint span;
    load_case("workload");
    start_line = find_start_line();
    wait_line = find_wait_line(start_line);
    drive_case(0, wait_line);
    requests_during_run(start_line);
    drive_case(wait_line, case_in_count);
    settle();
    assert (outstanding() == 0)
    else fail("expected output missing");
    steps = end_state_cycles.size();
    assert (steps >= 3)
    else fail($sformatf("workload gave %0d end-states packets, want at least 3", steps));
    span = end_state_cycles[steps - 1] - end_state_cycles[0];
    $display("FIGURE step_cycles %0d", (span + (steps - 1) / 2) / (steps - 1));
    check_id();
    $display("FIGURE lanes %0d", lanes);
    check_stall_counts((span + (steps - 1) / 2) / (steps - 1));
  endtask

  // The enable holds a tile's lanes and slope unit together, so a step lasts its frames plus its
  // stall cycles, and no tile's step outlasts the spacing of the end-states packets. A tile's stall
  // count of a step can therefore exceed that spacing less its own frame cycles at the ID's lane
  // count only by the output's timing jitter, which one frame covers. A read while the run goes on
  // leaves out the busy bit, which depends on when the next stage is issued.
  int stall_counts [6];

  task automatic check_stall_counts(longint step_cycles, bit running = 1'b0);
    logic [31:0] status;
    longint limit;
    for (int tile = 0; tile < 6; tile++) begin
      assert (tile_frame_cycles(tile) > 0)
      else fail($sformatf("no frame count for tile %0d at %0d lanes", tile, lanes));
      limit = step_cycles - tile_frame_cycles(tile) + 32;
      read_register(tile[3:0], TILE_STATUS, status, running);
      stall_counts[tile] = status[31:8];
      if (!running) begin
        $display("tile %0d stalled %0d cycles in the last step", tile, status[31:8]);
      end
      assert (status[31:8] <= limit && status[0] == 1'b0 && (running || status[1] == 1'b0))
      else fail($sformatf("tile %0d STATUS %h, stall limit %0d", tile, status, limit));
    end
  endtask

  // PARTNER LOOPS
  // Ends that read, at the start of a stage, the row that the previous stage writes last: end 0 fed from
  // end 3 at one lane, end 0 or 3 fed from end 1 or 2 with the split in the middle at two lanes.
  function automatic bit late_partner(int tile);
    logic [31:0] source;
    int partner;
    int cells;
    for (int end_index = 0; end_index < 4; end_index += 3) begin
      source = top_written[TOP_GHOST_SRC + 8'(4 * tile + end_index)];
      partner = source[12:8];
      if (!top_written_valid[TOP_GHOST_SRC + 8'(4 * tile + end_index)] || source[1:0] != 2'd2 || partner >= 24) begin
        continue;
      end
      cells = tile_written[partner / 4][TILE_CELLS];
      if (lanes == 1 && end_index == 0 && partner % 4 == 3) begin
        return 1'b1;
      end
      if (lanes == 2 && (partner % 4 == 1 || partner % 4 == 2)
          && tile_written[partner / 4][TILE_SPLIT] == cells / 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each step's spacing and stall counts are read as its end-states packet arrives, long before the next
  // step ends. The late row is written 284 cycles after its iteration issues, so a tile that waits for it
  // issues at least eight idle frames in each stage 2, and every step's count holds one stage 2 whole.
  localparam int LATE_PARTNER_STALL = 8 * 32;

  task automatic run_partner_loop(string name);
    int start_line;
    int wait_line;
    int first_packet;
    int most;
    longint previous;
    longint spacing;
    longint span;
    string counts;
    load_case(name);
    start_line = find_start_line();
    wait_line = find_wait_line(start_line);
    first_packet = end_state_cycles.size();
    drive_case(0, wait_line);
    wait_sent();
    previous = start_cycle;
    most = 0;
    for (int step = 0; step < meta_steps; step++) begin
      while (end_state_cycles.size() <= first_packet + step) begin
        @(posedge link_clk);
      end
      spacing = end_state_cycles[first_packet + step] - previous;
      previous = end_state_cycles[first_packet + step];
      check_stall_counts(spacing, 1'b1);
      counts = "";
      foreach (stall_counts[tile]) begin
        counts = {counts, $sformatf(" %0d", stall_counts[tile])};
        if (step > 0 && stall_counts[tile] > most) begin
          most = stall_counts[tile];
        end
      end
      $display("%s step %0d: %0d cycles, stall cycles of tiles 0 to 5:%s", name, step, spacing, counts);
      for (int tile = 0; tile < 6; tile++) begin
        assert (!late_partner(tile) || stall_counts[tile] >= LATE_PARTNER_STALL)
        else fail($sformatf("tile %0d waits for a late partner ghost but stalled %0d cycles in step %0d", tile,
                            stall_counts[tile], step));
      end
    end
    drive_case(wait_line, case_in_count);
    settle();
    assert (outstanding() == 0)
    else fail("expected output missing");

    span = end_state_cycles[first_packet + meta_steps - 1] - end_state_cycles[first_packet];
    span = (span + (meta_steps - 1) / 2) / (meta_steps - 1);
    $display("%s: step_cycles %0d, stall cycles after step 0 at most %0d, step_lane_cycles %0d against 16800",
             name, span, most, span * lanes);
  endtask

  task automatic send_bist(logic [31:0] mode, output int id);
    logic [127:0] none [$];
    id = expect_capture(PKT_BIST_DONE, 1);
    send_packet(header(PKT_BIST, TARGET_TILES, 8'd0, 8'd0, 16'd0, mode), none);
    wait_sent();
  endtask

  task automatic wait_bist(int id, output logic [31:0] result);
    real sent_ns;
    sent_ns = $realtime;
    watchdog_hold = 1'b1;
    while (!packet_received[id]) begin
      @(posedge link_clk);
      if ($realtime - sent_ns > 60000.0) begin
        fail("no BIST result within 60 us");
      end
    end
    watchdog_hold = 1'b0;
    progress();
    result = packet_header[id][31:0];
    $display("BIST result %h after %0.1f ns", result, $realtime - sent_ns);
  endtask

  task automatic test_virus();
    logic [31:0] value;
    logic [31:0] result;
    int  id;
    real accepted_ns;
    real start_ns;
    real end_ns;
    write_register(TARGET_TILES, TILE_VIRUS_CYCLES, 32'd20000);
    read_register(4'd3, TILE_VIRUS_CYCLES, value);
    assert (value == 32'd20000)
    else fail($sformatf("VIRUS_CYCLES of tile 3 reads %0d", value));

    // The BIST packet reaches the tiles within a few tens of core cycles of its acceptance, far
    // inside the first microsecond, and the pattern then lasts 20,000 cycles. A window from 1 us on
    // for 18,000 cycles therefore ends about 950 cycles before the pattern can end.
    send_bist(32'd1, id);
    accepted_ns = $realtime;
    start_ns = accepted_ns + 1000.0;
    end_ns = start_ns + 18000.0 * core_period_ns;
    $display("FIGURE virus_start_ns %0.3f", start_ns);
    $display("FIGURE virus_end_ns %0.3f", end_ns);
    wait_bist(id, result);
    assert (result[31] && result[5:0] == 6'd0)
    else fail($sformatf("virus BIST result %h", result));
    assert ($realtime > end_ns)
    else fail($sformatf("virus ended at %0.1f ns, inside the window", $realtime));
    assert ($realtime - accepted_ns < 24000.0 * core_period_ns + 2000.0)
    else fail("virus lasted far longer than 20,000 cycles");
  endtask

  // With a fault, the host holds the output over the whole March test, and register reads sent
  // behind the BIST packet fill the output path, so the result waits in the top until the host
  // lets it go.
  task automatic test_mbist(int fault_tile);
    logic [31:0] result;
    logic [31:0] status;
    logic [5:0]  flags;
    logic [127:0] none [$];
    int id;
    bit hold;
    flags = (fault_tile >= 0) ? 6'(1 << fault_tile) : 6'd0;
    hold = fault_tile >= 0;
    hold_output = hold;
    watchdog_hold = 1'b1;
    send_bist(32'd0, id);
    fork
      for (int i = 0; i < 32 && hold; i++) begin
        void'(expect_register(id_value, 1'b0));
        send_packet(header(PKT_REG_READ, TARGET_TOP, TOP_ID, 8'd0, 16'd0, 32'd0), none);
      end
      begin
        if (hold) begin
          wait_core(BIST_HOLD_CYCLES);
        end
        hold_output = 1'b0;
      end
    join
    wait_bist(id, result);
    assert (result[31] && result[5:0] == flags)
    else fail($sformatf("BIST result %h, want fail flags %b", result, flags));
    for (int tile = 0; tile < 6; tile++) begin
      read_register(tile[3:0], TILE_STATUS, status);
      assert (status[2] == flags[tile])
      else fail($sformatf("tile %0d STATUS %h after BIST", tile, status));
    end
  endtask

  // RESET TESTS
  task automatic reset_minimum(bit core, bit link);
    if (core && link) begin
      reset_both(1);
    end
    else if (core) begin
      reset_core();
    end
    else begin
      reset_link();
    end
  endtask

  // A row write, or a boundary packet, cut by a reset some link cycles after its second beat.
  // After a core reset alone the host goes on with the packet, whose payload beats look like
  // register reads of GHOST_SRC that would be answered, naming the beat, if the link side took one
  // for a header. After a link reset the host gives the packet up. Either way the ID read that
  // follows waits at the port and moves in the first cycle the design allows.
  task automatic cut_input(bit core, bit link, int delay, bit boundary = 1'b0);
    logic [127:0] none [$];
    logic [127:0] id_read;
    logic [31:0]  status;
    bit payload_done;
    int beats;
    id_read = header(PKT_REG_READ, TARGET_TOP, TOP_ID, 8'd0, 16'd0, 32'd0);
    payload_done = 1'b0;
    beats = boundary ? 24 : 16;
    if (boundary) begin
      send_beat(header(PKT_BOUNDARY, TARGET_TOP, 8'd0, 8'd0, 16'd24, 32'd0), 1'b0);
    end
    else begin
      send_beat(header(PKT_ROW_WRITE, 4'd0, 8'd0, 8'd0, 16'd16, 32'd0), 1'b0);
    end
    send_beat(pattern_row(0, 0, 0, 1), 1'b0);
    wait_sent();
    abort_on_link_reset = link;
    fork
      begin
        for (int i = 1; i < beats && !send_aborted; i++) begin
          send_beat(header(PKT_REG_READ, TARGET_TOP, 8'h10 + 8'(i), 8'd0, 16'd0, 32'd0), i == beats - 1);
        end
        payload_done = 1'b1;
      end
      begin
        repeat (delay) @(posedge link_clk);
        reset_minimum(core, link);
      end
      begin
        wait_reset_settled();
        wait (payload_done);
        abort_on_link_reset = 1'b0;
        send_aborted = 1'b0;
        void'(expect_register(id_value, 1'b0));
        send_packet(id_read, none);
      end
    join
    settle();
    if (core) begin
      read_register(TARGET_TOP, TOP_STATUS, status);
      assert (status[23:16] == 8'd0)
      else fail($sformatf("cut input counted as a dropped packet: STATUS %h", status));
    end
  endtask

  // Two boundary packets fill both banks while no run takes them, and a third waits for a bank
  // when a link reset cuts it. The host gives the third up. The loaded banks would feed the next
  // run, so a core reset follows, which must clear them.
  task automatic cut_waiting_boundary();
    logic [127:0] head;
    head = header(PKT_BOUNDARY, TARGET_TOP, 8'd0, 8'd0, 16'd24, 32'd0);
    for (int packet = 0; packet < 3; packet++) begin
      if (packet == 2) begin
        wait_sent();
        abort_on_link_reset = 1'b1;
      end
      send_beat(head, 1'b0);
      for (int i = 0; i < 24 && !send_aborted; i++) begin
        if (packet == 2 && i == 4) begin
          fork
            reset_link();
          join_none
        end
        send_beat(pattern_row(5, 3, i, packet), i == 23);
      end
    end
    wait_reset_settled();
    wait (link_rst_n);
    abort_on_link_reset = 1'b0;
    send_aborted = 1'b0;
    wait_sent();
    reset_core();
  endtask

  // A 64-row read answer cut by a reset some link cycles after its header, or while the host
  // holds it (delay below zero). A core reset alone must close the packet with a zero beat, a
  // link reset must drop the rest of it.
  task automatic cut_output(bit core, bit link, int delay);
    logic [127:0] rows [$];
    logic [127:0] request;
    logic [127:0] none [$];
    int closures_before;
    for (int row = 0; row < 64; row++) begin
      rows.push_back(pattern_row(1, 1, row, delay));
    end
    write_rows(1, 1, 0, rows);
    request = header(PKT_ROW_READ, 4'd1, 8'd1, 8'd0, 16'd64, 32'd0);
    void'(expect_rows(request, rows));
    closures_before = closures;
    send_packet(request, none);
    wait (assembling);
    if (delay < 0) begin
      repeat (4) begin
        @(posedge link_clk iff (host_out_valid && host_out_ready));
      end
      hold_output = 1'b1;
      wait_core(200);
    end
    else begin
      repeat (delay) @(posedge link_clk);
    end
    fork
      reset_minimum(core, link);
      begin
        wait_reset_settled();
        hold_output = 1'b0;
        void'(expect_register(id_value, 1'b0));
        send_packet(header(PKT_REG_READ, TARGET_TOP, TOP_ID, 8'd0, 16'd0, 32'd0), none);
      end
    join
    settle();
    if (core && !link) begin
      assert (closures == closures_before + 1)
      else fail("output packet cut by the core reset was not closed");
    end
    else begin
      assert (closures == closures_before)
      else fail("output packet cut by a link reset was closed with a zero beat");
    end
  endtask

  // A run of the small case cut by a reset in the middle of step 0. After a core reset the
  // design must be idle and stay so, with no sched_done and no output.
  task automatic cut_run(bit core, bit link, output int start_line);
    int packets_before;
    load_case("small");
    start_line = find_start_line();
    packets_before = end_state_cycles.size();
    drive_case(0, start_line + 1);
    wait_core(mid_step_cycles());
    assert (runs_done < runs_started && end_state_cycles.size() == packets_before)
    else fail("the run ended before the mid-step reset");
    fork
      reset_minimum(core, link);
      begin
        wait_reset_settled();
        if (core) begin
          runs_done = runs_started;
          clear_expected();
          check_status_idle("after the mid-step reset");
        end
        else begin
          drive_case(start_line + 1, case_in_count);
        end
      end
    join
    if (core) begin
      wait_quiet();
      wait_core(2000);
      check_status_idle("2000 cycles after the mid-step reset");
    end
  endtask

  // Packets of unknown type, or whose count disagrees with last, are dropped, counted and never
  // answered. The payload is cut short or runs on at each beat of a row write, and runs on past
  // the 24th beat of a boundary packet. A row write of no rows is a valid packet that does
  // nothing. A core reset then clears the count.
  task automatic check_dropped_packets();
    logic [127:0] none [$];
    logic [127:0] payload [$];
    logic [31:0]  count_before;
    logic [31:0]  count_after;
    read_register(TARGET_TOP, TOP_STATUS, count_before);
    for (int i = 0; i < 25; i++) begin
      payload.push_back(pattern_row(0, 0, i, 6));
    end
    send_packet(header(4'd7, TARGET_TOP, 8'd0, 8'd0, 16'd2, 32'd0), payload[0:1]);
    send_packet(header(PKT_REG_DATA, TARGET_TOP, TOP_ID, 8'd0, 16'd0, 32'd0), none);
    send_packet(header(PKT_REG_READ, TARGET_TOP, TOP_ID, 8'd0, 16'd0, 32'd0), payload[0:0]);
    send_packet(header(PKT_ROW_WRITE, 4'd0, 8'd0, 8'd0, 16'd3, 32'd0), payload[0:1]);
    send_packet(header(PKT_BOUNDARY, TARGET_TOP, 8'd0, 8'd0, 16'd24, 32'd0), payload[0:9]);
    send_packet(header(PKT_ROW_WRITE, 4'd0, 8'd0, 8'd0, 16'd0, 32'd0), none);
    send_packet(header(PKT_ROW_WRITE, 4'd0, 8'd0, 8'd0, 16'd2, 32'd0), payload[0:0]);
    send_packet(header(PKT_ROW_WRITE, 4'd0, 8'd0, 8'd0, 16'd1, 32'd0), payload[0:2]);
    send_packet(header(PKT_ROW_WRITE, 4'd0, 8'd0, 8'd0, 16'd2, 32'd0), payload[0:2]);
    send_packet(header(PKT_BOUNDARY, TARGET_TOP, 8'd0, 8'd0, 16'd24, 32'd0), payload);
    read_register(TARGET_TOP, TOP_STATUS, count_after);
    assert (count_after[23:16] == count_before[23:16] + 8'd9)
    else fail($sformatf("STATUS %h after nine bad packets, %h before", count_after, count_before));
    reset_core();
    read_register(TARGET_TOP, TOP_STATUS, count_after);
    assert (count_after[23:16] == 8'd0)
    else fail($sformatf("STATUS %h after a core reset", count_after));
  endtask

  task automatic test_core_reset();
    int start_line;
    logic [127:0] rows [$];
    logic [127:0] none [$];
    logic [31:0]  value;

    // Memories and tile configuration written before the resets, read back after them
    for (int row = 0; row < 8; row++) begin
      rows.push_back(pattern_row(3, 0, row, 5));
    end
    write_rows(3, 0, 0, rows);
    write_register(4'd4, 8'h03, 32'h3c23_d70a);

    check_dropped_packets();
    for (int delay = 0; delay < 8; delay++) begin
      cut_input(1'b1, 1'b0, delay);
    end
    for (int delay = -1; delay < 8; delay++) begin
      cut_output(1'b1, 1'b0, delay);
    end

    void'(expect_rows(header(PKT_ROW_READ, 4'd3, 8'd0, 8'd0, 16'd8, 32'd0), rows));
    send_packet(header(PKT_ROW_READ, 4'd3, 8'd0, 8'd0, 16'd8, 32'd0), none);
    settle();
    read_register(4'd4, 8'h03, value);
    assert (value == 32'h3c23_d70a)
    else fail($sformatf("tile 4 DX reads %h after the core resets", value));

    cut_run(1'b1, 1'b0, start_line);
    run_case("small");
  endtask

  // Registers hold only their fields: STEPS 16 bits, GHOST_SRC kind, partner end and negate.
  task automatic check_configuration();
    logic [31:0] value;
    logic [31:0] mask;
    for (int address = 0; address < 256; address++) begin
      if (top_written_valid[address]) begin
        mask = (address == TOP_STEPS) ? 32'h0000_ffff : (address >= 8'h10 && address < 8'h28) ? 32'h0001_1f03 : '1;
        read_register(TARGET_TOP, address[7:0], value);
        assert (value == (top_written[address] & mask))
        else fail($sformatf("top register %h reads %h, written %h", address, value, top_written[address]));
      end
    end
    for (int tile = 0; tile < 6; tile++) begin
      for (int address = 0; address < 10; address++) begin
        if (tile_written_valid[tile][address]) begin
          read_register(tile[3:0], address[7:0], value);
          assert (value == tile_written[tile][address])
          else fail($sformatf("tile %0d register %h reads %h, written %h", tile, address, value,
                              tile_written[tile][address]));
        end
      end
    end
  endtask

  task automatic test_link_reset();
    int start_line;
    int cut_line;
    logic [127:0] rows [$];
    logic [127:0] request;
    logic [127:0] none [$];

    // Cut transfers, then rows written before the resets read back
    for (int row = 0; row < 16; row++) begin
      rows.push_back(pattern_row(2, 2, row, 3));
    end
    write_rows(2, 2, 0, rows);
    for (int delay = 0; delay < 8; delay++) begin
      cut_input(1'b0, 1'b1, delay);
      cut_output(1'b0, 1'b1, delay);
      if (delay < 4) begin
        cut_input(1'b0, 1'b1, delay, 1'b1);
      end
    end
    request = header(PKT_ROW_READ, 4'd2, 8'd2, 8'd0, 16'd16, 32'd0);
    void'(expect_rows(request, rows));
    send_packet(request, none);
    settle();
    cut_waiting_boundary();

    // Mid-packet in the case's geometry load: a row write cut and sent again, while every earlier
    // register and row write has to survive for the run to match.
    packets_lost = 0;
    load_case("small");
    start_line = find_start_line();
    cut_line = -1;
    for (int i = start_line / 2; i < start_line; i++) begin
      if (case_in[i][127:124] == PKT_ROW_WRITE && case_in[i - 1][128 + FLAG_LAST]
          && case_in[i][95:80] >= 16'd4) begin
        cut_line = i;
        break;
      end
    end
    assert (cut_line > 0)
    else fail("case small has no row write to cut");
    drive_case(0, cut_line);
    wait_sent();
    wait_core(200);
    drive_case(cut_line, cut_line + 3);
    wait_sent();
    fork
      reset_link();
      begin
        wait_reset_settled();
        drive_case(cut_line, start_line + 1);
      end
    join

    // Mid-step: the input is idle. A link reset may cost the packet being sent and one held in
    // the output FIFO.
    wait_core(mid_step_cycles());
    assert (runs_done < runs_started && end_state_cycles.size() == 0)
    else fail("the run ended before the mid-step reset");
    fork
      reset_link();
      begin
        wait_reset_settled();
        drive_case(start_line + 1, case_in_count);
      end
    join
    settle();
    assert (outstanding() == 0 && packets_lost <= 2)
    else fail($sformatf("%0d packets missing, %0d lost", outstanding(), packets_lost));
    check_configuration();
  endtask

  // Both resets from a random start state, then each cycle of an input and an output transfer,
  // and a run.
  task automatic test_both_resets();
    int start_line;
    for (int delay = 0; delay < 8; delay++) begin
      cut_input(1'b1, 1'b1, delay);
      cut_output(1'b1, 1'b1, delay);
    end
    cut_run(1'b1, 1'b1, start_line);
    run_case("small");
  endtask

  // Output held from the start of the run over every step, while the host sends the rest. The
  // boundary-jump case has three steps of 64 cells, the small case only two.
  task automatic test_backpressure();
    int start_line;
    int steps;
    load_case("boundary_jump");
    start_line = find_start_line();
    drive_case(0, start_line);
    hold_output = 1'b1;
    watchdog_hold = 1'b1;
    steps = ((meta_steps > 2) ? meta_steps : 3) + 1;
    fork
      drive_case(start_line, case_in_count);
      begin
        wait (runs_started > 0);
        wait_core(mid_step_cycles() + step_estimate() * steps);
        assert (!host_out_ready)
        else fail("output ready while held");
        $display("output released after %0d beats held", beats_received);
        watchdog_hold = 1'b0;
        progress();
        hold_output = 1'b0;
      end
    join
    settle();
    assert (outstanding() == 0)
    else fail("expected output missing");
  endtask

  function automatic int expect_error(logic [8:0] flags);
    logic [128:0] beats [$];
    beats.push_back({1'b1, header(PKT_ERROR, TARGET_TOP, 8'd0, 8'd0, 16'd0, {23'd0, flags})});
    return expect_packet(beats, 1'b0, '1);
  endfunction

  function automatic int find_boundary_line();
    for (int i = 1; i < case_in_count; i++) begin
      if (case_in[i][127:124] == PKT_BOUNDARY && case_in[i - 1][128 + FLAG_LAST]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // First boundary packet of the loaded case, sent again without its start.
  task automatic send_case_boundary();
    int first;
    first = find_boundary_line();
    assert (first > 0)
    else fail("the case sends no boundary packet");
    for (int i = first; i <= first + 24; i++) begin
      send_beat(case_in[i][127:0], case_in[i][128 + FLAG_LAST]);
    end
  endtask

  // Packets of the case ahead of its first boundary packet: the top's registers, and the rows of
  // the tiles whose flags are set.
  task automatic resend_configuration(logic [5:0] tiles);
    int first;
    bit wanted;
    first = 0;
    for (int i = 0; i < find_boundary_line(); i++) begin
      if (i == first) begin
        wanted = (case_in[i][127:124] == PKT_REG_WRITE && case_in[i][123:120] == TARGET_TOP)
                 || (case_in[i][127:124] == PKT_ROW_WRITE && case_in[i][123:120] < 4'd6
                     && tiles[case_in[i][122:120]]);
      end
      if (wanted) begin
        send_beat(case_in[i][127:0], case_in[i][128 + FLAG_LAST]);
      end
      if (case_in[i][128 + FLAG_LAST]) begin
        first = i + 1;
      end
    end
  endtask

  // After an error stop a boundary packet is read and thrown away, uncounted, and a start ends at
  // once with the same report. A core reset clears the flags and the top registers. The top's
  // registers come back with CFL_DX = 0, and the rows of the tiles that failed as loaded. The
  // speed pass then gives a finite wave speed and a zero dt, so the run stops before step 0 with
  // the CFL error, and every tile flags the dt it received.
  task automatic after_error_stop();
    logic [31:0] status;
    logic [31:0] value;
    read_register(TARGET_TOP, TOP_STATUS, status);
    assert (status[5:0] != 6'd0 && status[9] == 1'b0)
    else fail($sformatf("STATUS %h after the error stop", status));

    send_case_boundary();
    wait_sent();
    wait_quiet();
    read_register(TARGET_TOP, TOP_STATUS, value);
    assert (value == status)
    else fail($sformatf("STATUS %h after a boundary packet, %h before", value, status));

    void'(expect_error(status[8:0]));
    pulse_start();
    settle();

    reset_core();
    check_status_idle("after the core reset");
    resend_configuration(status[5:0]);
    write_register(TARGET_TOP, TOP_CFL_DX, 32'd0);
    send_case_boundary();
    void'(expect_error(9'h13f));
    pulse_start();
    settle();
    read_register(TARGET_TOP, TOP_STATUS, status);
    assert (status[8] && status[5:0] == 6'h3f)
    else fail($sformatf("STATUS %h after the CFL error", status));

    accesses_while_stopping();
  endtask

  // Expected packets of one type from the case's output, in order. Returns the last one's id.
  function automatic int expect_case_packets(logic [3:0] kind);
    logic [128:0] beats [$];
    int id;
    id = -1;
    for (int i = 0; i < case_out_count; i++) begin
      beats.push_back(case_out[i][128:0]);
      if (case_out[i][128]) begin
        if (beats[0][127:124] == kind) begin
          id = expect_packet(beats, 1'b0, '1);
        end
        beats.delete();
      end
    end
    return id;
  endfunction

  // The case again from its loaded rows, with one step more than it sends banks for, so that the run has
  // no bank for its next step when the flag comes. Once STATUS shows the flag, a SPEED write to every
  // tile and a row read go in while the stopping run still has a stage and the report's wait ahead.
  // Both must wait for the run's end: the rows leave after the error packet, the write is not counted
  // as dropped, and it clears the flags once the speed passes have ended.
  task automatic accesses_while_stopping();
    logic [127:0] request;
    logic [127:0] answer;
    logic [127:0] none [$];
    logic [31:0]  flagged;
    logic [31:0]  status;
    int     error_id;
    int     rows_id;
    longint flag_cycle;
    longint taken_cycle;
    longint limit;

    reset_core();
    resend_configuration(6'h3f);
    write_register(TARGET_TOP, TOP_STEPS, 32'(meta_steps + 1));
    void'(expect_case_packets(PKT_END_STATE));
    error_id = expect_case_packets(PKT_ERROR);
    drive_case(find_boundary_line(), find_wait_line(find_start_line()));

    // flag seen while the run goes on
    do begin
      read_register(TARGET_TOP, TOP_STATUS, flagged, 1'b1);
    end while (flagged[5:0] == 6'd0 && runs_done < runs_started);
    flag_cycle = core_cycle;
    assert (flagged[5:0] != 6'd0 && flagged[9] && runs_done < runs_started)
    else fail($sformatf("STATUS %h: the run with a held bank ended before a flag read set", flagged));

    // accesses behind the flag
    request = header(PKT_ROW_READ, 4'd0, 8'd0, 8'd0, 16'(EARLY_ROWS), 32'd0);
    rows_id = expect_capture(PKT_ROW_DATA, EARLY_ROWS + 1);
    rows_after_run = 1'b1;
    write_register(TARGET_TILES, TILE_SPEED, 32'd0);
    send_packet(request, none);
    wait_sent();
    taken_cycle = core_cycle;
    assert (runs_done < runs_started && !packet_received[error_id])
    else fail("the run with a held bank ended before the SPEED write and row read were taken");
    wait_runs();
    $display("flag read at cycle %0d of the run, SPEED write and row read taken %0d cycles later, sched_done %0d later",
             flag_cycle - start_cycle, taken_cycle - flag_cycle, core_cycle - taken_cycle);
    assert (core_cycle - taken_cycle >= STOP_ACCESS_MARGIN)
    else fail($sformatf("SPEED write and row read taken only %0d cycles before sched_done",
                        core_cycle - taken_cycle));

    while (!packet_received[rows_id]) begin
      @(posedge link_clk);
    end
    rows_after_run = 1'b0;
    answer = request;
    answer[127:124] = PKT_ROW_DATA;
    assert (packet_received[error_id])
    else fail("row read sent while the run was stopping answered before the error packet");
    assert (packet_header[rows_id] == answer)
    else fail($sformatf("row data header %h, want %h", packet_header[rows_id], answer));

    // write acted, not dropped
    limit = core_cycle + SPEED_BUSY_CYCLES;
    for (int tile = 0; tile < 6; tile++) begin
      do begin
        read_register(tile[3:0], TILE_STATUS, status);
        if (status[1] && core_cycle > limit) begin
          fail($sformatf("tile %0d still busy %0d cycles after the rows behind its SPEED write, STATUS %h", tile,
                         SPEED_BUSY_CYCLES, status));
        end
      end while (status[1]);
    end
    read_register(TARGET_TOP, TOP_STATUS, status);
    assert (status[23:16] == flagged[23:16])
    else fail($sformatf("SPEED write sent while the run was stopping counted as dropped: STATUS %h, %h before",
                        status, flagged));
    assert (status[9:0] == 10'd0)
    else fail($sformatf("STATUS %h after a SPEED write sent while the run was stopping", status));
    settle();
    assert (outstanding() == 0)
    else fail("expected output of the run with a held bank missing");
  endtask

  // The last boundary packet held back until the step before it has sent its end states. A step's
  // first stage is issued only once its bank is loaded, so the tiles wait idle, not at their gates,
  // and the step stalls only while its host ghosts (three spine transfers an end) and dt arrive.
  task automatic run_late_bank(string name);
    int start_line;
    int held_line;
    int first_packet;
    logic [31:0] status;
    load_case(name);
    start_line = find_start_line();
    held_line = -1;
    for (int i = start_line + 1; i < case_in_count; i++) begin
      if (case_in[i][127:124] == PKT_BOUNDARY && case_in[i - 1][128 + FLAG_LAST]) begin
        held_line = i;
      end
    end
    assert (held_line > 0 && meta_steps >= 2)
    else fail("the case sends no boundary packet after its start");

    first_packet = end_state_cycles.size();
    drive_case(0, held_line);
    while (end_state_cycles.size() < first_packet + meta_steps - 1) begin
      @(posedge link_clk);
    end
    wait_core(LATE_BANK_CYCLES);
    drive_case(held_line, case_in_count);
    settle();
    assert (outstanding() == 0)
    else fail("expected output missing");

    for (int tile = 0; tile < 6; tile++) begin
      read_register(tile[3:0], TILE_STATUS, status);
      $display("tile %0d stalled %0d cycles in the step of the held packet", tile, status[31:8]);
      assert (status[31:8] <= LATE_BANK_STALL)
      else fail($sformatf("tile %0d STATUS %h after a held boundary packet", tile, status));
    end
  endtask

  // A row read sent right behind a host write of SPEED reaches the tile while its speed pass runs, and is
  // answered once the pass has ended. The rows are the ones that the case read last.
  task automatic rows_behind_speed_pass();
    logic [127:0] request;
    logic [127:0] none [$];
    for (int tile = 0; tile < 6; tile++) begin
      request = header(PKT_ROW_READ, tile[3:0], 8'd0, 8'd0, 16'(tile_written[tile][TILE_CELLS]), 32'd0);
      assert (expect_case_rows(request, EARLY_ROWS))
      else fail($sformatf("the case reads no rows of tile %0d", tile));
      request[95:80] = 16'(EARLY_ROWS);
      write_register(tile[3:0], TILE_SPEED, 32'd0);
      send_packet(request, none);
      settle();
      assert (outstanding() == 0)
      else fail($sformatf("rows of tile %0d read behind a speed pass missing", tile));
    end
  endtask

  // The nonphysical case ends with every tile's error flag set, and a March test then has to find the
  // memory fault of the run, if any. The uneven case ends with reads behind the speed pass.
  task automatic test_case(string name, int fault_tile = -1);
    if (name == "boundary_jump") begin
      run_late_bank(name);
    end
    else begin
      run_case(name);
    end
    if (name == "nonphysical" || name == "uneven") begin
      assert (errors_received > 0)
      else fail("no error packet");
    end
    if (name == "nonphysical") begin
      after_error_stop();
      test_mbist(fault_tile);
    end
    if (name == "uneven") begin
      rows_behind_speed_pass();
    end
  endtask

  // MAIN
  initial begin
    string fault;
    int fault_tile;
    int fault_memory;
    int fault_row;
    int fault_bit;
    bit fault_given;

    // The design's assertions judge its state only once the first reset has acted: before
    // that, a random start can break them while the resets are still in the synchronizers.
    $assertoff;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int kind = 0; kind < 16; kind++) begin
      skip_allowed[kind] = 1'b0;
    end

    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("core_reset_line=%d", reset_line));
    void'($value$plusargs("core_reset_cycles=%d", reset_cycles));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "both_resets":   begin gap_percent = 10; stall_percent = 10; end
      "boundary_jump": begin stall_percent = 30; end
      "nonphysical":   begin gap_percent = 30; end
      "partner":       begin gap_percent = 20; stall_percent = 20; end
      default: ;
    endcase
    fault_tile = -1;
    fault_given = $value$plusargs("sram_fault=%s", fault);
    if (fault_given && $sscanf(fault, "%d:%d:%d:%d", fault_tile, fault_memory, fault_row, fault_bit) != 4) begin
      fail("+sram_fault wants TILE:MEM:ROW:BIT");
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    $display("test %s, core_clk %0.3f ns, gaps %0d%%, stalls %0d%%", test_name, core_period_ns,
             gap_percent, stall_percent);

    first_reset((test_name == "both_resets") ? 1 : 3);
    check_id();

    case (test_name)
      "workload":      test_workload();
      "virus":         test_virus();
      "mbist":         test_mbist(-1);
      "mbist_fault": begin
        if (!fault_given) begin
          fail("mbist_fault needs +sram_fault=TILE:MEM:ROW:BIT");
        end
        test_mbist(fault_tile);
      end
      "core_reset":    test_core_reset();
      "link_reset":    test_link_reset();
      "both_resets":   test_both_resets();
      "backpressure":  test_backpressure();
      "boundary_jump", "nonphysical", "small", "uneven", "partner_late": test_case(test_name, fault_tile);
      // Tile 5 of partner_host has a host end beside a partner end. Its third bank is held back, so
      // partner words arrive while the top has no host ghost to write, and a host end that took them
      // would get a stale bank's ghost.
      // In partner_late the first stage of tiles 1 and 4 waits part-way for a partner ghost, so its later rows
      // are written frames after its first, and the second stage waits for each row that it reads.
      "partner": begin
        test_case(test_name);
        run_late_bank("partner_host");
        test_case("partner_late");
      end
      "partner_host":  run_late_bank(test_name);
      "partner_wrap", "partner_ring": run_partner_loop(test_name);
      "partner_loops": begin
        run_partner_loop("partner_wrap");
        run_partner_loop("partner_ring");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    assert (outstanding() == 0 && !assembling)
    else fail("output incomplete at the end");
    assert (runs_done == runs_started)
    else fail("a run did not end");
    $display("%0d beats in, %0d beats out, %0d runs", beats_sent, beats_received, runs_started);
    $display("BENCH PASS");
    $finish;
  end

endmodule
