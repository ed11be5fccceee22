// Arjuno-SPE shared sizes, register map and reset values
package spe_pkg;

  // array width, 16 or 24
  parameter int NUM_MAC = 16;

  // tile grid and pixel format
  parameter int TILE_COLUMNS = 12;
  parameter int TILE_ROWS = 9;
  parameter int TILES = 108;
  parameter int BANDS = 16;
  parameter int CHANNELS = 3;
  parameter int BAND_BITS = 12;
  parameter int CHANNEL_BITS = 16;

  // basis and matrix sets
  parameter int BASIS_COUNT = 8;
  parameter int SET_WORDS = 32;
  parameter int WEIGHT_BITS = 24;

  // register offsets
  parameter logic [11:0] REG_ID = 12'h000;
  parameter logic [11:0] REG_CTRL = 12'h004;
  parameter logic [11:0] REG_GEOMETRY = 12'h008;
  parameter logic [11:0] REG_ITERATIONS = 12'h00C;
  parameter logic [11:0] REG_ALPHA = 12'h010;
  parameter logic [11:0] REG_STEP0 = 12'h014;
  parameter logic [11:0] REG_BETA0 = 12'h018;
  parameter logic [11:0] REG_STEP1 = 12'h01C;
  parameter logic [11:0] REG_BETA1 = 12'h020;
  parameter logic [11:0] REG_STATUS = 12'h024;
  parameter logic [11:0] REG_EVENTS = 12'h028;
  parameter logic [11:0] REG_IRQ_ENABLE = 12'h02C;
  parameter logic [11:0] REG_FRAME_COUNT = 12'h030;
  parameter logic [11:0] WINDOW_BASE = 12'h800;

  // register reset values
  parameter logic [31:0] ID_VALUE = 32'h5350_4501;
  parameter logic [10:0] DEFAULT_TILE_WIDTH = 11'd320;
  parameter logic [10:0] DEFAULT_TILE_HEIGHT = 11'd240;
  parameter logic [9:0] DEFAULT_ITERATIONS = 10'd256;
  parameter logic [8:0] DEFAULT_ALPHA = 9'd16;

  // geometry and parameter ranges
  parameter int TILE_SIZE_MIN = 8;
  parameter int TILE_SIZE_MAX = 1024;
  parameter int ALPHA_MAX = 256;

  // event bits
  parameter int EVENT_LINE_SHORT = 0;
  parameter int EVENT_LINE_LONG = 1;
  parameter int EVENT_FRAME_SHORT = 2;
  parameter int EVENT_FRAME_LONG = 3;
  parameter int EVENT_STATS_DROPPED = 4;
  parameter int EVENT_PASS_DONE = 5;
  parameter int EVENT_BANK_SWITCH = 6;
  parameter int EVENTS = 7;

  // AXI responses
  parameter logic [1:0] RESP_OKAY = 2'b00;
  parameter logic [1:0] RESP_SLVERR = 2'b10;

endpackage
