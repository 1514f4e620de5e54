package seg_pkg;

  localparam int X_BITS = 13;
  localparam int Y_BITS = 14;
  localparam int COUNT_BITS = 27;
  localparam int LABEL_BITS = 9;
  localparam int MAX_RUNS = 512;
  localparam int MAX_BEATS = 320;
  localparam logic [X_BITS-1:0] X_LAST = 13'd5119;

  // item kinds
  localparam logic [2:0] ITEM_RUN = 3'd0;
  localparam logic [2:0] ITEM_LINE = 3'd1;
  localparam logic [2:0] ITEM_COMP = 3'd2;
  localparam logic [2:0] ITEM_BOX = 3'd3;
  localparam logic [2:0] ITEM_TAG = 3'd4;
  localparam logic [2:0] ITEM_PAGE = 3'd5;
  localparam logic [2:0] ITEM_DESC = 3'd6;

  // component classes
  localparam logic [1:0] CLS_TEXT = 2'd0;
  localparam logic [1:0] CLS_RULE = 2'd1;
  localparam logic [1:0] CLS_HALFTONE = 2'd2;
  localparam logic [1:0] CLS_NOISE = 2'd3;

  // descriptor types
  localparam logic [2:0] DESC_BLOCK = 3'd0;
  localparam logic [2:0] DESC_RULE = 3'd1;
  localparam logic [2:0] DESC_HALFTONE = 3'd2;
  localparam logic [2:0] DESC_TAG = 3'd3;
  localparam logic [2:0] DESC_PAGE = 3'd7;

  // tag and component flags
  localparam int FLAG_OVERRUN = 0;
  localparam int FLAG_RUN_OVERFLOW = 1;
  localparam int FLAG_OVERFLOW_COMP = 0;

  // page status flags
  localparam int PAGE_OVERRUN = 0;
  localparam int PAGE_RUN_OVERFLOW = 1;
  localparam int PAGE_LABEL_EXHAUSTED = 2;
  localparam int PAGE_Y_OVERFLOW = 3;
  localparam int PAGE_LINE_LONG = 4;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] cls;
    logic [2:0] dtype;
    logic [7:0] flags;
    logic [X_BITS-1:0] xmin;
    logic [X_BITS-1:0] xmax;
    logic [Y_BITS-1:0] ymin;
    logic [Y_BITS-1:0] ymax;
    logic [COUNT_BITS-1:0] count;
  } item_t;

  localparam int ITEM_BITS = $bits(item_t);

  // thresholds from the register file
  typedef struct packed {
    logic [X_BITS-1:0] noise_max;
    logic [X_BITS-1:0] text_max;
    logic [X_BITS-1:0] rule_thick;
    logic [X_BITS-1:0] rule_len;
    logic [7:0] halftone_density;
    logic [X_BITS-1:0] line_gap_x;
    logic [Y_BITS-1:0] line_close;
    logic [Y_BITS-1:0] block_gap_y;
    logic [Y_BITS-1:0] block_close;
  } thresholds_t;

  // one March C- request, shared by every macro wrapper
  typedef struct packed {
    logic enable;
    logic men;
    logic wen;
    logic ren;
    logic [8:0] addr;
    logic data;
  } bist_req_t;

  // what a wrapper returns to the BIST controller
  typedef struct packed {
    logic check;
    logic ones;
    logic zeros;
  } bist_resp_t;

endpackage
