// Dual-clock FIFO with Gray-coded pointers and a reset handshake between its sides.
module async_fifo #(
  parameter int WIDTH = 129,
  parameter int DEPTH = 16,
  parameter int ADDR = $clog2(DEPTH)
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_hold,   // either domain in reset, as the write side sees it
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic [ADDR:0]    write_used,   // entries in use, counted against the synchronized read pointer

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_hold,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  function automatic logic [ADDR:0] gray_to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int bit_index = ADDR - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // HOLD HANDSHAKE
  // A side clears its pointer only once it sees the other side held as well, so that neither
  // side ever samples a pointer that jumps by more than one Gray step.
  logic write_hold_q;
  logic read_hold_q;
  logic write_sees_read_hold;
  logic read_sees_write_hold;
  logic write_clear;
  logic read_clear;

  always_ff @(posedge write_clk) begin
    write_hold_q <= write_hold;
  end

  always_ff @(posedge read_clk) begin
    read_hold_q <= read_hold;
  end

  sync_bit u_read_hold_sync (
    .clk     (write_clk),
    .data_in (read_hold_q),
    .data_out(write_sees_read_hold)
  );

  sync_bit u_write_hold_sync (
    .clk     (read_clk),
    .data_in (write_hold_q),
    .data_out(read_sees_write_hold)
  );

  assign write_clear = write_hold & write_sees_read_hold;
  assign read_clear = read_hold & read_sees_write_hold;

  // WRITE POINTER
  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_binary_next;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_gray_sync;
  logic [ADDR:0] read_binary_sync;
  logic          write_enable;

  assign read_binary_sync = gray_to_binary(read_gray_sync);
  assign write_used = write_binary - read_binary_sync;
  assign write_ready = ~write_used[ADDR] & ~write_hold;
  assign write_enable = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end
    else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // READ POINTER
  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_binary_next;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] write_gray_sync;
  logic          read_enable;

  assign read_valid = (read_gray != write_gray_sync) & ~read_hold;
  assign read_enable = read_valid & read_ready;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end
    else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER CROSSINGS
  for (genvar bit_index = 0; bit_index <= ADDR; bit_index++) begin : g_pointer_sync
    sync_bit u_read_sync (
      .clk     (write_clk),
      .data_in (read_gray[bit_index]),
      .data_out(read_gray_sync[bit_index])
    );

    sync_bit u_write_sync (
      .clk     (read_clk),
      .data_in (write_gray[bit_index]),
      .data_out(write_gray_sync[bit_index])
    );
  end

  // STORAGE
  // Each entry has its own clock gate, which stands in for the write enable.
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable & (write_binary[ADDR-1:0] == ADDR'(entry))),
      .test_enable (scan_en),
      .reset_active(1'b0),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entries[entry] = word;
  end

  assign read_data = entries[read_binary[ADDR-1:0]];

  // CHECKS
  assert property (@(posedge write_clk) disable iff (write_hold !== 1'b0) write_used <= (ADDR+1)'(DEPTH))
  else $error("write side counts %0d entries in a FIFO of %0d", write_used, DEPTH);

endmodule
