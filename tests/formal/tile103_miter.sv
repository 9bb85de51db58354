// The tile's SRAM request registers and their mutant, behind the sequencer's own solver enable and slot table.
module tile_sram_request_miter
  import fvs_pkg::*;
  import lane_rom_pkg::*;
#(
  parameter bit SLOT_TABLE = 1'b1
) (
  input logic              clk,
  input logic              rst_n,
  input logic              running,
  input logic              speed_next,
  input logic              lambda_wait,
  input logic              virus_next,
  input logic              bist_active,
  input logic              mbist_valid,
  input logic [2:0]        mbist_write,
  input logic [7:0]        mbist_row,
  input logic [127:0]      mbist_wdata,
  input logic [2:0]        solver_valid,
  input logic [2:0]        solver_write,
  input logic [2:0][7:0]   solver_row,
  input logic [2:0][127:0] solver_wdata,
  input logic              host_req_valid,
  input logic              host_req_write,
  input logic [1:0]        host_req_mem,
  input logic [7:0]        host_req_row,
  input logic [127:0]      host_req_wdata
);

  // A reset lasts two cycles at least, so that the lane's issue register takes the row of frame 0.
  logic started = 1'b0;
  logic reset_seen = 1'b0;
  logic reset_first;
  logic rst_n_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= started;
    rst_n_before <= rst_n;
  end

  assign reset_first = !rst_n && rst_n_before;

  // SOLVER ENABLE AND FRAME
  logic [4:0] frame_cycle;
  logic [4:0] frame_next;
  logic       advance;
  logic       advance_sram;
  logic       speed_active;
  logic       status_busy;

  tile_seq_enable u_enable (.core_clk(clk), .rst_n, .running, .speed_next, .lambda_wait, .virus_next, .frame_cycle,
                            .advance, .advance_sram, .stall());

  // The speed pass is active in the cycle after its active_next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speed_active <= 1'b0;
    end else begin
      speed_active <= speed_next;
    end
  end

  assign status_busy = running || speed_active;
  assign frame_next = frame_cycle + 5'(advance);

  // SLOTS: the sequencer registers the slot of frame_next, and a request needs a slot of its memory
  logic [2:0][1:0] master;
  logic            cons_slot;

  tile_seq_slots u_slots (.cycle(frame_next), .master, .lane(), .write(), .side(), .age(), .last());

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_slot <= 1'b0;
    end else begin
      cons_slot <= master[MEM_CONS] != 2'd0;
    end
  end

  // DT GATE OF LANE 0
  // The lane asks for lambda at the ROM row that its issue register holds, or at the one it takes at this edge
  // when the solver clock runs, and only for a cell iteration, which is in flight only while the tile runs.
  // Its issue register takes the select row at every solver edge, and the clock gate is open in reset.
  rom_word_t select_word;
  rom_word_t issue_word;
  logic      issue_gate;
  logic      gate_row;
  logic      running_before;
  logic      reset_cut;

  lane_rom u_rom (.direction(1'b0), .index(frame_cycle - 5'(LANE_OFFSET[0] + FETCH_AHEAD - 1)), .word(select_word));
  lane_rom u_rom_issue (.direction(1'b0), .index(frame_cycle - 5'(LANE_OFFSET[0] + FETCH_AHEAD)), .word(issue_word));

  always_ff @(posedge clk) begin
    if (advance || !rst_n) begin
      issue_gate <= select_word.lam_gate;
    end
    running_before <= rst_n && running;
    reset_cut <= reset_first;
  end

  assign gate_row = advance ? select_word.lam_gate : issue_gate;

  // BOTH COPIES
  logic [2:0]        original_enable;
  logic [2:0]        mutant_enable;
  logic [2:0]        original_write;
  logic [2:0]        mutant_write;
  logic [2:0][7:0]   original_row;
  logic [2:0][7:0]   mutant_row;
  logic [2:0][127:0] original_wdata;
  logic [2:0][127:0] mutant_wdata;
  logic [2:0]        original_valid;
  logic [2:0]        mutant_valid;
  logic [2:0]        original_solver;
  logic [2:0]        mutant_solver;

  tile_sram_request u_original (.core_clk(clk), .rst_n, .bist_active, .mbist_valid, .mbist_write, .mbist_row,
                                .mbist_wdata, .status_busy, .advance_sram, .solver_valid, .solver_write, .solver_row,
                                .solver_wdata, .host_req_valid, .host_req_write, .host_req_mem, .host_req_row,
                                .host_req_wdata, .enable(original_enable), .write(original_write),
                                .row(original_row), .wdata(original_wdata), .valid(original_valid),
                                .solver(original_solver));
  tile_sram_request_mutant u_mutant (.core_clk(clk), .rst_n, .bist_active, .mbist_valid, .mbist_write, .mbist_row,
                                     .mbist_wdata, .status_busy, .advance_sram, .solver_valid, .solver_write,
                                     .solver_row, .solver_wdata, .host_req_valid, .host_req_write, .host_req_mem,
                                     .host_req_row, .host_req_wdata, .enable(mutant_enable), .write(mutant_write),
                                     .row(mutant_row), .wdata(mutant_wdata), .valid(mutant_valid),
                                     .solver(mutant_solver));

  // ENVIRONMENT
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end else begin
      assume (!(reset_cut && rst_n));
      assume (!(bist_active && status_busy));
      assume (!lambda_wait || (running && running_before && gate_row));
      if (SLOT_TABLE && solver_valid[MEM_CONS]) begin
        assume (cons_slot);
      end
    end
  end

  // MACRO PINS, AND THE INVARIANTS THAT CARRY THEM
  // Address, write and data reach a macro only with its enable. A hold keeps the solver's request while the
  // solver enable is low, and only its second cycle could let the mutant's toggled flag open the macro.
  logic hold_before;

  always_ff @(posedge clk) begin
    hold_before <= rst_n && !bist_active && status_busy && !advance_sram;
  end

  always_comb begin
    if (reset_seen) begin
      assert (original_enable == mutant_enable);
      assert (original_valid == mutant_valid);
      for (int m = 0; m < 3; m++) begin
        if (original_enable[m] || original_valid[m]) begin
          assert (original_write[m] == mutant_write[m]);
          assert (original_row[m] == mutant_row[m]);
          assert (original_wdata[m] == mutant_wdata[m]);
        end
      end
      assert (original_solver[1:0] == mutant_solver[1:0]);
      if (original_solver[MEM_CONS] != mutant_solver[MEM_CONS]) begin
        assert (hold_before);
      end
      if (hold_before && !advance_sram) begin
        assert (!original_valid[MEM_CONS]);
      end
      if (!reset_cut) begin
        assert (issue_gate == issue_word.lam_gate);
      end
    end
  end

endmodule
