// Return buffer of shared-unit results, filled on the free clock and drained on the lane's schedule.
module lane_return #(
  parameter int DEPTH = 8
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic push,
  input  logic [31:0] push_value,
  input  logic pop,                         // already qualified by the solver enable
  output logic [31:0] head
);

  localparam int POINTER = DEPTH > 4 ? 3 : 2;

  logic [DEPTH-1:0][31:0] slot;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0] count;
  logic [POINTER:0] count_next;
  logic [POINTER-1:0] read_next;
  logic [31:0] head_q;                      // the word at the head after this edge, when one is stored
  logic empty;

  always_ff @(posedge core_clk) begin
    if (push) begin
      slot[write_pointer] <= push_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      empty <= count_next == '0;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // The head is kept in a register so that only a 2:1 select stands before the lane's operand select.
  assign count_next = count + (POINTER+1)'(push) - (POINTER+1)'(pop);
  assign read_next = read_pointer + POINTER'(pop);

  always_ff @(posedge core_clk) begin
    if (count == (POINTER+1)'(pop) && push) begin
      head_q <= push_value;
    end else begin
      head_q <= slot[read_next];
    end
  end

  // An empty buffer passes the arriving result straight through, so a result is due the cycle it arrives.
  assign head = empty ? push_value : head_q;

  // the schedule pops exactly what it issued, in order
  a_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n) !(push && !pop && count == DEPTH));
  a_no_underflow: assert property (@(posedge core_clk) disable iff (!rst_n) !(pop && !push && count == 0));

endmodule
