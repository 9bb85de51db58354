// March C- test and power-virus access pattern over the tile's three SRAMs.
module mbist #(
  parameter int READ_LATENCY = 1    // cycles from a read on these ports to its word on sram_rdata
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   mode,          // 1 virus, any other value March
  input  logic [31:0]  virus_cycles,
  output logic         done,
  output logic         fail,
  output logic         sram_req_valid,
  output logic [2:0]   sram_req_write,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata0,
  input  logic [127:0] sram_rdata1,
  input  logic [127:0] sram_rdata2,
  output logic         virus_active
);

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        running;
  logic        issuing;
  logic        virus;
  logic [2:0]  element;
  logic        second;       // second operation of a two-operation element
  logic [31:0] remaining;    // virus cycles still to issue

  // OPERATION
  logic two_ops;
  logic down;
  logic background;
  logic value;
  logic is_write;
  logic address_end;
  logic next_down;
  logic element_end;

  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign background = (element == 3'd2) | (element == 3'd4);
  assign value = background ^ second;
  assign is_write = virus ? ~second : ((element == 3'd0) | second);
  assign address_end = down ? (sram_addr == 8'd0) : (sram_addr == 8'hff);
  assign element_end = address_end & (~two_ops | second);

  // SEQUENCE
  logic start_run;

  assign start_run = start & ~running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
    end
    else if (start_run) begin
      running <= 1'b1;
      issuing <= (mode != 2'd1) | (virus_cycles != 32'd0);
    end
    else if (issuing) begin
      if (virus) begin
        issuing <= remaining != 32'd1;
      end
      else begin
        issuing <= ~(element_end & (element == LAST_ELEMENT));
      end
    end
    else if (done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_run) begin
      virus <= mode == 2'd1;
      remaining <= virus_cycles;
      element <= 3'd0;
      second <= 1'b0;
      sram_addr <= 8'd0;
    end
    else if (issuing & virus) begin
      remaining <= remaining - 32'd1;
      second <= ~second;
      if (second) begin
        sram_addr <= sram_addr + 8'd1;
      end
    end
    else if (issuing) begin
      if (two_ops & ~second) begin
        second <= 1'b1;
      end
      else if (element_end) begin
        second <= 1'b0;
        element <= element + 3'd1;
        sram_addr <= next_down ? 8'hff : 8'd0;
      end
      else begin
        second <= 1'b0;
        sram_addr <= down ? sram_addr - 8'd1 : sram_addr + 8'd1;
      end
    end
  end

  // SRAM PORTS
  // Virus writes alternate between 0x55 and 0xaa bytes by address, so every read word differs from the last.
  logic data_high;
  logic data_low;

  assign data_high = virus ? sram_addr[0] : value;
  assign data_low = virus ? ~sram_addr[0] : value;
  assign sram_req_valid = issuing;
  assign sram_req_write = {3{is_write}};
  assign sram_wdata = {64{data_high, data_low}};
  assign virus_active = issuing & virus;

  // READ CHECK
  logic [READ_LATENCY-1:0] check_pending;
  logic [READ_LATENCY-1:0] check_value;
  logic                    compare_valid;
  logic [2:0]              mismatch;

  logic read_issued;

  assign read_issued = issuing & ~virus & ~is_write;

  if (READ_LATENCY == 1) begin : g_check_one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_pending <= 1'b0;
      end
      else begin
        check_pending <= read_issued;
      end
    end

    always_ff @(posedge clk) begin
      check_value <= value;
    end
  end
  else begin : g_check_chain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_pending <= '0;
      end
      else begin
        check_pending <= {check_pending[READ_LATENCY-2:0], read_issued};
      end
    end

    always_ff @(posedge clk) begin
      check_value <= {check_value[READ_LATENCY-2:0], value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end
    else begin
      compare_valid <= check_pending[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    mismatch[0] <= |(sram_rdata0 ^ {128{check_value[READ_LATENCY-1]}});
    mismatch[1] <= |(sram_rdata1 ^ {128{check_value[READ_LATENCY-1]}});
    mismatch[2] <= |(sram_rdata2 ^ {128{check_value[READ_LATENCY-1]}});
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end
    else if (start_run) begin
      done <= 1'b0;
      fail <= 1'b0;
    end
    else begin
      if (compare_valid & (mismatch != 3'd0)) begin
        fail <= 1'b1;
      end
      if (running & ~issuing & (check_pending == '0) & ~compare_valid) begin
        done <= 1'b1;
      end
    end
  end

endmodule
