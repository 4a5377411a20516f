// Shared widths and sizes of the export ordering unit.
package export_pkg;

  // DATA FIELDS
  localparam int COLOR_BITS = 256;
  localparam int MASK_BITS = 16;
  localparam int WAVE_BITS = 8;
  localparam int TILE_BITS = 14;
  localparam int SEQ_BITS = 16;
  localparam int QUADS_BITS = 5;          // quads a wave exports, 1 to 16
  localparam int MAX_QUADS = 16;

  // UNIT SHAPE
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int ARRAY_BITS = 2;

  // SLICE SIZING
  localparam int WAVES_PER_SLICE = 48;
  localparam int WAVE_SLOT_BITS = 7;      // holds any WAVES_PER_SLICE up to 96
  localparam int QUAD_SLOTS = 256;
  localparam int QUAD_SLOT_BITS = 8;
  localparam int TILES_PER_SLICE = 32;

  // MEMORY TEST
  localparam int MBIST_ADDR_BITS = 8;
  localparam int SLICE_MACROS = 5;
  localparam int UNIT_MACROS = 22;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int UNIT_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
