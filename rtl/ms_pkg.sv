// Shared sizes and codes of the motion statistics engine.
package ms_pkg;

`ifndef MS_SAD_COLUMNS
`define MS_SAD_COLUMNS 12
`endif

  // FRAME GEOMETRY
  localparam int FRAME_WIDTH = 240;
  localparam int FRAME_HEIGHT = 135;
  localparam int ROW_BEATS = 30;
  localparam int BLOCK_COLUMNS = 59;
  localparam int BLOCK_ROWS = 32;

  // SEARCH SIZING
  localparam int SAD_COLUMNS = `MS_SAD_COLUMNS;
  localparam int GROUP_STEP = (SAD_COLUMNS < 16) ? SAD_COLUMNS : 16;
  localparam int COLUMN_GROUPS = (64 + GROUP_STEP - 1) / GROUP_STEP;
  localparam int SEGMENT_PIXELS = SAD_COLUMNS + 7;

  // BROADCAST KINDS
  localparam logic [1:0] KIND_CUR = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_BAND = 2'd2;

  // RECORD KINDS
  localparam logic [3:0] RECORD_VECTOR = 4'd1;
  localparam logic [3:0] RECORD_MEAN = 4'd2;
  localparam logic [3:0] RECORD_TILE = 4'd3;

  // MEAN OVER 59 BLOCKS, round(65536 * 16 / 59)
  localparam int MEAN_RECIPROCAL = 17772;

endpackage
