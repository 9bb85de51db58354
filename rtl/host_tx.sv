// Host output stream: the FIFO from the core domain and port registers on link_clk.
module host_tx #(
  parameter int DEPTH = 16
) (
  input  logic         scan_en,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,        // core reset, synchronized to core_clk
  input  logic         core_link_rst_n,   // link reset, synchronized to core_clk
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  // LINK SIDE
  input  logic         link_clk,
  input  logic         link_rst_n,        // link reset, synchronized to link_clk
  input  logic         link_core_rst_n,   // core reset, synchronized to link_clk
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [127:0] host_out_data,
  output logic         host_out_last
);

  localparam int ADDR = $clog2(DEPTH);

  logic link_hold;
  logic core_hold;

  assign link_hold = ~(link_rst_n & link_core_rst_n);
  assign core_hold = ~(core_rst_n & core_link_rst_n);

  // FIFO
  logic          read_valid;
  logic [127:0]  read_data;
  logic          read_last;
  logic          read_ready;
  logic [ADDR:0] write_used;

  async_fifo #(
    .WIDTH(129),
    .DEPTH(DEPTH)
  ) u_fifo (
    .scan_en    (scan_en),
    .write_clk  (core_clk),
    .write_hold (core_hold),
    .write_valid(beat_valid),
    .write_data ({beat_last, beat_data}),
    .write_ready(beat_ready),
    .write_used (write_used),
    .read_clk   (link_clk),
    .read_hold  (link_hold),
    .read_valid (read_valid),
    .read_data  ({read_last, read_data}),
    .read_ready (read_ready)
  );

  // PORT REGISTERS
  logic out_valid;
  logic load;
  logic taken;
  logic close_pending;

  assign host_out_valid = out_valid & ~link_hold;
  assign taken = host_out_valid & host_out_ready;
  assign load = ~out_valid | host_out_ready;
  assign read_ready = load & ~close_pending & ~link_hold;

  always_ff @(posedge link_clk) begin
    if (link_hold) begin
      out_valid <= 1'b0;
    end
    else if (load) begin
      out_valid <= close_pending | read_valid;
    end
  end

  // last is qualified by the FIFO's valid, so that it is known from reset on even while the
  // entries behind it have never been written. The data may stay unknown until valid.
  always_ff @(posedge link_clk) begin
    if (load) begin
      host_out_data <= close_pending ? 128'd0 : read_data;
      host_out_last <= close_pending | (read_valid & read_last);
    end
  end

  // PACKET STATE
  // Kept through a core reset: a packet that the reset cut is closed with one zero beat marked
  // last, so that the host sees its length disagree with its header and drops it.
  logic out_packet;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      out_packet <= 1'b0;
    end
    else if (taken) begin
      out_packet <= ~host_out_last;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      close_pending <= 1'b0;
    end
    else if (!link_core_rst_n) begin
      close_pending <= out_packet;
    end
    else if (load) begin
      close_pending <= 1'b0;
    end
  end

endmodule
