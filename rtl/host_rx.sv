// Host input stream: port registers on link_clk and the FIFO into the core domain.
module host_rx #(
  parameter int DEPTH = 16
) (
  input  logic         scan_en,

  // LINK SIDE
  input  logic         link_clk,
  input  logic         link_rst_n,        // link reset, synchronized to link_clk
  input  logic         link_core_rst_n,   // core reset, synchronized to link_clk
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  input  logic         host_in_last,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,        // core reset, synchronized to core_clk
  input  logic         core_link_rst_n,   // link reset, synchronized to core_clk
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready
);

  localparam int ADDR = $clog2(DEPTH);

  logic link_hold;
  logic core_hold;

  assign link_hold = ~(link_rst_n & link_core_rst_n);
  assign core_hold = ~(core_rst_n & core_link_rst_n);

  // PORT REGISTERS
  // Ready is a register, gated only by the held state so that no beat is taken in reset.
  logic         ready_q;
  logic         accept;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;

  assign host_in_ready = ready_q & ~link_hold;
  assign accept = host_in_valid & host_in_ready;

  always_ff @(posedge link_clk) begin
    if (link_hold) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge link_clk) begin
    in_data <= host_in_data;
    in_last <= host_in_last;
  end

  // PACKET STATE
  // Kept through a core reset: the host goes on with a packet that the reset cut, and the rest of
  // it is thrown away up to its last beat instead of being read as headers.
  logic in_packet;
  logic discard;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      in_packet <= 1'b0;
    end
    else if (accept) begin
      in_packet <= ~host_in_last;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      discard <= 1'b0;
    end
    else if (!link_core_rst_n) begin
      discard <= in_packet;
    end
    else if (in_valid & in_last) begin
      discard <= 1'b0;
    end
  end

  // FIFO
  logic          write_valid;
  logic          write_ready;
  logic [ADDR:0] write_used;
  logic [ADDR+1:0] committed;

  assign write_valid = in_valid & ~discard;

  // Room for the beat in the port register and one more taken at the next edge.
  assign committed = (ADDR+2)'(write_used) + (ADDR+2)'(in_valid) + (ADDR+2)'(accept);

  always_ff @(posedge link_clk) begin
    if (link_hold) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= committed < (ADDR+2)'(DEPTH);
    end
  end

  async_fifo #(
    .WIDTH(129),
    .DEPTH(DEPTH)
  ) u_fifo (
    .scan_en    (scan_en),
    .write_clk  (link_clk),
    .write_hold (link_hold),
    .write_valid(write_valid),
    .write_data ({in_last, in_data}),
    .write_ready(write_ready),
    .write_used (write_used),
    .read_clk   (core_clk),
    .read_hold  (core_hold),
    .read_valid (beat_valid),
    .read_data  ({beat_last, beat_data}),
    .read_ready (beat_ready)
  );

  // CHECKS
  assert property (@(posedge link_clk) disable iff (link_hold !== 1'b0) write_valid |-> write_ready)
  else $error("host input beat lost: the FIFO was full");

endmodule
