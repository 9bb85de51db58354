// Spine station of one tile column: inbound bus register and the outbound OR chain register.
module spine_station (
  input  logic        clk,
  input  logic        rst_n,

  // INBOUND, from the west
  input  logic        west_in_valid,
  input  logic [2:0]  west_in_tile,
  input  logic [15:0] west_in_addr,
  input  logic [63:0] west_in_data,
  output logic        bus_in_valid,      // to both tiles of the column and the next station
  output logic [2:0]  bus_in_tile,
  output logic [15:0] bus_in_addr,
  output logic [63:0] bus_in_data,

  // OUTBOUND
  input  logic        lower_valid,
  input  logic [7:0]  lower_tag,
  input  logic [63:0] lower_data,
  input  logic        upper_valid,
  input  logic [7:0]  upper_tag,
  input  logic [63:0] upper_data,
  input  logic        east_valid,
  input  logic [7:0]  east_tag,
  input  logic [63:0] east_data,
  output logic        west_out_valid,
  output logic [7:0]  west_out_tag,
  output logic [63:0] west_out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_in_valid <= 1'b0;
    end
    else begin
      bus_in_valid <= west_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_in_tile <= west_in_tile;
    bus_in_addr <= west_in_addr;
    bus_in_data <= west_in_data;
  end

  // A tile drives zeros outside its slot, so the buses merge by OR. The register resets to
  // zero so that the next station's OR starts clean.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_out_valid <= 1'b0;
      west_out_tag <= 8'd0;
      west_out_data <= 64'd0;
    end
    else begin
      west_out_valid <= lower_valid | upper_valid | east_valid;
      west_out_tag <= lower_tag | upper_tag | east_tag;
      west_out_data <= lower_data | upper_data | east_data;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({lower_valid, upper_valid, east_valid}))
  else $error("spine collision: lower %b, upper %b, east %b", lower_valid, upper_valid, east_valid);

endmodule
