// Leading-zero count of a word as a tree of halves, giving the width for a zero word.
module fp_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] value,
  output logic [COUNT-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int SIZE = 1 << LEVELS;

  // A one below the word stops the count at WIDTH.
  logic [SIZE-1:0] padded;

  assign padded = SIZE'({value, 1'b1}) << (SIZE - WIDTH - 1);

  // PAIRWISE MERGE
  logic [SIZE-1:0]   empty [LEVELS+1];
  logic [LEVELS-1:0] lead  [LEVELS+1][SIZE];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      empty[level] = '0;
      for (int node = 0; node < SIZE; node++) begin
        lead[level][node] = '0;
      end
    end

    for (int node = 0; node < SIZE; node++) begin
      empty[0][node] = ~padded[node];
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (SIZE >> level); node++) begin
        empty[level][node] = empty[level-1][2*node+1] & empty[level-1][2*node];
        if (empty[level-1][2*node+1]) begin
          lead[level][node] = lead[level-1][2*node] | LEVELS'(1 << (level - 1));
        end else begin
          lead[level][node] = lead[level-1][2*node+1];
        end
      end
    end
  end

  assign count = COUNT'(lead[LEVELS][0]);

endmodule
