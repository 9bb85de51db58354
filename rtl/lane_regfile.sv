// Operand register file of a lane: 32 entries, seven registered read ports, three write ports.
module lane_regfile #(
  parameter int ENTRIES = 32,
  parameter int READS = 7,
  parameter int WRITES = 3
) (
  input  logic clk,
  input  logic reset_active,
  input  logic test_mode,
  input  logic [READS-1:0][4:0] read_address,
  output logic [READS-1:0][31:0] read_data,
  input  logic [WRITES-1:0] write_enable,
  input  logic [WRITES-1:0][4:0] write_address,
  input  logic [WRITES-1:0][31:0] write_data
);

  logic [ENTRIES-1:0][31:0] entry;

  // ENTRIES, EACH BEHIND ITS OWN CLOCK GATE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [WRITES-1:0] hit;
    logic entry_clk;
    logic [31:0] next;
    logic [31:0] value;

    for (genvar w = 0; w < WRITES; w++) begin : g_hit
      assign hit[w] = write_enable[w] && (write_address[w] == 5'(e));
    end

    always_comb begin
      next = write_data[0];
      for (int w = 1; w < WRITES; w++) begin
        if (hit[w]) begin
          next = write_data[w];
        end
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(|hit),
      .test_enable(test_mode),
      .reset_active(reset_active),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next;
    end

    assign entry[e] = value;
  end

  // READ PORTS
  always_ff @(posedge clk) begin
    for (int r = 0; r < READS; r++) begin
      read_data[r] <= entry[read_address[r]];
    end
  end

endmodule
