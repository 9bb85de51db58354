// A cons request of the sequencer comes only in a frame cycle whose registered slot gives the cons memory a master.
module cons_slot_proof
  import fvs_pkg::*;
  import tile_seq_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        virus,
  input logic                        virus_next,
  input logic [31:0]                 cfg_dx,
  input logic [31:0]                 cfg_area_a,
  input logic [31:0]                 cfg_area_b,
  input logic [8:0]                  cfg_cells,
  input logic [8:0]                  cfg_split,
  input logic [7:0]                  cfg_end_kind,
  input logic                        speed_start,
  input logic                        go_valid,
  input logic                        go_stage,
  input logic                        go_parity,
  input logic                        dt_valid,
  input logic [31:0]                 dt,
  input logic [3:0][1:0][31:0]       ghost_rho,
  input logic [3:0][1:0][31:0]       ghost_u,
  input logic [3:0][1:0][31:0]       ghost_p,
  input logic [3:0][1:0]             ghost_valid,
  input logic                        end_ready,
  input logic [LANES-1:0]            lam_request,
  input logic [LANES-1:0]            lam_parity,
  input logic [LANES-1:0]            lam_request_next,
  input logic [LANES-1:0]            lam_parity_next,
  input logic [LANES-1:0]            lane_wave_valid,
  input logic [LANES-1:0]            lane_wave_end,
  input logic [LANES-1:0]            lane_wave_parity,
  input logic [LANES-1:0]            lane_wave_stage,
  input logic [LANES-1:0][31:0]      lane_wave_value,
  input logic [LANES-1:0]            lane_cons_stage,
  input logic [LANES-1:0][127:0]     lane_prim_wdata,
  input logic [LANES-1:0][127:0]     lane_cons_wdata,
  input logic [127:0]                slope_wdata,
  input logic [31:0]                 aux_result,
  input logic [2:0][127:0]           sram_rdata,
  input logic                        issue_grant,
  input logic                        result_valid,
  input logic [31:0]                 result,
  input logic [2:0]                  result_tag
);

  logic started = 1'b0;
  logic advance;
  logic [4:0] frame_cycle;
  logic [2:0] request_valid;

  tile_seq u_seq (
    .core_clk(clk), .rst_n, .virus, .virus_next, .cfg_dx, .cfg_area_a, .cfg_area_b, .cfg_cells, .cfg_split,
    .cfg_end_kind, .speed_start, .go_valid, .go_stage, .go_parity, .dt_valid, .dt, .stage_done(), .error(),
    .wave_valid(), .wave(), .status_busy(), .stall_cycles(), .wave_last(), .ghost_rho, .ghost_u, .ghost_p,
    .ghost_valid, .ghost_release(), .end_valid(), .end_index(), .end_stage(), .end_parity(), .end_rho(), .end_u(),
    .end_p(), .end_ready, .advance, .advance_sram(), .frame_cycle, .lane_desc(), .lambda(), .lambda_half(),
    .lambda_valid(), .lam_request, .lam_parity, .lam_request_next, .lam_parity_next, .lane_wave_valid,
    .lane_wave_end, .lane_wave_parity, .lane_wave_stage, .lane_wave_value, .lane_cons_stage, .lane_capture(),
    .return_row(), .lane_prim_wdata, .lane_cons_wdata, .slope_item_valid(), .slope_wdata, .aux(), .aux_a(),
    .aux_b(), .aux_result, .request_valid, .request_write(), .request_row(), .request_wdata(), .sram_rdata,
    .issue_valid(), .issue_op(), .issue_x(), .issue_y(), .issue_tag(), .issue_grant, .result_valid, .result,
    .result_tag
  );

  // SLOT OF THE NEXT FRAME CYCLE, REGISTERED
  logic [4:0] frame_next;
  logic [2:0][1:0] master;
  logic cons_slot;

  assign frame_next = frame_cycle + 5'(advance);

  tile_seq_slots u_slots (.cycle(frame_next), .master, .lane(), .write(), .side(), .age(), .last());

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      cons_slot <= 1'b0;
    end else begin
      cons_slot <= master[MEM_CONS] != 2'd0;
    end
  end

  always_comb begin
    if (started && request_valid[MEM_CONS]) begin
      assert (cons_slot);
    end
  end

endmodule
