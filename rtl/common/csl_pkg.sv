// Greenfinch-CSL shared parameters
package csl_pkg;

  // pass and storage sizing
  localparam int MATERIALS = 3;
  localparam int WAVE_BUFFERS = 12;
  localparam int WAVE_QUADS = 8;
  localparam int LIST_MATERIALS = 8;

  // screen tile geometry
  localparam int FOOTPRINTS = 16;
  localparam int PIXELS = 16;
  localparam int COARSE_PIXELS = 4;

  // data widths
  localparam int WORD_BITS = 32;
  localparam int BANK_BITS = 512;
  localparam int BANK_ADDR_BITS = 6;
  localparam int QUAD_BITS = 128;
  localparam int QUAD_INFO_BITS = 10;
  localparam int BEAT_BITS = 256;
  localparam int HEAD_BITS = 33;
  localparam int LIST_BITS = 46;
  localparam int LIST_USED_BITS = 43;
  localparam int COORD_BITS = 8;
  localparam int L1_BITS = 512;

  // visibility word fields
  localparam int MATERIAL_LSB = 27;
  localparam int MATERIAL_BITS = 5;

  // tile and scan counts
  localparam int TILES = 8;
  localparam int TILES_PER_COLUMN = 4;
  localparam int TILE_CHAINS = 16;
  localparam int TOP_CHAINS = 8;

  // register block identity
  localparam logic [31:0] ID_VALUE = 32'h4353_4C00 | MATERIALS;

endpackage
