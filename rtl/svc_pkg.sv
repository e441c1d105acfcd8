package svc_pkg;

  // sizing
  localparam int PIXEL_INTERVAL = 8;
  localparam int SLICES = 4;

  // command words
  localparam logic [7:0] OP_TOP_WRITE = 8'h01;
  localparam logic [7:0] OP_SLICE_WRITE = 8'h02;
  localparam logic [7:0] OP_PARAM_WRITE = 8'h03;
  localparam logic [7:0] OP_VIEW_START = 8'h04;
  localparam logic [7:0] OP_IRQ_CLEAR = 8'h05;

  // top registers
  localparam logic [7:0] TOP_FRAME_BASE_LO = 8'h00;
  localparam logic [7:0] TOP_FRAME_BASE_HI = 8'h01;
  localparam logic [7:0] TOP_FRAME_PITCH = 8'h08;
  localparam logic [7:0] TOP_OUT_BASE_LO = 8'h0c;
  localparam logic [7:0] TOP_OUT_BASE_HI = 8'h0d;
  localparam logic [7:0] TOP_OUT_PITCH = 8'h0e;
  localparam logic [7:0] TOP_RANGE_SHIFT = 8'h10;
  localparam logic [7:0] TOP_IRQ_ENABLE = 8'h12;
  localparam logic [7:0] TOP_LAST = 8'h12;

  // slice registers
  localparam logic [7:0] SLICE_EYE_X = 8'h00;
  localparam logic [7:0] SLICE_EYE_Y = 8'h01;
  localparam logic [7:0] SLICE_EYE_Z = 8'h02;
  localparam logic [7:0] SLICE_DIR0_X = 8'h03;
  localparam logic [7:0] SLICE_DIR0_Y = 8'h04;
  localparam logic [7:0] SLICE_DIR0_Z = 8'h05;
  localparam logic [7:0] SLICE_DIRU_X = 8'h06;
  localparam logic [7:0] SLICE_DIRU_Y = 8'h07;
  localparam logic [7:0] SLICE_DIRU_Z = 8'h08;
  localparam logic [7:0] SLICE_DIRV_X = 8'h09;
  localparam logic [7:0] SLICE_DIRV_Y = 8'h0a;
  localparam logic [7:0] SLICE_DIRV_Z = 8'h0b;
  localparam logic [7:0] SLICE_RECT_ORIGIN = 8'h0c;
  localparam logic [7:0] SLICE_RECT_TILES = 8'h0d;
  localparam logic [7:0] SLICE_BOWL_K = 8'h0e;
  localparam logic [7:0] SLICE_FAR_T = 8'h0f;
  localparam logic [7:0] SLICE_RESIDUAL_BOUND = 8'h10;
  localparam logic [7:0] SLICE_STEP_BOUND = 8'h11;
  localparam logic [7:0] SLICE_BACKGROUND = 8'h12;
  localparam logic [7:0] SLICE_SOURCE_SIZE = 8'h13;
  localparam logic [7:0] SLICE_LAST = 8'h13;

  // camera parameter store
  localparam int PARAM_WORDS = 21;
  localparam int PARAM_SLOTS = 3;
  localparam logic [5:0] PARAM_SEAM_BAND = 6'd63;

  // status and interrupt causes
  localparam int CAUSE_VIEW_DONE = 0;
  localparam int CAUSE_READ_ERROR = 1;
  localparam int CAUSE_WRITE_ERROR = 2;
  localparam int CAUSE_MALFORMED = 3;
  localparam int CAUSE_NO_CAMERA = 4;
  localparam int CAUSE_REJECTED = 5;
  localparam int CAUSES = 6;

  // control bus kinds
  localparam logic [1:0] CONTROL_REGISTER = 2'd0;
  localparam logic [1:0] CONTROL_PARAM = 2'd1;
  localparam logic [1:0] CONTROL_GRID = 2'd2;
  localparam logic [1:0] CONTROL_VIEW_START = 2'd3;

  // request bus kinds
  localparam logic [1:0] REQUEST_WRITE_HEADER = 2'd0;
  localparam logic [1:0] REQUEST_WRITE_DATA = 2'd1;
  localparam logic [1:0] REQUEST_BLOCK = 2'd2;
  localparam logic [1:0] REQUEST_STATUS = 2'd3;

  // credits
  localparam int WRITE_CREDITS = 10;
  localparam int BLOCK_CREDITS = 2;

endpackage
