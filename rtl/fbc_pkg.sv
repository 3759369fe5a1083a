// Bugleweed-FBC shared sizes

package fbc_pkg;

  // subblock buffer entries in each tile, 4 to 7
  parameter int ENTRIES = 4;

  // lanes and tiles
  parameter int LANES = 8;

  // quad position {tile_y, tile_x, quad_y, quad_x}
  parameter int TILE_COORD_W = 12;
  parameter int TILE_INDEX_W = 2 * TILE_COORD_W;
  parameter int POS_W = TILE_INDEX_W + 6;

  // body stream
  parameter int BEAT_W = 128;
  parameter int WORDS_PER_BEAT = 8;
  parameter int BODY_ADDR_W = TILE_INDEX_W + 6;

  // header cache: 64 lines of four 128-bit tile headers
  parameter int HDR_W = 128;
  parameter int HDR_SERIAL_W = 32;
  parameter int HDR_SET_W = 6;
  parameter int HDR_TAG_W = TILE_INDEX_W - HDR_SET_W - 2;
  parameter int HDR_LINE_W = TILE_INDEX_W - 2;
  parameter int HDR_ADDR_W = TILE_INDEX_W;

  // scan chains: two in each tile, four on core_clk and one on reg_clk in the top
  parameter int TILE_CHAINS = 2;
  parameter int TOP_CORE_CHAINS = 4;
  parameter int TOP_REG_CHAINS = 1;
  parameter int SCAN_W = LANES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

  // register port
  parameter int REG_ADDR_W = 8;
  parameter int REG_DATA_W = 32;

endpackage
