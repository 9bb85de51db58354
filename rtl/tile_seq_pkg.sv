// Iteration descriptors passed from the tile sequencer to the lanes.
package tile_seq_pkg;

  typedef enum logic [1:0] {
    KIND_IDLE = 2'd0,
    KIND_FACE = 2'd1,                       // face only, every write suppressed
    KIND_CELL = 2'd2
  } kind_t;

  // what a lane needs of an iteration
  typedef struct packed {
    kind_t kind;
    logic stage;                            // 0 stage 1, 1 stage 2
    logic parity;                           // step parity, selects the lambda register
    logic last;                             // last iteration of the stage in this lane
  } lane_desc_t;

  // side of a face: a row of the tile or a ghost
  typedef struct packed {
    logic ghost;
    logic [1:0] ghost_end;
    logic [7:0] row;                        // the row, or the end cell of a wall ghost
  } side_t;

  // what the sequencer keeps of an iteration
  typedef struct packed {
    lane_desc_t lane;
    side_t left;
    side_t right;
    logic [7:0] own;                        // updated cell
    logic [1:0] area;                       // face area: 0 slope row, 1 AREA_A, 2 AREA_B
  } iteration_t;

  // slope unit work item: half-slopes of row centre from its neighbours
  typedef struct packed {
    logic valid;
    side_t below;
    side_t centre;
    side_t above;
    logic stage;
  } slope_item_t;

endpackage
