// Shifts a known pattern through one scan chain and checks every bit that leaves it and the order of its flops.
`timescale 1ns/1ps
module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int WINDOW = 256,       // bits checked at scan_out before the order is sampled
  parameter int SAMPLES = 16,       // cycles in which every flop of the chain is sampled
  parameter int MAX_FLOPS = 32768
) (
  input  logic                 clk,
  input  logic                 probed,   // state holds the chain's flops, from scan_in on
  input  logic [MAX_FLOPS-1:0] state,    // taken at the falling edge while sampling is high
  output logic                 sampling,
  output logic                 scan_in,
  input  logic                 scan_out,
  output logic                 finished,
  output logic                 passed
);

  // PATTERN
  // Alternating bits, a walking one, a walking zero, then a 16-bit LFSR. The
  // phases differ by chain, so two chains that are crossed never agree.
  function automatic logic pattern(int t, logic [15:0] lfsr);
    if (t < 64) begin
      return 1'((t + INDEX) % 2);
    end
    if (t < 128) begin
      return t == 64 + 3 * INDEX;
    end
    if (t < 192) begin
      return t != 128 + 3 * INDEX;
    end
    return lfsr[0];
  endfunction

  initial begin
    int length;
    int first_known;
    int mismatches;
    int misplaced;
    logic inverting;
    logic expected;
    logic [15:0] lfsr;
    logic history [];
    scan_in = 1'bx;
    sampling = 1'b0;
    finished = 1'b0;
    passed = 1'b0;
    if (!$value$plusargs($sformatf("chain%0d=%%d", INDEX), length) || length <= 0) begin
      $display("chain %0d: no length given, not checked", INDEX);
      passed = 1'b1;
      finished = 1'b1;
    end
    else begin
      inverting = 1'(length % 2);
      lfsr = 16'(16'hace1 + 16'h1111 * INDEX);
      first_known = -1;
      mismatches = 0;
      misplaced = 0;
      history = new[length + WINDOW + SAMPLES];

      // SHIFT
      // A bit driven after cycle t's rising edge is taken at the next one and,
      // through a chain of N flops, is at scan_out after cycle t + N.
      for (int t = 0; t < length + WINDOW + SAMPLES; t++) begin
        @(negedge clk);
        if (first_known < 0 && !$isunknown(scan_out)) begin
          first_known = t;
        end
        if (t >= length) begin
          expected = history[t - length] ^ inverting;
          if (scan_out !== expected) begin
            if (mismatches < 4) begin
              $display("chain %0d: bit %0d left as %b, expected %b", INDEX, t - length, scan_out, expected);
            end
            mismatches++;
          end
        end

        // ORDER
        // Flop k holds the bit driven k + 1 cycles ago, inverted k + 1 times,
        // if the chain file lists it at k. By now the chain holds LFSR bits
        // only, so two flops out of order differ in some sample. The harness
        // takes state at the same falling edge, so it is read 1 ns later.
        if (t >= length + WINDOW && probed) begin
          #1;
          for (int k = 0; k < length; k++) begin
            expected = history[t - k - 1] ^ 1'((k + 1) % 2);
            if (state[k] !== expected) begin
              if (misplaced < 4) begin
                $display("chain %0d: flop %0d holds %b in cycle %0d, expected %b", INDEX, k, state[k], t, expected);
              end
              misplaced++;
            end
          end
        end
        history[t] = pattern(t, lfsr);
        scan_in = history[t];
        sampling = t + 1 >= length + WINDOW && t + 1 < length + WINDOW + SAMPLES;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end

      // RESULT
      passed = first_known == length && mismatches == 0 && misplaced == 0;
      $display("chain %0d: %0d flops, %s, output known from cycle %0d, %0d bits checked, %0d wrong, %s: %s",
               INDEX, length, inverting ? "inverting" : "not inverting", first_known, WINDOW + SAMPLES, mismatches,
               probed ? $sformatf("%0d wrong flop samples", misplaced) : "order not probed", passed ? "pass" : "FAIL");
      if (!passed) begin
        $error("chain %0d failed the shift check", INDEX);
      end
      finished = 1'b1;
    end
  end

endmodule
