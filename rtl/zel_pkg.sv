// Shared widths, latencies and bus types of the edge locator.
package zel_pkg;

  // IMAGE
  localparam int IMAGE_WIDTH = 2048;
  localparam int IMAGE_HEIGHT = 1536;
  localparam int PAIRS = IMAGE_WIDTH / 2;
  localparam int FIRST_SLOT = 1;
  localparam int LAST_SLOT = 1022;
  localparam int FIRST_CENTRE_ROW = 3;
  localparam int LAST_CENTRE_ROW = 1532;

  // FORMATS
  localparam int PIXEL_BITS = 12;
  localparam int MOMENT_BITS = 20;   // Q16.4
  localparam int ANGLE_BITS = 12;
  localparam int STEP_BITS = 10;
  localparam int OFFSET_BITS = 14;   // Q4.10
  localparam int POSITION_BITS = 17; // U12.5
  localparam int RECORD_BITS = 64;

  // LATENCIES
  // Cycles from a lane's input window to its solver outputs, and through the correction.
  localparam int LAT_LANE = 24;
  localparam int LAT_CORRECTION = 8;

  // SLOT TAG
  typedef struct packed {
    logic slot;
    logic [9:0] k;
    logic [10:0] y;
    logic row_first;
    logic row_last;
    logic frame_start;
    logic frame_end;
    logic frame_short;
  } tag_t;

  // SRAM BIST REQUEST, one per macro port A
  typedef struct packed {
    logic en;
    logic men;
    logic wen;
    logic ren;
    logic [9:0] addr;
    logic [31:0] din;
  } bist_req_t;

  // LANE RESULT, from a correction lane to the contour writer
  typedef struct packed {
    logic valid;
    logic odd;
    logic [POSITION_BITS-1:0] x;
    logic [POSITION_BITS-1:0] y;
    logic [ANGLE_BITS-1:0] angle;
    logic [STEP_BITS-1:0] step;
  } lane_result_t;

endpackage
