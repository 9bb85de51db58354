// Host packet decoder: registers, tile rows and registers over the spine, boundary values and BIST.
module pkt_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,          // link reset, synchronized to this clock

  // INPUT BEATS
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  // RUN INTERLOCK
  input  logic         tile_hold,           // a run is active or about to start, or BIST runs
  output logic         tile_quiet,          // no tile row or register access under way

  // TOP REGISTERS
  output logic         top_write,
  output logic [7:0]   top_address,
  output logic [31:0]  top_value,
  input  logic [31:0]  top_read_value,      // register at top_address
  output logic         tile_write_done,     // a tile register write left on the spine

  // SPINE
  output logic         bus_request,
  output logic [2:0]   bus_tile,
  output logic [15:0]  bus_addr,
  output logic [63:0]  bus_data,
  input  logic         bus_grant,
  input  logic         spine_valid,
  input  logic [7:0]   spine_tag,
  input  logic [63:0]  spine_data,

  // BOUNDARY BUFFER
  input  logic         boundary_free,
  input  logic         boundary_discard,    // a run stopped on an error: boundary packets are thrown away
  output logic         boundary_valid,
  output logic [4:0]   boundary_index,
  output logic [127:0] boundary_data,
  output logic         boundary_commit,

  // BIST
  output logic         bist_start,
  output logic         bist_virus,

  // ANSWERS
  output logic         answer_valid,
  output logic [127:0] answer_data,
  output logic         answer_last,
  input  logic         answer_ready,

  output logic [7:0]   dropped
);

  // PACKET TYPES
  localparam logic [3:0] TYPE_REG_WRITE = 4'd1;
  localparam logic [3:0] TYPE_ROW_WRITE = 4'd2;
  localparam logic [3:0] TYPE_BOUNDARY  = 4'd3;
  localparam logic [3:0] TYPE_ROW_READ  = 4'd4;
  localparam logic [3:0] TYPE_REG_READ  = 4'd5;
  localparam logic [3:0] TYPE_BIST      = 4'd6;
  localparam logic [3:0] TYPE_ROW_DATA  = 4'd9;
  localparam logic [3:0] TYPE_REG_DATA  = 4'd10;

  localparam logic [3:0]  TARGET_TOP = 4'd14;
  localparam logic [3:0]  TARGET_ALL = 4'd15;
  localparam logic [15:0] BOUNDARY_BEATS = 16'd24;

  // SPINE CODES
  localparam logic [1:0] BUS_REG_WRITE = 2'd0;
  localparam logic [1:0] BUS_ROW_WRITE = 2'd1;
  localparam logic [1:0] BUS_READ      = 2'd2;
  localparam logic [1:0] MEM_REGISTER  = 2'd3;
  localparam logic [1:0] KIND_ROW      = 2'd0;
  localparam logic [1:0] KIND_REGISTER = 2'd2;

  typedef enum logic [3:0] {
    HEAD,
    DISPATCH,
    TILE_WRITE,
    REG_READ_REQUEST,
    REG_READ_WAIT,
    ROW_WRITE_BEAT,
    ROW_WRITE_LOW,
    ROW_WRITE_HIGH,
    ROW_READ_REQUEST,
    ROW_READ_WAIT,
    ANSWER,
    BOUNDARY_WAIT,
    BOUNDARY_BEAT,
    BIST_WAIT,
    DROP
  } state_t;

  state_t state;

  // HEADER
  logic [3:0]  head_type;
  logic [3:0]  head_target;
  logic [7:0]  head_address;
  logic [7:0]  head_first;
  logic [15:0] head_count;
  logic [31:0] head_immediate;
  logic        head_last;

  always_ff @(posedge clk) begin
    if ((state == HEAD) & beat_valid) begin
      head_type <= beat_data[127:124];
      head_target <= beat_data[123:120];
      head_address <= beat_data[119:112];
      head_first <= beat_data[111:104];
      head_count <= beat_data[95:80];
      head_immediate <= beat_data[31:0];
      head_last <= beat_last;
    end
  end

  // HEADER CHECKS
  // A register write, register read or BIST packet carries a zero count, a row read its row
  // count and no payload, a row write its payload length and a boundary packet 24 beats.
  logic       target_tile;
  logic       target_tiles;
  logic [1:0] memory;
  logic       length_ok;
  logic       known;
  logic       tile_operation;

  assign target_tile = head_target < 4'd6;
  assign target_tiles = target_tile | (head_target == TARGET_ALL);
  assign memory = head_address[1:0];

  always_comb begin
    case (head_type)
      TYPE_REG_WRITE: length_ok = head_last & (head_count == 16'd0);
      TYPE_ROW_WRITE: length_ok = head_last == (head_count == 16'd0);
      TYPE_BOUNDARY:  length_ok = ~head_last & (head_count == BOUNDARY_BEATS);
      TYPE_ROW_READ:  length_ok = head_last;
      TYPE_REG_READ:  length_ok = head_last & (head_count == 16'd0);
      TYPE_BIST:      length_ok = head_last & (head_count == 16'd0);
      default:        length_ok = 1'b0;
    endcase
  end

  always_comb begin
    case (head_type)
      TYPE_REG_WRITE: known = 1'b1;
      TYPE_ROW_WRITE: known = target_tiles & (memory != MEM_REGISTER);
      TYPE_BOUNDARY:  known = 1'b1;
      TYPE_ROW_READ:  known = target_tile & (memory != MEM_REGISTER);
      TYPE_REG_READ:  known = target_tile | (head_target == TARGET_TOP);
      TYPE_BIST:      known = 1'b1;
      default:        known = 1'b0;
    endcase
  end

  // Tile accesses wait for the tiles to be idle and keep a run from starting until they end.
  logic dispatch;

  assign tile_operation = ((head_type == TYPE_REG_WRITE) & target_tiles) | (head_type == TYPE_ROW_WRITE)
                          | (head_type == TYPE_ROW_READ) | (head_type == TYPE_BIST);
  assign dispatch = (state == DISPATCH) & known & length_ok & ~(tile_operation & tile_hold);

  // PAYLOAD
  logic         abort;
  logic         flushing;
  logic [15:0]  remaining;
  logic [7:0]   row;
  logic [127:0] payload;
  logic         more_rows;
  logic         pop_row;
  logic         pop_boundary;
  logic         final_beat;
  logic         beat_fits;

  // A link reset empties the FIFO, so a packet whose payload is still awaited is given up.
  assign flushing = ~link_rst_n | abort;
  assign more_rows = remaining != 16'd0;
  assign final_beat = remaining == 16'd1;
  assign beat_fits = beat_last == final_beat;
  assign pop_row = beat_valid & ~flushing
                   & ((state == ROW_WRITE_BEAT) | ((state == ROW_WRITE_HIGH) & bus_grant & more_rows));
  assign pop_boundary = beat_valid & ~flushing & (state == BOUNDARY_BEAT);
  assign beat_ready = (state == HEAD) | (state == DROP) | pop_row | pop_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end
    else if (!link_rst_n) begin
      abort <= state != HEAD;
    end
    else if ((state == HEAD) | (state == ROW_WRITE_BEAT) | (state == BOUNDARY_BEAT) | (state == DROP)) begin
      abort <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_row | pop_boundary) begin
      payload <= beat_data;
    end
  end

  // ANSWER ASSEMBLY
  logic         answer_load;
  logic [127:0] answer_next;
  logic [63:0]  low_half;
  logic         tile_answer;
  logic         row_answer;
  logic         register_answer;

  assign tile_answer = spine_valid & (spine_tag[7:5] == head_target[2:0]);
  assign row_answer = tile_answer & (spine_tag[4:3] == KIND_ROW) & (state == ROW_READ_WAIT);
  assign register_answer = tile_answer & (spine_tag[4:3] == KIND_REGISTER) & (state == REG_READ_WAIT);

  always_ff @(posedge clk) begin
    if (row_answer & ~spine_tag[0]) begin
      low_half <= spine_data;
    end
  end

  always_comb begin
    answer_load = 1'b0;
    answer_next = {TYPE_REG_DATA, head_target, head_address, 80'd0, top_read_value};
    if (dispatch & (head_type == TYPE_REG_READ)) begin
      answer_load = head_target == TARGET_TOP;
    end
    if (dispatch & (head_type == TYPE_ROW_READ)) begin
      answer_load = 1'b1;
      answer_next = {TYPE_ROW_DATA, head_target, head_address, head_first, 8'd0, head_count, 80'd0};
    end
    if (register_answer) begin
      answer_load = 1'b1;
      answer_next = {TYPE_REG_DATA, head_target, head_address, 80'd0, spine_data[31:0]};
    end
    if (row_answer & spine_tag[0]) begin
      answer_load = 1'b1;
      answer_next = {spine_data, low_half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end
    else if (answer_load) begin
      answer_valid <= 1'b1;
    end
    else if (answer_ready) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_data <= answer_next;
    end
  end

  // The last beat is the header of an empty row read, a register answer, or the last row.
  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_last <= (head_type != TYPE_ROW_READ) | (state == DISPATCH ? head_count == 16'd0 : final_beat);
    end
  end

  // STATE MACHINE
  logic count_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
    end
    else begin
      case (state)
        HEAD: begin
          if (beat_valid) begin
            state <= DISPATCH;
          end
        end

        DISPATCH: begin
          if (!(known & length_ok)) begin
            state <= head_last ? HEAD : DROP;
          end
          else if (tile_operation & tile_hold) begin
            state <= DISPATCH;
          end
          else begin
            case (head_type)
              TYPE_REG_WRITE: state <= target_tiles ? TILE_WRITE : HEAD;
              TYPE_ROW_WRITE: state <= (head_count == 16'd0) ? HEAD : ROW_WRITE_BEAT;
              TYPE_BOUNDARY:  state <= BOUNDARY_WAIT;
              TYPE_ROW_READ:  state <= ANSWER;
              TYPE_REG_READ:  state <= (head_target == TARGET_TOP) ? ANSWER : REG_READ_REQUEST;
              default:        state <= BIST_WAIT;
            endcase
          end
        end

        TILE_WRITE: begin
          if (bus_grant) begin
            state <= HEAD;
          end
        end

        REG_READ_REQUEST: begin
          if (bus_grant) begin
            state <= REG_READ_WAIT;
          end
        end

        REG_READ_WAIT: begin
          if (register_answer) begin
            state <= ANSWER;
          end
        end

        ROW_WRITE_BEAT: begin
          if (flushing) begin
            state <= HEAD;
          end
          else if (pop_row) begin
            state <= beat_fits ? ROW_WRITE_LOW : (beat_last ? HEAD : DROP);
          end
        end

        ROW_WRITE_LOW: begin
          if (bus_grant) begin
            state <= ROW_WRITE_HIGH;
          end
        end

        ROW_WRITE_HIGH: begin
          if (bus_grant) begin
            if (!more_rows) begin
              state <= HEAD;
            end
            else if (pop_row) begin
              state <= beat_fits ? ROW_WRITE_LOW : (beat_last ? HEAD : DROP);
            end
            else begin
              state <= ROW_WRITE_BEAT;
            end
          end
        end

        ROW_READ_REQUEST: begin
          if (bus_grant) begin
            state <= ROW_READ_WAIT;
          end
        end

        ROW_READ_WAIT: begin
          if (row_answer & spine_tag[0]) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (answer_valid & answer_ready) begin
            state <= ((head_type == TYPE_ROW_READ) & more_rows) ? ROW_READ_REQUEST : HEAD;
          end
        end

        // After an error stop no bank is read again before a core reset, so a boundary packet
        // is read through its last beat and thrown away, and never holds up the packets behind it.
        BOUNDARY_WAIT: begin
          if (flushing) begin
            state <= HEAD;
          end
          else if (boundary_discard) begin
            state <= DROP;
          end
          else if (boundary_free) begin
            state <= BOUNDARY_BEAT;
          end
        end

        BOUNDARY_BEAT: begin
          if (flushing) begin
            state <= HEAD;
          end
          else if (pop_boundary & (final_beat | ~beat_fits)) begin
            state <= (beat_fits | beat_last) ? HEAD : DROP;
          end
        end

        BIST_WAIT: begin
          if (!tile_hold) begin
            state <= HEAD;
          end
        end

        DROP: begin
          if (flushing | (beat_valid & beat_last)) begin
            state <= HEAD;
          end
        end

        default: begin
          state <= HEAD;
        end
      endcase
    end
  end

  // ROW AND BEAT COUNTS
  // remaining counts payload beats still to come in a row write or boundary packet, and rows
  // still to be answered in a row read.
  always_ff @(posedge clk) begin
    if (state == DISPATCH) begin
      remaining <= head_count;
      row <= head_first;
    end
    else begin
      if (pop_row | pop_boundary | ((state == ROW_READ_WAIT) & row_answer & spine_tag[0])) begin
        remaining <= remaining - 16'd1;
      end
      if (((state == ROW_WRITE_HIGH) | (state == ROW_READ_REQUEST)) & bus_grant) begin
        row <= row + 8'd1;
      end
    end
  end

  // SPINE REQUESTS
  always_comb begin
    bus_request = 1'b0;
    bus_tile = (head_target == TARGET_ALL) ? 3'd7 : head_target[2:0];
    bus_addr = {BUS_REG_WRITE, 6'd0, head_address};
    bus_data = {32'd0, head_immediate};
    case (state)
      TILE_WRITE: begin
        bus_request = 1'b1;
      end
      REG_READ_REQUEST: begin
        bus_request = 1'b1;
        bus_addr = {BUS_READ, MEM_REGISTER, 4'd0, head_address};
      end
      ROW_WRITE_LOW: begin
        bus_request = 1'b1;
        bus_addr = {BUS_ROW_WRITE, memory, row, 4'd0};
        bus_data = payload[63:0];
      end
      ROW_WRITE_HIGH: begin
        bus_request = 1'b1;
        bus_addr = {BUS_ROW_WRITE, memory, row, 4'd1};
        bus_data = payload[127:64];
      end
      ROW_READ_REQUEST: begin
        bus_request = 1'b1;
        bus_addr = {BUS_READ, memory, row, 4'd0};
      end
      default: ;
    endcase
  end

  assign tile_write_done = (state == TILE_WRITE) & bus_grant;
  assign tile_quiet = ~((state == TILE_WRITE) | (state == ROW_WRITE_BEAT) | (state == ROW_WRITE_LOW)
                        | (state == ROW_WRITE_HIGH) | (state == ROW_READ_REQUEST) | (state == ROW_READ_WAIT)
                        | ((state == ANSWER) & (head_type == TYPE_ROW_READ)));

  // TOP REGISTERS
  assign top_write = dispatch & (head_type == TYPE_REG_WRITE) & (head_target == TARGET_TOP);
  assign top_address = head_address;
  assign top_value = head_immediate;

  // BOUNDARY LOAD
  // Beat e is written as it arrives, and the bank is committed with the 24th.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_valid <= 1'b0;
      boundary_commit <= 1'b0;
    end
    else begin
      boundary_valid <= pop_boundary & beat_fits;
      boundary_commit <= pop_boundary & beat_fits & final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DISPATCH) begin
      boundary_index <= 5'd0;
    end
    else if (boundary_valid) begin
      boundary_index <= boundary_index + 5'd1;
    end
  end

  assign boundary_data = payload;

  // BIST
  assign bist_start = (state == BIST_WAIT) & ~tile_hold;
  assign bist_virus = head_immediate == 32'd1;

  // DROPPED PACKETS
  assign count_drop = ((state == DISPATCH) & ~(known & length_ok))
                      | ((pop_row | pop_boundary) & ~beat_fits);

  // The count lags by a cycle, which no read sees: the next header is decoded two cycles later
  // at the earliest.
  logic count_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drop_q <= 1'b0;
      dropped <= 8'd0;
    end
    else begin
      count_drop_q <= count_drop;
      if (count_drop_q) begin
        dropped <= dropped + 8'd1;
      end
    end
  end

endmodule
