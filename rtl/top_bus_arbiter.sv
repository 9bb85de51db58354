// Fixed-priority arbiter and output register of the spine bus into the tiles.
module top_bus_arbiter #(
  parameter int SOURCES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // REQUESTS, highest priority first
  input  logic [SOURCES-1:0]        request,
  input  logic [SOURCES-1:0][2:0]   request_tile,
  input  logic [SOURCES-1:0][15:0]  request_addr,
  input  logic [SOURCES-1:0][63:0]  request_data,
  output logic [SOURCES-1:0]        grant,

  // SPINE
  output logic                      bus_valid,
  output logic [2:0]                bus_tile,
  output logic [15:0]               bus_addr,
  output logic [63:0]               bus_data
);

  localparam int INDEX = $clog2(SOURCES);

  logic [INDEX-1:0] choice;

  always_comb begin
    choice = '0;
    grant = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (request[source]) begin
        choice = INDEX'(source);
      end
    end
    grant[choice] = request[choice];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end
    else begin
      bus_valid <= |request;
    end
  end

  always_ff @(posedge clk) begin
    bus_tile <= request_tile[choice];
    bus_addr <= request_addr[choice];
    bus_data <= request_data[choice];
  end

endmodule
