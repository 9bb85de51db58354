// Solver tile: port, sequencer, lanes, shared unit, slope unit, BIST and the three SRAMs.
module fvs_tile
  import fvs_pkg::*;
  import tile_seq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [2:0] tile_id,
  input  logic bus_in_valid,
  input  logic [2:0] bus_in_tile,
  input  logic [15:0] bus_in_addr,
  input  logic [63:0] bus_in_data,
  output logic bus_out_valid,
  output logic [7:0] bus_out_tag,
  output logic [63:0] bus_out_data,
  input  logic step_go,
  input  logic step_stage,
  input  logic step_parity,
  input  logic step_dt_valid,
  input  logic [31:0] step_dt,
  output logic step_done,
  output logic step_error,
  output logic cfl_valid,
  output logic [31:0] cfl_wave,
  input  logic bist_start,
  input  logic [1:0] bist_mode,
  output logic bist_done,
  output logic bist_fail,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // RESET PIPELINE: one more register on the synchronized core reset
  logic rst_n;
  logic reset_active;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  assign reset_active = !rst_n;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // PORT AND REGISTERS
  logic [31:0] cfg_gamma;
  logic [31:0] cfg_gm1;
  logic [31:0] cfg_igm1;
  logic [31:0] cfg_dx;
  logic [31:0] cfg_area_a;
  logic [31:0] cfg_area_b;
  logic [8:0] cfg_cells;
  logic [8:0] cfg_split;
  logic [7:0] cfg_end_kind;
  logic [31:0] cfg_virus_cycles;
  logic speed_start;
  logic go_valid;
  logic go_stage;
  logic go_parity;
  logic dt_valid;
  logic [31:0] dt;
  logic stage_done;
  logic seq_error;
  logic wave_valid;
  logic [31:0] wave;
  logic status_busy;
  logic [23:0] stall_cycles;
  logic [31:0] wave_last;
  logic [3:0][1:0][31:0] ghost_rho;
  logic [3:0][1:0][31:0] ghost_u;
  logic [3:0][1:0][31:0] ghost_p;
  logic [3:0][1:0] ghost_valid;
  logic [3:0][1:0] ghost_release;
  logic end_valid;
  logic [1:0] end_index;
  logic end_stage;
  logic end_parity;
  logic [31:0] end_rho;
  logic [31:0] end_u;
  logic [31:0] end_p;
  logic end_ready;
  logic host_req_valid;
  logic host_req_write;
  logic [1:0] host_req_mem;
  logic [7:0] host_req_row;
  logic [127:0] host_req_wdata;
  logic [127:0] host_rdata;
  logic host_rdata_valid;
  logic host_allowed;
  logic bist_start_q;
  logic [1:0] bist_mode_q;
  logic mbist_done;
  logic mbist_fail;

  // The sequencer holds one word an end until the port takes it, so two entries keep the bus busy.
  tile_port #(
    .QUEUE_DEPTH(2)
  ) u_port (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .bus_in_valid(bus_in_valid),
    .bus_in_tile(bus_in_tile),
    .bus_in_addr(bus_in_addr),
    .bus_in_data(bus_in_data),
    .step_go(step_go),
    .step_stage(step_stage),
    .step_parity(step_parity),
    .step_dt_valid(step_dt_valid),
    .step_dt(step_dt),
    .bist_start(bist_start),
    .bist_mode(bist_mode),
    .bus_out_valid(bus_out_valid),
    .bus_out_tag(bus_out_tag),
    .bus_out_data(bus_out_data),
    .step_done(step_done),
    .step_error(step_error),
    .cfl_valid(cfl_valid),
    .cfl_wave(cfl_wave),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .cfg_gamma(cfg_gamma),
    .cfg_gm1(cfg_gm1),
    .cfg_igm1(cfg_igm1),
    .cfg_dx(cfg_dx),
    .cfg_area_a(cfg_area_a),
    .cfg_area_b(cfg_area_b),
    .cfg_cells(cfg_cells),
    .cfg_split(cfg_split),
    .cfg_end_kind(cfg_end_kind),
    .cfg_virus_cycles(cfg_virus_cycles),
    .speed_start(speed_start),
    .go_valid(go_valid),
    .go_stage(go_stage),
    .go_parity(go_parity),
    .dt_valid(dt_valid),
    .dt(dt),
    .stage_done(stage_done),
    .error(seq_error),
    .wave_valid(wave_valid),
    .wave(wave),
    .status_busy(status_busy),
    .stall_cycles(stall_cycles),
    .wave_last(wave_last),
    .ghost_rho(ghost_rho),
    .ghost_u(ghost_u),
    .ghost_p(ghost_p),
    .ghost_valid(ghost_valid),
    .ghost_release(ghost_release),
    .end_valid(end_valid),
    .end_index(end_index),
    .end_stage(end_stage),
    .end_parity(end_parity),
    .end_rho(end_rho),
    .end_u(end_u),
    .end_p(end_p),
    .end_ready(end_ready),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_mem(host_req_mem),
    .host_req_row(host_req_row),
    .host_req_wdata(host_req_wdata),
    .host_rdata(host_rdata),
    .host_rdata_valid(host_rdata_valid),
    .host_allowed(host_allowed),
    .bist_start_q(bist_start_q),
    .bist_mode_q(bist_mode_q),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // BIST
  logic bist_active;
  logic virus_active;
  logic virus;                              // registered, it fans out to every operand select
  logic mbist_valid;
  logic [2:0] mbist_write;
  logic [7:0] mbist_row;
  logic [127:0] mbist_wdata;
  logic [2:0][127:0] sram_rdata;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (bist_start_q) begin
      bist_active <= 1'b1;
    end else if (mbist_done) begin
      bist_active <= 1'b0;
    end
  end

  mbist #(
    .READ_LATENCY(2)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(rst_n),
    .start(bist_start_q),
    .mode(bist_mode_q),
    .virus_cycles(cfg_virus_cycles),
    .done(mbist_done),
    .fail(mbist_fail),
    .sram_req_valid(mbist_valid),
    .sram_req_write(mbist_write),
    .sram_addr(mbist_row),
    .sram_wdata(mbist_wdata),
    .sram_rdata0(sram_rdata[MEM_PRIM]),
    .sram_rdata1(sram_rdata[MEM_SLOPE]),
    .sram_rdata2(sram_rdata[MEM_CONS]),
    .virus_active(virus_active)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      virus <= 1'b0;
    end else begin
      virus <= virus_active;
    end
  end

  assign host_allowed = !status_busy && !bist_active;

  // SEQUENCER
  logic advance;
  logic advance_sram;
  logic [4:0] frame_cycle;
  lane_desc_t [LANES-1:0] lane_desc;
  logic [1:0][31:0] lambda;
  logic [1:0][31:0] lambda_half;
  logic [1:0] lambda_valid;
  logic [LANES-1:0] lam_request;
  logic [LANES-1:0] lam_parity;
  logic [LANES-1:0] lam_request_next;
  logic [LANES-1:0] lam_parity_next;
  logic [LANES-1:0] lane_wave_valid;
  logic [LANES-1:0] lane_wave_end;
  logic [LANES-1:0] lane_wave_parity;
  logic [LANES-1:0] lane_wave_stage;
  logic [LANES-1:0][31:0] lane_wave_value;
  logic [LANES-1:0] lane_cons_stage;
  logic [LANES-1:0][2:0] lane_capture;
  logic [2:0][127:0] return_row;
  logic [LANES-1:0][127:0] lane_prim_wdata;
  logic [LANES-1:0][127:0] lane_cons_wdata;
  logic [LANES-1:0] slope_item_valid;
  logic [127:0] slope_wdata;
  logic aux;
  logic [31:0] aux_a;
  logic [31:0] aux_b;
  logic [31:0] aux_result;
  logic [2:0] solver_valid;
  logic [2:0] solver_write;
  logic [2:0][7:0] solver_row;
  logic [2:0][127:0] solver_wdata;
  logic tile_issue_valid;
  logic tile_issue_op;
  logic [31:0] tile_issue_x;
  logic [31:0] tile_issue_y;
  logic [2:0] tile_issue_tag;
  logic tile_issue_grant;
  logic result_valid;
  logic [31:0] result;
  logic [2:0] result_tag;

  tile_seq u_seq (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .virus(virus),
    .virus_next(virus_active),
    .cfg_dx(cfg_dx),
    .cfg_area_a(cfg_area_a),
    .cfg_area_b(cfg_area_b),
    .cfg_cells(cfg_cells),
    .cfg_split(cfg_split),
    .cfg_end_kind(cfg_end_kind),
    .speed_start(speed_start),
    .go_valid(go_valid),
    .go_stage(go_stage),
    .go_parity(go_parity),
    .dt_valid(dt_valid),
    .dt(dt),
    .stage_done(stage_done),
    .error(seq_error),
    .wave_valid(wave_valid),
    .wave(wave),
    .status_busy(status_busy),
    .stall_cycles(stall_cycles),
    .wave_last(wave_last),
    .ghost_rho(ghost_rho),
    .ghost_u(ghost_u),
    .ghost_p(ghost_p),
    .ghost_valid(ghost_valid),
    .ghost_release(ghost_release),
    .end_valid(end_valid),
    .end_index(end_index),
    .end_stage(end_stage),
    .end_parity(end_parity),
    .end_rho(end_rho),
    .end_u(end_u),
    .end_p(end_p),
    .end_ready(end_ready),
    .advance(advance),
    .advance_sram(advance_sram),
    .frame_cycle(frame_cycle),
    .lane_desc(lane_desc),
    .lambda(lambda),
    .lambda_half(lambda_half),
    .lambda_valid(lambda_valid),
    .lam_request(lam_request),
    .lam_parity(lam_parity),
    .lam_request_next(lam_request_next),
    .lam_parity_next(lam_parity_next),
    .lane_wave_valid(lane_wave_valid),
    .lane_wave_end(lane_wave_end),
    .lane_wave_parity(lane_wave_parity),
    .lane_wave_stage(lane_wave_stage),
    .lane_wave_value(lane_wave_value),
    .lane_cons_stage(lane_cons_stage),
    .lane_capture(lane_capture),
    .return_row(return_row),
    .lane_prim_wdata(lane_prim_wdata),
    .lane_cons_wdata(lane_cons_wdata),
    .slope_item_valid(slope_item_valid),
    .slope_wdata(slope_wdata),
    .aux(aux),
    .aux_a(aux_a),
    .aux_b(aux_b),
    .aux_result(aux_result),
    .request_valid(solver_valid),
    .request_write(solver_write),
    .request_row(solver_row),
    .request_wdata(solver_wdata),
    .sram_rdata(sram_rdata),
    .issue_valid(tile_issue_valid),
    .issue_op(tile_issue_op),
    .issue_x(tile_issue_x),
    .issue_y(tile_issue_y),
    .issue_tag(tile_issue_tag),
    .issue_grant(tile_issue_grant),
    .result_valid(result_valid),
    .result(result),
    .result_tag(result_tag)
  );

  // SOLVER CLOCK: one enable holds every lane and the slope unit
  logic solver_clk;

  clock_gate u_solver_gate (
    .clk(core_clk),
    .enable(advance),
    .test_enable(test_mode),
    .reset_active(reset_active),
    .gated_clk(solver_clk)
  );

  // LANES
  // The lane ROM and slot tables are generated for one lane count, so a package set to another stops the build.
  if (lane_rom_pkg::SCHEDULE_LANES != LANES) begin : g_schedule_mismatch
    $fatal(1, "lane schedule generated for %0d lanes, package has LANES = %0d", lane_rom_pkg::SCHEDULE_LANES, LANES);
  end

  logic [LANES-1:0] lane_issue;
  logic [LANES-1:0] lane_issue_op;
  logic [LANES-1:0][31:0] lane_issue_x;
  logic [LANES-1:0][31:0] lane_issue_y;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(
      .INDEX(l)
    ) u_lane (
      .clk(solver_clk),
      .core_clk(core_clk),
      .rst_n(rst_n),
      .advance(advance),
      .reset_active(reset_active),
      .test_mode(test_mode),
      .virus(virus),
      .frame_cycle(frame_cycle),
      .desc_in(lane_desc[l]),
      .gm1(cfg_gm1),
      .igm1(cfg_igm1),
      .lambda(lambda),
      .lambda_half(lambda_half),
      .lambda_valid(lambda_valid),
      .capture(lane_capture[l]),
      .return_row(return_row),
      .prim_wdata(lane_prim_wdata[l]),
      .cons_wdata(lane_cons_wdata[l]),
      .shared_valid(lane_issue[l]),
      .shared_op(lane_issue_op[l]),
      .shared_x(lane_issue_x[l]),
      .shared_y(lane_issue_y[l]),
      .result_valid(result_valid && result_tag == 3'(l)),
      .result(result),
      .wave_valid(lane_wave_valid[l]),
      .wave_end(lane_wave_end[l]),
      .wave_parity(lane_wave_parity[l]),
      .wave_stage(lane_wave_stage[l]),
      .wave_value(lane_wave_value[l]),
      .lam_request(lam_request[l]),
      .lam_parity(lam_parity[l]),
      .lam_request_next(lam_request_next[l]),
      .lam_parity_next(lam_parity_next[l]),
      .cons_stage(lane_cons_stage[l])
    );
  end

  // SHARED UNIT, behind one issue register
  logic issue_valid_q;
  shared_op_t issue_op_q;
  logic [31:0] issue_x_q;
  logic [31:0] issue_y_q;
  logic [2:0] issue_tag_q;
  logic virus_toggle;

  assign tile_issue_grant = lane_issue == '0 && !virus;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      virus_toggle <= 1'b0;
    end else begin
      issue_valid_q <= lane_issue != '0 || tile_issue_valid || virus;
      virus_toggle <= virus && !virus_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_op_q <= shared_op_t'(tile_issue_op);
    issue_x_q <= tile_issue_x;
    issue_y_q <= tile_issue_y;
    issue_tag_q <= tile_issue_tag;
    for (int l = 0; l < LANES; l++) begin
      if (lane_issue[l]) begin
        issue_op_q <= shared_op_t'(lane_issue_op[l]);
        issue_x_q <= lane_issue_x[l];
        issue_y_q <= lane_issue_y[l];
        issue_tag_q <= 3'(l);
      end
    end
    if (virus) begin
      issue_op_q <= virus_toggle ? SHARED_SQRTG : SHARED_DIV;
      issue_x_q <= virus_toggle ? 32'h3fd5_5555 : 32'h402a_aaaa;
      issue_y_q <= virus_toggle ? 32'h402a_aaaa : 32'h3fd5_5555;
      issue_tag_q <= 3'd7;
    end
  end

  rcp_sqrt #(
    .TAG(3)
  ) u_shared (
    .clk(core_clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid_q),
    .op(issue_op_q),
    .x(issue_x_q),
    .y(issue_y_q),
    .gamma(cfg_gamma),
    .issue_tag(issue_tag_q),
    .result_valid(result_valid),
    .result(result),
    .result_tag(result_tag)
  );

  // SLOPE UNIT
  slope_unit u_slope (
    .clk(solver_clk),
    .rst_n(rst_n),
    .frame_cycle(frame_cycle),
    .item_valid(slope_item_valid),
    .prim_return(return_row[MEM_PRIM]),
    .slope_return(return_row[MEM_SLOPE]),
    .write_data(slope_wdata),
    .aux(aux),
    .aux_a(aux_a),
    .aux_b(aux_b),
    .aux_result(aux_result),
    .virus(virus)
  );

  // SRAM ACCESS: mbist during BIST, the solver while busy, the host otherwise
  logic [2:0] request_valid_q;
  logic [2:0] request_write_q;
  logic [2:0] request_solver_q;
  logic [2:0][7:0] request_row_q;
  logic [2:0][127:0] request_wdata_q;
  logic [2:0] sram_enable;
  logic [1:0] host_read_pending;
  logic [1:0][1:0] host_read_memory;

  for (genvar m = 0; m < 3; m++) begin : g_sram
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        request_valid_q[m] <= 1'b0;
        request_solver_q[m] <= 1'b0;
      end else if (bist_active) begin
        request_valid_q[m] <= mbist_valid;
        request_write_q[m] <= mbist_write[m];
        request_row_q[m] <= mbist_row;
        request_wdata_q[m] <= mbist_wdata;
        request_solver_q[m] <= 1'b0;
      end else if (status_busy) begin
        if (advance_sram) begin
          request_valid_q[m] <= solver_valid[m];
          request_write_q[m] <= solver_write[m];
          request_row_q[m] <= solver_row[m];
          request_wdata_q[m] <= solver_wdata[m];
          request_solver_q[m] <= 1'b1;
        end
      end else begin
        request_valid_q[m] <= host_req_valid && host_req_mem == 2'(m);
        request_write_q[m] <= host_req_write;
        request_row_q[m] <= host_req_row;
        request_wdata_q[m] <= host_req_wdata;
        request_solver_q[m] <= 1'b0;
      end
    end

    // A solver access waits for the solver's next edge, so its word arrives in solver time.
    assign sram_enable[m] = request_valid_q[m] && (!request_solver_q[m] || advance_sram);
  end

  sram_256x128 u_sram_prim (
    .clk(core_clk),
    .reset_active(reset_active),
    .test_mode(test_mode),
    .enable(sram_enable[MEM_PRIM]),
    .write(request_write_q[MEM_PRIM]),
    .addr(request_row_q[MEM_PRIM]),
    .wdata(request_wdata_q[MEM_PRIM]),
    .rdata(sram_rdata[MEM_PRIM])
  );

  sram_256x128 u_sram_slope (
    .clk(core_clk),
    .reset_active(reset_active),
    .test_mode(test_mode),
    .enable(sram_enable[MEM_SLOPE]),
    .write(request_write_q[MEM_SLOPE]),
    .addr(request_row_q[MEM_SLOPE]),
    .wdata(request_wdata_q[MEM_SLOPE]),
    .rdata(sram_rdata[MEM_SLOPE])
  );

  sram_256x128 u_sram_cons (
    .clk(core_clk),
    .reset_active(reset_active),
    .test_mode(test_mode),
    .enable(sram_enable[MEM_CONS]),
    .write(request_write_q[MEM_CONS]),
    .addr(request_row_q[MEM_CONS]),
    .wdata(request_wdata_q[MEM_CONS]),
    .rdata(sram_rdata[MEM_CONS])
  );

  // HOST READS: the row returns the cycle after the macro's word is valid
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_read_pending <= '0;
      host_rdata_valid <= 1'b0;
    end else begin
      host_read_pending <= {host_read_pending[0], host_allowed && host_req_valid && !host_req_write};
      host_rdata_valid <= host_read_pending[1];
    end
    host_read_memory <= {host_read_memory[0], host_req_mem};
    if (host_read_pending[1]) begin
      case (host_read_memory[1])
        MEM_PRIM: host_rdata <= sram_rdata[MEM_PRIM];
        MEM_SLOPE: host_rdata <= sram_rdata[MEM_SLOPE];
        default: host_rdata <= sram_rdata[MEM_CONS];
      endcase
    end
  end

  // ASSERTIONS
  a_one_master: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(bist_active && status_busy));
  a_host_idle: assert property (@(posedge core_clk) disable iff (!rst_n)
    (host_req_valid && host_allowed) |-> !status_busy);

endmodule
