// Unit test of the host link: both FIFOs and the output arbiter, looped back in the core domain,
// under traffic with core and link resets of the minimum length at random phases.
`timescale 1ns/1ps
module link_tb;

  // Minimum reset lengths of the top's integration notes.
  localparam int RESET_CORE_CYCLES = 20;
  localparam int RESET_LINK_CYCLES = 10;
  localparam int GRACE = 4;                 // link cycles from a pin falling to the ports held

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  real  core_half = 0.476;

  always #(core_half) core_clk = ~core_clk;

  initial begin
    #0.377;
    forever #1.0 link_clk = ~link_clk;
  end

  // DESIGN
  // The resets as the top makes them: synchronized, then registered once more.
  logic core_sync_n;
  logic link_sync_n;
  logic core_link_sync_n;
  logic link_core_sync_n;
  logic core_reset_n;
  logic link_reset_n;
  logic core_link_reset_n;
  logic link_core_reset_n;

  reset_sync u_core_reset (.clk(core_clk), .rst_pin_n(core_rst_n), .test_mode(1'b0), .rst_n(core_sync_n));
  reset_sync u_link_reset (.clk(link_clk), .rst_pin_n(link_rst_n), .test_mode(1'b0), .rst_n(link_sync_n));
  reset_sync u_link_reset_core (.clk(core_clk), .rst_pin_n(link_rst_n), .test_mode(1'b0), .rst_n(core_link_sync_n));
  reset_sync u_core_reset_link (.clk(link_clk), .rst_pin_n(core_rst_n), .test_mode(1'b0), .rst_n(link_core_sync_n));

  always @(posedge core_clk) begin
    core_reset_n <= core_sync_n;
    core_link_reset_n <= core_link_sync_n;
  end

  always @(posedge link_clk) begin
    link_reset_n <= link_sync_n;
    link_core_reset_n <= link_core_sync_n;
  end

  logic         host_in_valid = 1'b0;
  logic         host_in_ready;
  logic [127:0] host_in_data = '0;
  logic         host_in_last = 1'b0;
  logic         host_out_valid;
  logic         host_out_ready = 1'b0;
  logic [127:0] host_out_data;
  logic         host_out_last;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_last;
  logic         rx_ready;
  logic         tx_valid;
  logic [127:0] tx_data;
  logic         tx_last;
  logic         tx_ready;

  host_rx u_rx (
    .scan_en        (1'b0),
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n),
    .link_core_rst_n(link_core_reset_n),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_in_last   (host_in_last),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_link_rst_n(core_link_reset_n),
    .beat_valid     (rx_valid),
    .beat_data      (rx_data),
    .beat_last      (rx_last),
    .beat_ready     (rx_ready)
  );

  // LOOPBACK
  // Copies input packets to the arbiter. A link reset empties the input FIFO, so a packet it cuts
  // is ended with a last beat of its own, as the decoder ends an answer it has begun.
  logic         loop_valid;
  logic [127:0] loop_data;
  logic         loop_last;
  logic         loop_ready;
  logic         loop_open;
  logic         loop_close;
  int           loop_stall = 0;
  bit           loop_gate;

  always @(negedge core_clk) begin
    loop_gate = $urandom_range(99) >= loop_stall;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      loop_open <= 1'b0;
      loop_close <= 1'b0;
    end
    else begin
      if (!core_link_reset_n && loop_open) begin
        loop_close <= 1'b1;
      end
      if (loop_valid && loop_ready) begin
        loop_open <= !loop_last;
        if (loop_last) begin
          loop_close <= 1'b0;
        end
      end
    end
  end

  assign loop_valid = loop_close ? 1'b1 : (rx_valid & loop_gate);
  assign loop_data = loop_close ? 128'd0 : rx_data;
  assign loop_last = loop_close ? 1'b1 : rx_last;
  assign rx_ready = !loop_close & loop_ready & loop_gate;

  logic [3:0] loop_ready_vector;

  assign loop_ready = loop_ready_vector[0];

  top_tx_arbiter u_arbiter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .link_rst_n  (core_link_reset_n),
    .source_valid({3'b000, loop_valid}),
    .source_data ({384'd0, loop_data}),
    .source_last ({3'b000, loop_last}),
    .source_ready(loop_ready_vector),
    .fifo_valid  (tx_valid),
    .fifo_data   (tx_data),
    .fifo_last   (tx_last),
    .fifo_ready  (tx_ready)
  );

  host_tx u_tx (
    .scan_en        (1'b0),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_link_rst_n(core_link_reset_n),
    .beat_valid     (tx_valid),
    .beat_data      (tx_data),
    .beat_last      (tx_last),
    .beat_ready     (tx_ready),
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n),
    .link_core_rst_n(link_core_reset_n),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data),
    .host_out_last  (host_out_last)
  );

  // SETTINGS
  int errors = 0;
  int gap_percent = 20;
  int stall_percent = 20;
  int seed = 1;
  string test = "traffic";

  task automatic fail(string message);
    $display("FAIL %s (at %0.3f ns)", message, $realtime);
    errors++;
  endtask

  // RESET TRACKING
  int core_low = 0;
  int link_low = 0;
  bit core_cut = 1'b0;       // a core reset since the output packet being assembled began

  always @(posedge link_clk) begin
    core_low <= core_rst_n ? 0 : core_low + 1;
    link_low <= link_rst_n ? 0 : link_low + 1;
  end

  // PORT CHECKS
  always @(posedge link_clk) begin
    if (core_low >= GRACE || link_low >= GRACE) begin
      if (host_in_ready) fail("host_in_ready high in reset");
      if (host_out_valid) fail("host_out_valid high in reset");
    end
  end

  // Neither FIFO side moves a beat while either domain is in reset.
  always @(posedge core_clk) begin
    if (!core_reset_n || !core_link_reset_n) begin
      if (rx_valid) fail("input FIFO offers a beat in reset");
      if (tx_ready) fail("output FIFO takes a beat in reset");
    end
  end

  logic         out_waiting = 1'b0;
  logic [128:0] out_waiting_beat;

  always @(posedge link_clk) begin
    if (out_waiting && core_rst_n && link_rst_n && core_low == 0 && link_low == 0) begin
      if (!host_out_valid) fail("host_out_valid fell before its beat was taken");
      else if ({host_out_last, host_out_data} != out_waiting_beat) fail("host_out beat changed while waiting");
    end
    out_waiting <= host_out_valid && !host_out_ready;
    out_waiting_beat <= {host_out_last, host_out_data};
  end

  // HOST DRIVER
  // A beat holds the packet number, its index and the packet length, so the output can be
  // checked beat by beat.
  int  packets_sent = 0;
  bit  host_abort = 1'b0;

  function automatic logic [127:0] beat_word(int packet, int index, int length);
    return {32'(packet), 16'(index), 16'(length), 32'hc0de_0000 | 32'(packet * 7 + index), 32'(~packet)};
  endfunction

  task automatic send_packet();
    int length;
    int packet;
    length = $urandom_range(1, 20);
    packet = packets_sent;
    packets_sent++;
    for (int index = 0; index < length; index++) begin
      if ($urandom_range(99) < gap_percent) begin
        repeat ($urandom_range(1, 4)) @(negedge link_clk);
      end
      @(negedge link_clk);
      host_in_valid = 1'b1;
      host_in_data = beat_word(packet, index, length);
      host_in_last = index == length - 1;
      forever begin
        @(posedge link_clk);
        if (host_in_ready) break;
        @(negedge link_clk);
        if (host_abort) begin
          host_in_valid = 1'b0;
          return;
        end
      end
      @(negedge link_clk);
      host_in_valid = 1'b0;
      if (host_abort) begin
        return;
      end
    end
  endtask

  // OUTPUT MONITOR
  int  packets_received = 0;
  int  packets_closed = 0;
  int  last_packet = -1;
  bit  assembling = 1'b0;
  int  current = 0;
  int  expected_index = 0;
  int  expected_length = 0;

  // Inputs change at the falling edge, away from the edge that samples them.
  always @(negedge link_clk) begin
    host_out_ready = $urandom_range(99) >= stall_percent;
  end

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      assembling = 1'b0;
    end
    else begin
      if (!core_rst_n && assembling) begin
        core_cut = 1'b1;
      end
      if (host_out_valid && host_out_ready) begin
        take({host_out_last, host_out_data});
      end
    end
  end

  task automatic take(logic [128:0] beat);
    int packet;
    int index;
    int length;
    packet = beat[127:96];
    index = beat[95:80];
    length = beat[79:64];
    if (assembling && core_cut && beat == {1'b1, 128'd0}) begin
      packets_closed++;
      assembling = 1'b0;
      core_cut = 1'b0;
      return;
    end
    if (!assembling) begin
      if (index != 0) begin
        fail($sformatf("output packet starts at beat %0d of packet %0d", index, packet));
        return;
      end
      if (packet <= last_packet || packet >= packets_sent) begin
        fail($sformatf("output packet %0d after %0d", packet, last_packet));
      end
      assembling = 1'b1;
      core_cut = 1'b0;
      current = packet;
      expected_index = 0;
      expected_length = length;
      last_packet = packet;
    end
    if (beat[127:0] != beat_word(current, expected_index, expected_length)
        || beat[128] != (expected_index == expected_length - 1)) begin
      fail($sformatf("packet %0d beat %0d: got %h", current, expected_index, beat));
    end
    expected_index++;
    if (beat[128]) begin
      assembling = 1'b0;
      packets_received++;
    end
  endtask

  // RESETS
  task automatic reset_pins(bit core, bit link, int scale);
    #(0.05 + 0.001 * $urandom_range(1900));
    if (core) core_rst_n = 1'b0;
    if (link) begin
      link_rst_n = 1'b0;
      host_abort = 1'b1;
    end
    fork
      repeat (scale * RESET_CORE_CYCLES) @(posedge core_clk);
      repeat (scale * RESET_LINK_CYCLES) @(posedge link_clk);
    join
    #(0.05 + 0.001 * $urandom_range(1900));
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    host_abort = 1'b0;
  endtask

  // A packet sent after traffic has settled must come back whole.
  task automatic check_clean(string label);
    int first;
    first = packets_sent;
    repeat (5) send_packet();
    repeat (400) @(posedge link_clk);
    if (last_packet != packets_sent - 1 || assembling) begin
      fail($sformatf("%s: last packet back is %0d of %0d", label, last_packet, packets_sent - 1));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("loop_stall=%d", loop_stall));
    $display("test %s, seed %0d", test, seed);

    reset_pins(1'b1, 1'b1, 3);
    check_clean("after the first reset");

    for (int round = 0; round < 30; round++) begin
      int delay;
      int kind;
      delay = $urandom_range(0, 60);
      case (test)
        "core_reset": kind = 0;
        "link_reset": kind = 1;
        "both_resets": kind = 2;
        default: kind = $urandom_range(0, 2);
      endcase
      fork
        begin
          repeat (3) send_packet();
        end
        begin
          repeat (delay) @(posedge link_clk);
          reset_pins(kind != 1, kind != 0, 1);
        end
      join
      check_clean($sformatf("round %0d", round));
    end

    $display("%0d packets sent, %0d whole back, %0d closed after a core reset", packets_sent, packets_received,
             packets_closed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
