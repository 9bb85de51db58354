package clock_gate_check_pkg;
  int gates = 0;                          // clock gates with a checker
  int window_edges = 0;                   // core clock edges of the last test-mode window
  int passed = 0;                         // gates that passed a whole window, over every window
  event closed;                           // raised once test mode has fallen
endpackage

module clock_gate_check (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);

  string gate;
  int clock_edges = 0;
  int gated_edges = 0;

  // NAME OF THE CLOCK GATE
  initial begin
    gate = $sformatf("%m");
    for (int i = gate.len() - 1; i > 0; i--) begin
      if (gate[i] == ".") begin
        gate = gate.substr(0, i - 1);
        break;
      end
    end
    clock_gate_check_pkg::gates++;
  end

  // EDGES WHILE THE TEST ENABLE IS HIGH
  always @(posedge clk) begin
    if (test_enable === 1'b1) begin
      clock_edges++;
    end
  end

  always @(posedge gated_clk) begin
    if (test_enable === 1'b1) begin
      gated_edges++;
    end
  end

  // END OF A WINDOW
  // The window is judged on the bench's event, not on the fall of the test enable, because a gate whose enable
  // never rose must fail too, and the register-file gates have no clock at all once the solver gate closes.
  always @(clock_gate_check_pkg::closed) begin
    if (clock_edges != clock_gate_check_pkg::window_edges) begin
      $error("clock gate: %s had its test enable high at %0d of %0d clock edges in test mode", gate, clock_edges,
             clock_gate_check_pkg::window_edges);
    end else if (gated_edges != clock_edges) begin
      $error("clock gate: %s passed %0d of %0d clock edges in test mode", gate, gated_edges, clock_edges);
    end else begin
      clock_gate_check_pkg::passed++;
    end
    clock_edges = 0;
    gated_edges = 0;
  end

endmodule

bind clock_gate clock_gate_check u_test_check (
  .clk(clk),
  .test_enable(test_enable),
  .gated_clk(gated_clk)
);
