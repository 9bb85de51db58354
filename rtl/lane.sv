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
  output logic cons_stage                   // stage of the words in the conservative write buffer
);

  localparam logic DIRECTION = INDEX % 2 == 1;
  localparam int OFFSET = LANE_OFFSET[INDEX];

  // FRAME POSITION
  logic [4:0] local_cycle;
  logic [4:0] frame_count;
  lane_desc_t desc [AGES];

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
  rom_word_t rom_word;
  rom_word_t fetch_word;
  logic [4:0] fetch_frame;

  lane_rom u_rom (
    .direction(DIRECTION),
    .index(local_cycle),
    .word(rom_word)
  );

  always_ff @(posedge clk) begin
    fetch_word <= rom_word;
    fetch_frame <= frame_count;
  end

  // ROTATE REGISTER ADDRESSES
  rom_word_t address_word;

  always_ff @(posedge clk) begin
    address_word <= fetch_word;
    address_word.fma_reg_a <= fetch_word.fma_reg_a + fetch_frame;
    address_word.fma_reg_b <= fetch_word.fma_reg_b + fetch_frame;
    address_word.fma_reg_c <= fetch_word.fma_reg_c + fetch_frame;
    address_word.add_reg_a <= fetch_word.add_reg_a + fetch_frame;
    address_word.add_reg_b <= fetch_word.add_reg_b + fetch_frame;
    address_word.shared_reg_x <= fetch_word.shared_reg_x + fetch_frame;
    address_word.shared_reg_y <= fetch_word.shared_reg_y + fetch_frame;
    address_word.fma_dest <= fetch_word.fma_dest + fetch_frame;
    address_word.add_dest <= fetch_word.add_dest + fetch_frame;
    address_word.shared_dest <= fetch_word.shared_dest + fetch_frame;
    address_word.add_flag <= fetch_word.add_flag + fetch_frame[1:0];
    address_word.flag_dest <= fetch_word.flag_dest + fetch_frame[1:0];
  end

  // READ THE REGISTER FILE
  rom_word_t issue;
  logic [6:0][31:0] file_value;
  logic [2:0] file_write;
  logic [2:0][4:0] file_write_address;
  logic [2:0][31:0] file_write_data;

  always_ff @(posedge clk) begin
    issue <= address_word;
  end

  lane_regfile u_regfile (
    .clk(clk),
    .reset_active(reset_active),
    .test_mode(test_mode),
    .read_address({address_word.shared_reg_y, address_word.shared_reg_x, address_word.add_reg_b,
                   address_word.add_reg_a, address_word.fma_reg_c, address_word.fma_reg_b,
                   address_word.fma_reg_a}),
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
  logic [31:0] pool [32];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (capture[m]) begin
        captured[m] <= return_row[m];
      end
    end
  end

  assign lam_desc = desc[issue.lam_age];
  assign lam_value = lam_desc.stage ? lambda_half[lam_desc.parity] : lambda[lam_desc.parity];

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      pool[s] = '0;
    end
    pool[SRC_FMA0] = fma_result;
    pool[SRC_FMA1] = fma_result_d;
    pool[SRC_ADD0] = add_result;
    pool[SRC_ADD1] = add_result_d;
    pool[SRC_SHR0] = shared_head;
    pool[SRC_SHR1] = shared_head_d;
    for (int w = 0; w < 4; w++) begin
      pool[SRC_P0 + w] = captured[MEM_PRIM][32*w +: 32];
      pool[SRC_S0 + w] = captured[MEM_SLOPE][32*w +: 32];
      pool[SRC_C0 + w] = captured[MEM_CONS][32*w +: 32];
    end
    pool[SRC_K_ZERO] = 32'h0000_0000;
    pool[SRC_K_NEGZERO] = 32'h8000_0000;
    pool[SRC_K_ONE] = 32'h3f80_0000;
    pool[SRC_K_HALF] = FP_HALF;
    pool[SRC_K_GM1] = gm1;
    pool[SRC_K_IGM1] = igm1;
    pool[SRC_K_LAM] = lam_value;
    for (int k = 0; k < 3; k++) begin
      pool[SRC_CARRY0 + k] = carry[k];
    end
  end

  // OPERAND SELECTION
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] shared_a;
  logic [31:0] shared_b;

  assign fma_a = issue.fma_src_a == SRC_RF ? file_value[0] : pool[issue.fma_src_a];
  assign fma_b = issue.fma_src_b == SRC_RF ? file_value[1] : pool[issue.fma_src_b];
  assign fma_c = issue.fma_src_c == SRC_RF ? file_value[2] : pool[issue.fma_src_c];
  assign add_a = issue.add_src_a == SRC_RF ? file_value[3] : pool[issue.add_src_a];
  assign add_b = issue.add_src_b == SRC_RF ? file_value[4] : pool[issue.add_src_b];
  assign shared_a = issue.shared_src_x == SRC_RF ? file_value[5] : pool[issue.shared_src_x];
  assign shared_b = issue.shared_src_y == SRC_RF ? file_value[6] : pool[issue.shared_src_y];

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

  // VIRUS PATTERN
  logic toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= virus ? !toggle : 1'b0;
    end
  end

  // UNITS
  logic [31:0] unit_fma_a;
  logic [31:0] unit_fma_b;
  logic [31:0] unit_fma_c;
  logic [31:0] unit_add_a;
  logic [31:0] unit_add_b;

  // Virus operands alternate between two normal values whose mantissas differ in every bit.
  assign unit_fma_a = virus ? (toggle ? 32'h3fd5_5555 : 32'h402a_aaaa) : fma_a;
  assign unit_fma_b = virus ? (toggle ? 32'h402a_aaaa : 32'h3fd5_5555) : fma_b;
  assign unit_fma_c = virus ? (toggle ? 32'hbfd5_5555 : 32'h402a_aaaa) : fma_c;
  assign unit_add_a = virus ? (toggle ? 32'h3fd5_5555 : 32'h402a_aaaa) : add_a;
  assign unit_add_b = virus ? (toggle ? 32'hbf2a_aaaa : 32'h3e55_5555) : add_b;

  fp_fma u_fma (
    .clk(clk),
    .a(unit_fma_a),
    .b(unit_fma_b),
    .c(unit_fma_c),
    .negate_product(issue.fma_negate_product && !virus),
    .negate_addend(issue.fma_negate_addend && !virus),
    .result(fma_result)
  );

  fp_add u_add (
    .clk(clk),
    .a(unit_add_a),
    .b(unit_add_b),
    .op(virus ? ADD_SUM : add_op_t'(issue.add_op)),
    .negate_a(issue.add_negate_a && !virus),
    .negate_b(issue.add_negate_b && !virus),
    .abs_a(1'b0),
    .abs_b(1'b0),
    .select(select),
    .result(add_result)
  );

  // Idle iterations leave the shared unit alone, so every pop has its issue.
  assign shared_valid = issue.shared_valid && desc[issue.shared_age].kind != KIND_IDLE && advance && !virus;
  assign shared_pop = issue.shared_pop && desc[issue.pop_age].kind != KIND_IDLE;
  assign shared_op = issue.shared_op;
  assign shared_x = shared_a;
  assign shared_y = shared_b;

  // REGISTER FILE WRITES
  assign file_write = {issue.shared_write, issue.add_write, issue.fma_write};
  assign file_write_address = {issue.shared_dest, issue.add_dest, issue.fma_dest};
  assign file_write_data = {shared_head, add_result, fma_result};

  // CARRIED FLUX
  lane_desc_t carry_desc;
  logic [31:0] carry_value;

  assign carry_desc = desc[issue.carry_age];

  function automatic logic [31:0] port_value(input logic [2:0] port);
    case (port)
      3'd0: port_value = fma_a;
      3'd1: port_value = fma_b;
      3'd2: port_value = fma_c;
      3'd3: port_value = add_a;
      default: port_value = add_b;
    endcase
  endfunction

  assign carry_value = port_value(issue.carry_port);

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

  assign cons_desc = desc[issue.cons_age];
  assign take_value = port_value(issue.take_port);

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

  assign wave_desc = desc[issue.wave_age];
  assign wave_valid = issue.wave && wave_desc.kind != KIND_IDLE && !virus;
  assign wave_end = issue.wave_end && wave_desc.last;
  assign wave_parity = wave_desc.parity;
  assign wave_stage = wave_desc.stage;
  assign wave_value = add_result;

  // DT GATE
  assign lam_request = issue.lam_gate && lam_desc.kind == KIND_CELL && !virus;
  assign lam_parity = lam_desc.parity;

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

  // An FMA result is read through the bypass LAT_FMA cycles after its producer's operand read,
  // and through the register file two cycles later; both are within the 7-cycle rule.
  a_fma_rule_static: assert property (@(posedge clk) LAT_FMA + 2 <= 7);
  a_fma_bypass: assert property (@(posedge clk) disable iff (!rst_n)
    (warm == 4'hf && issue.fma_valid && !virus && (issue.fma_src_a == SRC_FMA0 || issue.fma_src_b == SRC_FMA0 ||
     issue.fma_src_c == SRC_FMA0)) |-> fma_issued[LAT_FMA-1]);
  a_lambda_parity: assert property (@(posedge clk) disable iff (!rst_n)
    (issue.lam_read && lam_desc.kind == KIND_CELL && advance) |-> lambda_valid[lam_desc.parity]);

endmodule
