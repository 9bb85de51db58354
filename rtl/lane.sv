// Solver lane: one iteration a frame from the schedule ROM on one FMA and one adder.
module lane
  import fvs_pkg::*;
  import lane_rom_pkg::*;
  import tile_seq_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,                         // solver clock, held by the dt gate
  input  logic core_clk,
  input  logic rst_n,
  input  logic advance,                     // the solver clock has an edge this cycle
  input  logic reset_active,
  input  logic test_mode,
  input  logic virus,
  input  logic [4:0] frame_cycle,
  input  lane_desc_t desc_in,               // taken at the lane's frame start

  // configuration and lambda
  input  logic [31:0] gm1,
  input  logic [31:0] igm1,
  input  logic [1:0][31:0] lambda,
  input  logic [1:0][31:0] lambda_half,
  input  logic [1:0] lambda_valid,

  // SRAM rows returned to this lane
  input  logic [2:0] capture,
  input  logic [2:0][127:0] return_row,
  output logic [127:0] prim_wdata,
  output logic [127:0] cons_wdata,

  // shared unit
  output logic shared_valid,
  output logic shared_op,
  output logic [31:0] shared_x,
  output logic [31:0] shared_y,
  input  logic result_valid,
  input  logic [31:0] result,

  // wave speeds and the dt gate
  output logic wave_valid,
  output logic wave_end,
  output logic wave_parity,
  output logic wave_stage,
  output logic [31:0] wave_value,
  output logic lam_request,
  output logic lam_parity,
  output logic lam_request_next,            // lam_request of the next cycle, for the solver enable
  output logic lam_parity_next,
  output logic cons_stage                   // stage of the words in the conservative write buffer
);

  localparam logic DIRECTION = INDEX % 2 == 1;
  localparam int OFFSET = LANE_OFFSET[INDEX];

  function automatic lane_desc_t desc_at(input lane_desc_t [AGES-1:0] list, input logic [2:0] age);
    desc_at = '0;
    for (int a = 0; a < AGES; a++) begin
      if (age == 3'(a)) begin
        desc_at = list[a];
      end
    end
  endfunction

  // FRAME POSITION
  logic [4:0] local_cycle;
  logic [4:0] frame_count;
  lane_desc_t [AGES-1:0] desc;

  assign local_cycle = frame_cycle - 5'(OFFSET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      for (int a = 0; a < AGES; a++) begin
        desc[a] <= '0;
      end
    end else if (local_cycle == 5'd31) begin
      frame_count <= frame_count + 1'b1;
      desc[0] <= desc_in;
      for (int a = 1; a < AGES; a++) begin
        desc[a] <= desc[a-1];
      end
    end
  end

  // FETCH
  // Register addresses are looked up three cycles ahead of their select, because they are rotated and read first.
  // The rest of a row is looked up again for the select register, one cycle ahead.
  typedef struct packed {
    logic [6:0][4:0] read;                  // shared y, x, adder b, a, FMA c, b, a
    logic [2:0][4:0] dest;                  // shared, adder, FMA
    logic [1:0] add_flag;
    logic [1:0] flag_dest;
  } address_t;

  // VIRUS PATTERN
  // The virus moves the register file's read and write addresses on by one
  // entry every cycle, so that every port reads and both units' results are
  // written at a new entry each cycle.
  logic toggle;
  logic [4:0] virus_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      virus_frame <= 5'd0;
    end else begin
      toggle <= virus ? !toggle : 1'b0;
      virus_frame <= virus ? virus_frame + 5'd1 : 5'd0;
    end
  end

  rom_word_t rom_word;
  rom_word_t select_word;
  address_t fetch_address;
  logic [4:0] fetch_frame;

  lane_rom u_rom (
    .direction(DIRECTION),
    .index(local_cycle),
    .word(rom_word)
  );

  lane_rom u_rom_select (
    .direction(DIRECTION),
    .index(local_cycle - 5'(FETCH_AHEAD - 1)),
    .word(select_word)
  );

  always_ff @(posedge clk) begin
    fetch_address.read <= {rom_word.shared_reg_y, rom_word.shared_reg_x, rom_word.add_reg_b, rom_word.add_reg_a,
                           rom_word.fma_reg_c, rom_word.fma_reg_b, rom_word.fma_reg_a};
    fetch_address.dest <= {rom_word.shared_dest, rom_word.add_dest, rom_word.fma_dest};
    fetch_address.add_flag <= rom_word.add_flag;
    fetch_address.flag_dest <= rom_word.flag_dest;
    fetch_frame <= virus ? virus_frame : frame_count;
  end

  // ROTATE REGISTER ADDRESSES
  address_t address;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      address.read[k] <= fetch_address.read[k] + fetch_frame;
    end
    for (int k = 0; k < 3; k++) begin
      address.dest[k] <= fetch_address.dest[k] + fetch_frame;
    end
    address.add_flag <= fetch_address.add_flag + fetch_frame[1:0];
    address.flag_dest <= fetch_address.flag_dest + fetch_frame[1:0];
  end

  // READ THE REGISTER FILE
  rom_word_t issue;                         // the row of the operand select
  logic [6:0][31:0] file_value;
  logic [2:0] file_write;
  logic [2:0][4:0] file_write_address;
  logic [2:0][31:0] file_write_data;

  always_ff @(posedge clk) begin
    issue <= select_word;
    issue.fma_dest <= address.dest[0];
    issue.add_dest <= address.dest[1];
    issue.shared_dest <= address.dest[2];
    issue.add_flag <= address.add_flag;
    issue.flag_dest <= address.flag_dest;
  end

  lane_regfile u_regfile (
    .clk(clk),
    .reset_active(reset_active),
    .test_mode(test_mode),
    .read_address(address.read),
    .read_data(file_value),
    .write_enable(file_write),
    .write_address(file_write_address),
    .write_data(file_write_data)
  );

  // RESULTS AND BYPASS
  logic shared_pop;
  logic [31:0] fma_result;
  logic [31:0] add_result;
  logic [31:0] shared_head;
  logic [31:0] fma_result_d;
  logic [31:0] add_result_d;
  logic [31:0] shared_head_d;

  always_ff @(posedge clk) begin
    fma_result_d <= fma_result;
    add_result_d <= add_result;
    if (shared_pop) begin
      shared_head_d <= shared_head;
    end
  end

  lane_return #(
    .DEPTH(8)
  ) u_return (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .push(result_valid),
    .push_value(result),
    .pop(shared_pop && advance),
    .head(shared_head)
  );

  // OPERAND POOL
  logic [2:0][127:0] captured;
  logic [2:0][31:0] carry;
  lane_desc_t lam_desc;
  logic [31:0] lam_value;
  logic [31:0][31:0] pool;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (capture[m]) begin
        captured[m] <= return_row[m];
      end
    end
  end

  assign lam_desc = desc_at(desc, issue.lam_age);
  assign lam_value = lam_desc.stage ? lambda_half[lam_desc.parity] : lambda[lam_desc.parity];

  always_comb begin
    pool = '0;
    pool[SRC_FMA0] = fma_result;
    pool[SRC_FMA1] = fma_result_d;
    pool[SRC_ADD0] = add_result;
    pool[SRC_ADD1] = add_result_d;
    pool[SRC_SHR0] = shared_head;
    pool[SRC_SHR1] = shared_head_d;
    for (int w = 0; w < 4; w++) begin
      pool[SRC_P0 + 5'(w)] = captured[MEM_PRIM][32*w +: 32];
      pool[SRC_S0 + 5'(w)] = captured[MEM_SLOPE][32*w +: 32];
      pool[SRC_C0 + 5'(w)] = captured[MEM_CONS][32*w +: 32];
    end
    pool[SRC_K_ZERO] = 32'h0000_0000;
    pool[SRC_K_NEGZERO] = 32'h8000_0000;
    pool[SRC_K_ONE] = 32'h3f80_0000;
    pool[SRC_K_HALF] = FP_HALF;
    pool[SRC_K_GM1] = gm1;
    pool[SRC_K_IGM1] = igm1;
    pool[SRC_K_LAM] = lam_value;
    for (int k = 0; k < 3; k++) begin
      pool[SRC_CARRY0 + 5'(k)] = carry[k];
    end
  end

  // OPERAND SELECTION
  // Each port offers only the sources that the schedule takes there.
  function automatic logic [31:0] operand(input logic [31:0][31:0] sources, input logic [31:0] file,
                                          input logic [31:0] used, input logic [4:0] source);
    operand = '0;
    for (int s = 0; s < 32; s++) begin
      if (used[s] && source == 5'(s)) begin
        operand = s == int'(SRC_RF) ? file : sources[s];
      end
    end
  endfunction

  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] shared_a;
  logic [31:0] shared_b;

  assign fma_a = operand(pool, file_value[0], USED_FMA_A, issue.fma_src_a);
  assign fma_b = operand(pool, file_value[1], USED_FMA_B, issue.fma_src_b);
  assign fma_c = operand(pool, file_value[2], USED_FMA_C, issue.fma_src_c);
  assign add_a = operand(pool, file_value[3], USED_ADD_A, issue.add_src_a);
  assign add_b = operand(pool, file_value[4], USED_ADD_B, issue.add_src_b);
  assign shared_a = operand(pool, file_value[5], USED_SHARED_X, issue.shared_src_x);
  assign shared_b = operand(pool, file_value[6], USED_SHARED_Y, issue.shared_src_y);

  // FLAGS
  logic [FLAGS-1:0] flag;
  logic select;
  logic flag_sign;

  always_comb begin
    case (issue.add_select_src)
      SELECT_FMA0: select = fma_result[31];
      SELECT_FMA1: select = fma_result_d[31];
      SELECT_ADD0: select = add_result[31];
      SELECT_ADD1: select = add_result_d[31];
      SELECT_SHR0: select = shared_head[31];
      SELECT_SHR1: select = shared_head_d[31];
      default: select = flag[issue.add_flag];
    endcase
  end

  always_comb begin
    case (issue.flag_unit)
      2'd0: flag_sign = fma_result[31];
      2'd1: flag_sign = add_result[31];
      default: flag_sign = shared_head[31];
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue.flag_write) begin
      flag[issue.flag_dest] <= flag_sign;
    end
  end


  // OPERAND REGISTERS
  // Operands are selected a cycle before the units take them. Only a result that appears in the units' own
  // cycle passes the small late select in front of them; the schedule names it as a late source.
  logic [31:0] held_fma_a;
  logic [31:0] held_fma_b;
  logic [31:0] held_fma_c;
  logic [31:0] held_add_a;
  logic [31:0] held_add_b;
  logic held_select;
  logic [4:0] late_fma;                     // adder b, a, FMA c, b, a take the FMA result of this cycle
  logic [4:0] late_add;                     // the same ports take the adder result of this cycle
  logic late_select_fma;
  logic late_select_add;
  logic unit_fma_negate_product;
  logic unit_fma_negate_addend;
  add_op_t unit_add_op;
  logic unit_add_negate_a;
  logic unit_add_negate_b;

  // Each virus operand alternates between a normal value and its complement, so that every operand bit toggles
  // and the product, the aligned addend and the sum all change from one cycle to the next.
  always_ff @(posedge clk) begin
    if (virus) begin
      held_fma_a <= toggle ? 32'hbf80_0000 : 32'h407f_ffff;
      held_fma_b <= toggle ? 32'h3f80_0000 : 32'hc07f_ffff;
      held_fma_c <= toggle ? 32'h3fc0_0000 : 32'hc03f_ffff;
      held_add_a <= toggle ? 32'hbf80_0000 : 32'h407f_ffff;
      held_add_b <= toggle ? 32'hbf00_0000 : 32'h40ff_ffff;
      late_fma <= '0;
      late_add <= '0;
    end else begin
      held_fma_a <= fma_a;
      held_fma_b <= fma_b;
      held_fma_c <= fma_c;
      held_add_a <= add_a;
      held_add_b <= add_b;
      late_fma <= {issue.add_late_b == LATE_FMA, issue.add_late_a == LATE_FMA, issue.fma_late_c == LATE_FMA,
                   issue.fma_late_b == LATE_FMA, issue.fma_late_a == LATE_FMA};
      late_add <= {issue.add_late_b == LATE_ADD, issue.add_late_a == LATE_ADD, issue.fma_late_c == LATE_ADD,
                   issue.fma_late_b == LATE_ADD, issue.fma_late_a == LATE_ADD};
    end
    held_select <= select;
    late_select_fma <= issue.add_select_late == LATE_FMA;
    late_select_add <= issue.add_select_late == LATE_ADD;
    unit_fma_negate_product <= issue.fma_negate_product && !virus;
    unit_fma_negate_addend <= issue.fma_negate_addend && !virus;
    unit_add_op <= virus ? ADD_SUM : add_op_t'(issue.add_op);
    unit_add_negate_a <= issue.add_negate_a && !virus;
    unit_add_negate_b <= issue.add_negate_b && !virus;
  end

  // LATE SELECT
  function automatic logic [31:0] late_operand(input logic [31:0] held, input logic take_fma, input logic take_add,
                                               input logic [31:0] fma_value, input logic [31:0] add_value);
    if (take_fma) begin
      late_operand = fma_value;
    end else if (take_add) begin
      late_operand = add_value;
    end else begin
      late_operand = held;
    end
  endfunction

  logic [31:0] unit_fma_a;
  logic [31:0] unit_fma_b;
  logic [31:0] unit_fma_c;
  logic [31:0] unit_add_a;
  logic [31:0] unit_add_b;
  logic unit_add_select;

  assign unit_fma_a = late_operand(held_fma_a, late_fma[0], late_add[0], fma_result, add_result);
  assign unit_fma_b = late_operand(held_fma_b, late_fma[1], late_add[1], fma_result, add_result);
  assign unit_fma_c = late_operand(held_fma_c, late_fma[2], late_add[2], fma_result, add_result);
  assign unit_add_a = late_operand(held_add_a, late_fma[3], late_add[3], fma_result, add_result);
  assign unit_add_b = late_operand(held_add_b, late_fma[4], late_add[4], fma_result, add_result);
  assign unit_add_select = late_select_fma ? fma_result[31] : late_select_add ? add_result[31] : held_select;

  // UNITS
  fp_fma u_fma (
    .clk(clk),
    .a(unit_fma_a),
    .b(unit_fma_b),
    .c(unit_fma_c),
    .negate_product(unit_fma_negate_product),
    .negate_addend(unit_fma_negate_addend),
    .result(fma_result)
  );

  fp_add u_add (
    .clk(clk),
    .a(unit_add_a),
    .b(unit_add_b),
    .op(unit_add_op),
    .negate_a(unit_add_negate_a),
    .negate_b(unit_add_negate_b),
    .abs_a(1'b0),
    .abs_b(1'b0),
    .select(unit_add_select),
    .result(add_result)
  );

  // Idle iterations leave the shared unit alone, so every pop has its issue.
  lane_desc_t shared_desc;
  lane_desc_t pop_desc;

  assign shared_desc = desc_at(desc, issue.shared_age);
  assign pop_desc = desc_at(desc, issue.pop_age);
  assign shared_valid = issue.shared_valid && shared_desc.kind != KIND_IDLE && advance && !virus;
  assign shared_pop = issue.shared_pop && pop_desc.kind != KIND_IDLE;
  assign shared_op = issue.shared_op;
  assign shared_x = shared_a;
  assign shared_y = shared_b;

  // REGISTER FILE WRITES
  assign file_write = {issue.shared_write && !virus, issue.add_write || virus, issue.fma_write || virus};
  assign file_write_address = {issue.shared_dest, issue.add_dest, issue.fma_dest};
  assign file_write_data = {shared_head, add_result, fma_result};

  // CARRIED FLUX
  lane_desc_t carry_desc;
  logic [31:0] carry_value;
  logic [4:0][31:0] port_values;

  function automatic logic [31:0] port_value(input logic [4:0][31:0] values, input logic [2:0] port);
    case (port)
      3'd0: port_value = values[0];
      3'd1: port_value = values[1];
      3'd2: port_value = values[2];
      3'd3: port_value = values[3];
      default: port_value = values[4];
    endcase
  endfunction

  assign port_values = {unit_add_b, unit_add_a, unit_fma_c, unit_fma_b, unit_fma_a};
  assign carry_desc = desc_at(desc, issue.carry_age);
  assign carry_value = port_value(port_values, issue.carry_port);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (issue.carry_write[k] && carry_desc.kind != KIND_IDLE) begin
        carry[k] <= carry_value;
      end
    end
  end

  // ROW WRITE DATA
  lane_desc_t cons_desc;
  logic [2:0][31:0] prim_word;
  logic [2:0][31:0] cons_word;
  logic [31:0] take_value;

  assign cons_desc = desc_at(desc, issue.cons_age);
  assign take_value = port_value(port_values, issue.take_port);

  always_ff @(posedge clk) begin
    if ((issue.cons_fill_stage1 != '0 && !cons_desc.stage) ||
        ((issue.cons_fill_stage2 != '0 || issue.cons_take_stage2 != '0) && cons_desc.stage)) begin
      cons_stage <= cons_desc.stage;
    end
    for (int k = 0; k < 3; k++) begin
      if (issue.prim_fill[k]) begin
        prim_word[k] <= shared_head;
      end
      if (issue.prim_take[k]) begin
        prim_word[k] <= take_value;
      end
      if (issue.cons_fill_stage1[k] && !cons_desc.stage) begin
        cons_word[k] <= add_result;
      end
      if (issue.cons_fill_stage2[k] && cons_desc.stage) begin
        cons_word[k] <= fma_result;
      end
      if (issue.cons_take_stage2[k] && cons_desc.stage) begin
        cons_word[k] <= take_value;
      end
    end
  end

  assign prim_wdata = {captured[MEM_PRIM][127:96], prim_word[2], prim_word[1], prim_word[0]};
  assign cons_wdata = {captured[MEM_CONS][127:96], cons_word[2], cons_word[1], cons_word[0]};

  // WAVE SPEEDS
  lane_desc_t wave_desc;

  assign wave_desc = desc_at(desc, issue.wave_age);
  assign wave_valid = issue.wave && wave_desc.kind != KIND_IDLE && !virus;
  assign wave_end = issue.wave_end && wave_desc.last;
  assign wave_parity = wave_desc.parity;
  assign wave_stage = wave_desc.stage;
  assign wave_value = add_result;

  // DT GATE
  // The tile decides its enable a cycle ahead, so the lane also tells what it will request after this edge.
  lane_desc_t [AGES-1:0] desc_next;
  lane_desc_t lam_desc_next;
  logic lam_ahead;

  assign lam_request = issue.lam_gate && lam_desc.kind == KIND_CELL && !virus;
  assign lam_parity = lam_desc.parity;
  assign desc_next = local_cycle == 5'd31 ? {desc[AGES-2:0], desc_in} : desc;
  assign lam_desc_next = desc_at(desc_next, select_word.lam_age);
  assign lam_ahead = select_word.lam_gate && lam_desc_next.kind == KIND_CELL && !virus;
  assign lam_request_next = advance ? lam_ahead : lam_request;
  assign lam_parity_next = advance ? lam_desc_next.parity : lam_parity;

  // ASSERTIONS
  logic [7:0] fma_issued;
  logic [3:0] warm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_issued <= '0;
      warm <= '0;
    end else begin
      fma_issued <= {fma_issued[6:0], issue.fma_valid};
      warm <= warm + 4'(warm != 4'hf);
    end
  end

  // An FMA result reaches the next FMA LAT_FMA cycles after its producer took its operands, within the 7-cycle
  // rule. Both the late select and the select of the pool see the producer six selects back.
  a_fma_rule_static: assert property (@(posedge clk) LAT_FMA <= 7);
  a_fma_bypass: assert property (@(posedge clk) disable iff (!rst_n)
    (warm == 4'hf && issue.fma_valid && !virus && (issue.fma_src_a == SRC_FMA0 || issue.fma_src_b == SRC_FMA0 ||
     issue.fma_src_c == SRC_FMA0)) |-> fma_issued[LAT_FMA]);
  a_fma_late: assert property (@(posedge clk) disable iff (!rst_n)
    (warm == 4'hf && late_fma[2:0] != '0) |-> fma_issued[LAT_FMA]);
  a_lambda_parity: assert property (@(posedge clk) disable iff (!rst_n)
    (issue.lam_read && lam_desc.kind == KIND_CELL && advance) |-> lambda_valid[lam_desc.parity]);

endmodule
