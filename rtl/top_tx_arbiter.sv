// Packet arbiter in front of the host output FIFO, one whole packet at a time.
module top_tx_arbiter #(
  parameter int SOURCES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_rst_n,     // link reset, synchronized to this clock

  // SOURCES, highest priority first
  input  logic [SOURCES-1:0]         source_valid,
  input  logic [SOURCES-1:0][127:0]  source_data,
  input  logic [SOURCES-1:0]         source_last,
  output logic [SOURCES-1:0]         source_ready,

  // FIFO
  output logic                       fifo_valid,
  output logic [127:0]               fifo_data,
  output logic                       fifo_last,
  input  logic                       fifo_ready
);

  localparam int INDEX = $clog2(SOURCES);

  logic             locked;
  logic             dropping;
  logic [INDEX-1:0] owner;
  logic [INDEX-1:0] first;
  logic [INDEX-1:0] choice;
  logic             chosen_valid;
  logic             moved;

  always_comb begin
    first = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (source_valid[source]) begin
        first = INDEX'(source);
      end
    end
  end

  assign choice = locked ? owner : first;
  assign chosen_valid = source_valid[choice];
  assign fifo_valid = chosen_valid & ~dropping;
  assign fifo_data = source_data[choice];
  assign fifo_last = source_last[choice];
  assign moved = chosen_valid & (dropping | fifo_ready);

  always_comb begin
    source_ready = '0;
    source_ready[choice] = dropping | fifo_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end
    else if (moved) begin
      locked <= ~fifo_last;
    end
  end

  always_ff @(posedge clk) begin
    if (moved) begin
      owner <= choice;
    end
  end

  // A link reset drops the rest of the packet being sent, so that the next one starts whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end
    else if (!link_rst_n & locked) begin
      dropping <= 1'b1;
    end
    else if (moved & fifo_last) begin
      dropping <= 1'b0;
    end
  end

endmodule
