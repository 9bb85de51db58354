// Model of fakeram_256x128; +sram_fault=TILE:MEM:ROW:BIT sticks a bit at 1 in the instance under u_sram_prim, u_sram_slope or u_sram_cons (MEM 0 to 2) whose path has TILE as its last number before that name (none counts as 0).
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [127:0] rd_out;
  input  logic [7:0]   addr_in;
  input  logic         we_in;
  input  logic [127:0] wd_in;
  input  logic         clk;
  input  logic         ce_in;

  logic [127:0] memory [256];
  logic [127:0] stuck_mask;     // bits read as 1 in stuck_row
  logic [7:0]   stuck_row;

  // FAULT SELECTION
  function automatic int memory_number(string path, output int position);
    string names [3];
    names[0] = "u_sram_prim";
    names[1] = "u_sram_slope";
    names[2] = "u_sram_cons";
    for (int m = 0; m < 3; m++) begin
      for (int i = 0; i + names[m].len() <= path.len(); i++) begin
        if (path.substr(i, i + names[m].len() - 1) == names[m]) begin
          position = i;
          return m;
        end
      end
    end
    position = 0;
    return -1;
  endfunction

  // The tile number is the last run of digits ahead of the memory's name, as in g_tile[3].u_tile or u_tile3.
  function automatic int tile_number(string path, int position);
    int value;
    int scale;
    int i;
    i = position - 1;
    while (i >= 0 && (path.getc(i) < "0" || path.getc(i) > "9")) begin
      i--;
    end
    value = 0;
    scale = 1;
    while (i >= 0 && path.getc(i) >= "0" && path.getc(i) <= "9") begin
      value += scale * (int'(path.getc(i)) - 48);
      scale *= 10;
      i--;
    end
    return value;
  endfunction

  initial begin
    string path;
    string request;
    int fault_tile;
    int fault_memory;
    int fault_row;
    int fault_bit;
    int fields;
    int position;
    int own_memory;
    stuck_mask = '0;
    stuck_row = '0;
    path = $sformatf("%m");
    own_memory = memory_number(path, position);
    if ($value$plusargs("sram_fault=%s", request)) begin
      fields = $sscanf(request, "%d:%d:%d:%d", fault_tile, fault_memory, fault_row, fault_bit);
      if (fields != 4) begin
        $error("sram_fault wants TILE:MEM:ROW:BIT, got %s", request);
      end
      else if (own_memory == fault_memory && tile_number(path, position) == fault_tile) begin
        stuck_row = fault_row[7:0];
        stuck_mask[fault_bit[6:0]] = 1'b1;
        $display("%m: bit %0d of row %0d stuck at 1", fault_bit, fault_row);
      end
    end
  end

  // ACCESS
  // A write replaces the word, and a read during a write returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      if (addr_in == stuck_row) begin
        rd_out <= memory[addr_in] | stuck_mask;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // Scan shift drives the macro's pins from chains that are still filling, so
  // a shift harness turns this check off with +sram_shift.
  bit shift_harness;

  initial shift_harness = $test$plusargs("sram_shift");

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !shift_harness) begin
      assert (!$isunknown({we_in, addr_in}))
      else $error("%m: access with an unknown address or write enable");
    end
  end

endmodule
