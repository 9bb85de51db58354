// Bound into the host output stream, a check that the port's data register loads only a word that is due.
module output_watch (
  input logic         link_clk,
  input logic         link_rst_n,
  input logic         link_core_rst_n,
  input logic [127:0] data,
  input logic         last,
  input logic         word_valid,           // the FIFO offers a word
  input logic         word_ready,           // and the port takes it at this edge
  input logic         close_due             // the closing beat of a packet cut by a core reset
);

  bit           enabled = 1'b0;
  bit           checking = 1'b0;
  bit           started = 1'b0;
  logic [127:0] data_before;
  bit           due_before = 1'b0;
  longint       cycle = 0;
  longint       changes = 0;
  longint       violations = 0;

  initial begin
    enabled = $test$plusargs("output_watch");
  end

  // The register takes its value at an edge from what stands before it, so a change seen at one edge is judged
  // by the FIFO handshake and the closing beat of the edge before.
  always @(posedge link_clk) begin
    cycle <= cycle + 1;
    if (enabled && checking && !started) begin
      started = 1'b1;
      $display("output watch: checking from link cycle %0d (%0.3f ns)", cycle, $realtime);
    end
    if (enabled && checking && data !== data_before) begin
      changes++;
      if (!due_before) begin
        violations++;
        $display("output watch: link cycle %0d (%0.3f ns): LOAD WITHOUT A WORD %0d of %0d changes, host_out_data %h last %0d, was %h",
                 cycle, $realtime, violations, changes, data, last, data_before);
      end
    end
    data_before <= data;
    due_before <= (word_valid && word_ready) || close_due;
    checking <= link_rst_n && link_core_rst_n;
  end

endmodule

bind host_tx output_watch u_output_watch (
  .link_clk        (link_clk),
  .link_rst_n      (link_rst_n),
  .link_core_rst_n (link_core_rst_n),
  .data            (host_out_data),
  .last            (host_out_last),
  .word_valid      (u_fifo.read_valid),
  .word_ready      (u_fifo.read_ready),
  .close_due       (close_pending)
);
