// Fabric parameters

package lmx_pkg;

  // Network size
  localparam int STAGE_COUNT = 16;
  localparam int MEMORY_COUNT = 32;
  localparam int MIDDLE_COUNT = 4;
  localparam int SLOT_COUNT = 16;
  localparam int TILE_COUNT = 8;

  // Switch sizes
  localparam int STAGE_GROUP_COUNT = STAGE_COUNT / 4;
  localparam int MEMORY_GROUP_COUNT = MEMORY_COUNT / 4;
  localparam int MIDDLE_BITS = (MIDDLE_COUNT > 4) ? 3 : 2;

  // Lane widths in one tile
  localparam int REQUEST_BYTES = 1;
  localparam int RESULT_BYTES = 2;

  // Select widths in one tile
  localparam int REQ_INGRESS_SELECT_BITS = STAGE_GROUP_COUNT * MIDDLE_COUNT * 2;
  localparam int REQ_MIDDLE_SELECT_BITS = MIDDLE_COUNT * MEMORY_GROUP_COUNT * 2;
  localparam int REQ_EGRESS_SELECT_BITS = MEMORY_COUNT * MIDDLE_BITS;
  localparam int RSP_INGRESS_SELECT_BITS = MEMORY_GROUP_COUNT * MIDDLE_COUNT * 2;
  localparam int RSP_MIDDLE_SELECT_BITS = MIDDLE_COUNT * STAGE_GROUP_COUNT * 3;
  localparam int RSP_EGRESS_SELECT_BITS = STAGE_COUNT * MIDDLE_BITS;

  // Scan
  localparam int TILE_CHAIN_COUNT = 8;
  localparam int CHAIN_COUNT = TILE_CHAIN_COUNT + 1;

endpackage
