// Pin rules of the top proofs: the core reset keeps its minimum low time, functional mode.
module top_pins #(
  parameter int PIN_LOW = 20                  // the specification's minimum low time of core_rst_n
) (
  input logic clk,
  input logic core_rst_n,
  input logic test_mode,
  output logic settled                        // the reset path holds reset values (cycle 7 on, reset proof)
);

  logic [5:0] cycle = '0;
  logic [5:0] pin_low = '0;
  logic       pin_before = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 6'(cycle != '1);
    pin_before <= core_rst_n;
    pin_low <= core_rst_n ? '0 : pin_low + 6'(pin_low != '1);
  end

  assign settled = cycle >= 6'd7;

  always_comb begin
    assume (!test_mode);
    if (cycle < 6'(PIN_LOW)) begin
      assume (!core_rst_n);
    end
    if (core_rst_n && !pin_before) begin
      assume (pin_low >= 6'(PIN_LOW));
    end
  end

endmodule

// A tile's view of its port: the reset register and the SPEED writes that reach the port.
module top_port_view #(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        settled,
  input  logic        tile_reset_n,
  input  logic        bus_valid,
  input  logic [2:0]  bus_tile,
  input  logic [15:0] bus_addr,
  output logic        rst_n,                  // the tile's own reset register
  output logic        reset_seen,             // rst_n has been low since the reset path settled
  output logic        speed_write,            // a SPEED write at the port pins, for this tile or for all
  output logic        speed_start,            // the port's speed_start register, taken or not
  output logic        speed_next              // a SPEED write in the port's bus register
);

  logic        bus_valid_q;
  logic [2:0]  bus_tile_q;
  logic [15:0] bus_addr_q;

  assign speed_write = bus_valid && (bus_tile == 3'(TILE) || bus_tile == 3'd7) && bus_addr[15:14] == 2'd0 &&
                       bus_addr[7:0] == 8'h0c;
  assign speed_next = bus_valid_q && (bus_tile_q == 3'(TILE) || bus_tile_q == 3'd7) && bus_addr_q[15:14] == 2'd0 &&
                      bus_addr_q[7:0] == 8'h0c;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= tile_reset_n;
    reset_seen <= reset_seen || (settled && !rst_n);
    bus_tile_q <= bus_tile;
    bus_addr_q <= bus_addr;
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
      speed_start <= 1'b0;
    end else begin
      bus_valid_q <= bus_valid;
      speed_start <= speed_next;
    end
  end

endmodule
