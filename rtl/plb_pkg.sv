// ============================================================================
// plb_pkg.sv
// Shared constants of the mask builder tile
// ============================================================================

package plb_pkg;

  // Partition sizes
  localparam int FILTER_LANES     = 6;
  localparam int CAND_QUEUE_DEPTH = 6;
  localparam int MAX_CHUNK        = 4;
  localparam int RPL_CREDITS      = 4;
  localparam int LIST_DEPTH       = 256;

  // Cluster format
  localparam int ATOMS   = 8;
  localparam int COORD_W = 16;
  localparam int CIDX_W  = 13;
  localparam int BOX_W   = 8;

  // Candidate bus
  localparam int COORDS_W    = ATOMS * 3 * COORD_W;
  localparam int CAND_DATA_W = CIDX_W + COORDS_W;

  localparam logic [1:0] KIND_CAND  = 2'b00;
  localparam logic [1:0] KIND_ILOAD = 2'b01;
  localparam logic [1:0] KIND_END   = 2'b10;

  // Replay stream
  localparam int RPL_LANES  = 8;
  localparam int PAIR_W     = 32;
  localparam int RPL_DATA_W = RPL_LANES * PAIR_W;

endpackage
