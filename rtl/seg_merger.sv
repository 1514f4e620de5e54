module seg_merger
  import seg_pkg::*;
#(
  parameter int MERGE_COMPARATORS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  thresholds_t thresholds,
  input  logic        in_valid,
  output logic        in_ready,
  input  item_t       in_item,
  output logic        out_valid,
  input  logic        out_ready,
  output item_t       out_item,
  output logic        idle,
  output logic        perf_busy,
  output logic        perf_text_box,
  input  bist_req_t   bist_req,
  output bist_resp_t  bist_resp [4]
);

  localparam int N = MERGE_COMPARATORS;
  localparam int IW = $clog2(N);
  localparam int GROUPS = (N + 3) / 4;
  localparam int PAD = GROUPS * 4;
  localparam int SIDE_DEPTH = 4;
  localparam int OUT_DEPTH = 2;
  localparam int BOX_BITS = 2 * X_BITS + 2 * Y_BITS;
  localparam int SIDE_BITS = 10 + 3 + 2 + 8 + BOX_BITS;
  localparam logic [13:0] Y_TOP = 14'h3fff;
  localparam logic [15:0] Y_ALL = 16'sd16383;

  if (N < 4 || N > 12) begin : g_bad_size
    seg_merger_comparators_out_of_range u_missing ();
  end

  typedef enum logic [4:0] {
    S_CLEAR,
    S_DISPATCH,
    S_EMIT,
    S_EVICT_DATA,
    S_ALLOC,
    S_FREE,
    S_LINE_MARK,
    S_LINE_NEXT,
    S_SCAN,
    S_CHOOSE,
    S_TABLE_UNLINK,
    S_TABLE_FREE,
    S_BLOCK_START,
    S_BLOCK_WALK,
    S_BLOCK_END,
    S_BLOCK_CHECK,
    S_TRAILER,
    S_WALK_SCAN,
    S_WALK_READ_WAIT1,
    S_WALK_READ_WAIT2,
    S_WALK_DECODE,
    S_WALK_EVAL,
    S_WALK_FREE,
    S_WALK_NEXT
  } state_t;

  localparam int STATES = int'(S_WALK_NEXT) + 1;

  logic [STATES-1:0] state;
  logic [STATES-1:0] state_next;

  function automatic logic [STATES-1:0] one_hot(input state_t step);
    return STATES'(1) << step;
  endfunction

  function automatic logic [3:0] column_of(input logic [12:0] x);
    logic [16:0] above;
    logic [3:0] column;
    above = '0;
    for (int k = 1; k < 16; k++) begin
      above[k] = (x >= 13'(k * 320));
    end
    column = '0;
    for (int k = 1; k < 16; k++) begin
      if (above[k] && !above[k + 1]) begin
        column = column | 4'(k);
      end
    end
    return column;
  endfunction

  function automatic logic [IW-1:0] lowest(input logic [N-1:0] bits);
    logic [IW-1:0] index;
    index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = IW'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] first_column(input logic [15:0] columns);
    logic [3:0] index;
    index = '0;
    for (int k = 15; k >= 0; k--) begin
      if (columns[k]) begin
        index = 4'(k);
      end
    end
    return index;
  endfunction

  // lowest set row by a tree of pairs, five levels deep: each group keeps whether it lists a row and the index of
  // its lowest, the lower half's when it has one; no row gives 0
  function automatic logic [4:0] first_row_used(input logic [31:0] rows);
    logic [15:0]      any1;
    logic [15:0]      pick1;
    logic [7:0]       any2;
    logic [7:0][1:0]  pick2;
    logic [3:0]       any3;
    logic [3:0][2:0]  pick3;
    logic [1:0]       any4;
    logic [1:0][3:0]  pick4;
    for (int g = 0; g < 16; g++) begin
      any1[g] = rows[2*g] || rows[2*g+1];
      pick1[g] = !rows[2*g];
    end
    for (int g = 0; g < 8; g++) begin
      any2[g] = any1[2*g] || any1[2*g+1];
      pick2[g] = any1[2*g] ? {1'b0, pick1[2*g]} : {1'b1, pick1[2*g+1]};
    end
    for (int g = 0; g < 4; g++) begin
      any3[g] = any2[2*g] || any2[2*g+1];
      pick3[g] = any2[2*g] ? {1'b0, pick2[2*g]} : {1'b1, pick2[2*g+1]};
    end
    for (int g = 0; g < 2; g++) begin
      any4[g] = any3[2*g] || any3[2*g+1];
      pick4[g] = any3[2*g] ? {1'b0, pick3[2*g]} : {1'b1, pick3[2*g+1]};
    end
    if (any4[0]) begin
      return {1'b0, pick4[0]};
    end else if (any4[1]) begin
      return {1'b1, pick4[1]};
    end
    return 5'd0;
  endfunction

  function automatic logic [13:0] min2(input logic [13:0] a, input logic [13:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [13:0] max2(input logic [13:0] a, input logic [13:0] b);
    return (a > b) ? a : b;
  endfunction

  // least and greatest of four by one compare per pair and a one-hot pick; no valid input gives the empty bound
  function automatic logic [13:0] least4(input logic [3:0][13:0] value, input logic [3:0] valid);
    logic [3:0] win;
    logic [13:0] result;
    logic below [4][4];
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < k; j++) begin
        below[k][j] = value[k] < value[j];
      end
    end
    for (int k = 0; k < 4; k++) begin
      win[k] = valid[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          win[k] = win[k] && (!valid[j] || below[k][j]);
        end else if (j > k) begin
          win[k] = win[k] && (!valid[j] || !below[j][k]);
        end
      end
    end
    result = (valid == '0) ? Y_TOP : '0;
    for (int k = 0; k < 4; k++) begin
      result = result | (win[k] ? value[k] : '0);
    end
    return result;
  endfunction

  function automatic logic [13:0] greatest4(input logic [3:0][13:0] value, input logic [3:0] valid);
    logic [3:0] win;
    logic [13:0] result;
    logic above [4][4];
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < k; j++) begin
        above[k][j] = value[k] > value[j];
      end
    end
    for (int k = 0; k < 4; k++) begin
      win[k] = valid[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          win[k] = win[k] && (!valid[j] || above[k][j]);
        end else if (j > k) begin
          win[k] = win[k] && (!valid[j] || !above[j][k]);
        end
      end
    end
    result = '0;
    for (int k = 0; k < 4; k++) begin
      result = result | (win[k] ? value[k] : '0);
    end
    return result;
  endfunction

  // carry-select sum, so the box load holds no full-width carry chain
  function automatic logic [14:0] sum15(input logic [14:0] a, input logic [14:0] b, input logic carry);
    logic [8:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low = {1'b0, a[7:0]} + {1'b0, b[7:0]} + {8'd0, carry};
    high = a[14:8] + b[14:8];
    high_carry = a[14:8] + b[14:8] + 7'd1;
    return {low[8] ? high_carry : high, low[7:0]};
  endfunction

  function automatic logic [7:0] add_sat255(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[8] ? 8'd255 : total[7:0];
  endfunction

  // memories
  logic        grid_en;
  logic        grid_we;
  logic [8:0]  grid_addr;
  logic [31:0] grid_wdata;
  logic [31:0] grid_rdata;
  logic        store_en;
  logic        store_we;
  logic [8:0]  store_addr;
  logic [63:0] store_wdata;
  logic [63:0] store_rdata;
  logic        line_en;
  logic        line_we;
  logic [8:0]  line_addr;
  logic [63:0] line_wdata;
  logic [63:0] line_wmask;
  logic [63:0] line_rdata;
  logic        block_en;
  logic        block_we;
  logic [7:0]  block_addr;
  logic [63:0] block_wdata;
  logic [63:0] block_rdata;

  seg_sram_1p #(.WORDS(512), .BITS(32)) u_box_grid (
    .clk(clk), .rst_n(rst_n),
    .en(grid_en), .we(grid_we), .addr(grid_addr), .wdata(grid_wdata), .wmask('1),
    .rdata(grid_rdata), .bist_req(bist_req), .bist_resp(bist_resp[0])
  );

  seg_sram_1p #(.WORDS(512), .BITS(64)) u_box_store (
    .clk(clk), .rst_n(rst_n),
    .en(store_en), .we(store_we), .addr(store_addr), .wdata(store_wdata), .wmask('1),
    .rdata(store_rdata), .bist_req(bist_req), .bist_resp(bist_resp[1])
  );

  seg_sram_1p #(.WORDS(512), .BITS(64)) u_line_table (
    .clk(clk), .rst_n(rst_n),
    .en(line_en), .we(line_we), .addr(line_addr), .wdata(line_wdata), .wmask(line_wmask),
    .rdata(line_rdata), .bist_req(bist_req), .bist_resp(bist_resp[2])
  );

  seg_sram_1p #(.WORDS(256), .BITS(64)) u_block_table (
    .clk(clk), .rst_n(rst_n),
    .en(block_en), .we(block_we), .addr(block_addr), .wdata(block_wdata), .wmask('1),
    .rdata(block_rdata), .bist_req(bist_req), .bist_resp(bist_resp[3])
  );

  // input split
  logic       in_take;
  logic       in_text;
  logic       box_enter;
  logic       box_bypass;
  logic       store_write;
  logic       store_read;
  logic       read_first;
  logic [9:0] box_entered;
  logic [9:0] box_taken;
  logic [9:0] box_finished;
  logic [9:0] store_written;
  logic [9:0] box_read;
  logic       store_empty;
  logic       store_full;
  logic       side_valid;
  logic       side_pop;
  logic [SIDE_BITS-1:0] side_data;
  logic       side_queued;
  logic       side_take;
  logic       side_direct;
  logic [2:0] side_held;
  logic       side_load;
  logic       side_push;
  logic [SIDE_BITS-1:0] side_queue_data;

  assign store_empty = (store_written == box_read);
  assign store_full = (store_written[8:0] == box_read[8:0]) && (store_written[9] != box_read[9]);
  assign in_ready = !store_full && (side_held != 3'(SIDE_DEPTH)) && !read_first;
  assign in_take = in_valid && in_ready;
  assign in_text = (in_item.kind == ITEM_BOX) && (in_item.cls == CLS_TEXT);
  assign box_enter = in_take && in_text;
  assign perf_text_box = box_enter;

  logic [SIDE_BITS-1:0] side_entry;

  assign side_entry = {box_entered, in_item.kind, in_item.cls, in_item.flags, in_item.xmin, in_item.xmax, in_item.ymin, in_item.ymax};

  // side queue
  logic [SIDE_BITS-1:0] side_slot [SIDE_DEPTH];
  logic [1:0] side_write_slot;
  logic [1:0] side_read_slot;
  logic [2:0] side_count;

  assign side_queued = (side_count != 3'd0);
  assign side_queue_data = side_slot[side_read_slot];

  // the write slot takes the input word every cycle and only a push moves it on, so no handshake gates the data;
  // a full queue always hands its oldest item to the head in that cycle, as side_held keeps the head empty then
  for (genvar i = 0; i < SIDE_DEPTH; i++) begin : g_side
    logic side_clk;
    logic [SIDE_BITS-1:0] value;

    seg_clock_gate u_side_gate (
      .clk(clk),
      .enable(side_write_slot == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      value <= side_entry;
    end

    assign side_slot[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_write_slot <= '0;
      side_read_slot <= '0;
      side_count <= '0;
    end else begin
      if (side_push) begin
        side_write_slot <= side_write_slot + 2'd1;
      end
      if (side_take) begin
        side_read_slot <= side_read_slot + 2'd1;
      end
      side_count <= side_count + {2'b00, side_push} - {2'b00, side_take};
    end
  end

  // head of the side queue in flops, so the tag compare starts at a register; an item meeting an empty queue goes straight to the head
  assign side_take = side_queued && (!side_valid || side_pop);
  assign side_direct = in_take && !in_text && !side_queued && (!side_valid || side_pop);
  assign side_push = in_take && !in_text && !side_direct;
  assign side_load = side_take || side_direct;

  // the head register counts against the queue depth, so the input sees the same room as before it was added
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_held <= '0;
    end else begin
      side_held <= side_held + {2'b00, in_take && !in_text} - {2'b00, side_pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else if (side_load) begin
      side_valid <= 1'b1;
    end else if (side_pop) begin
      side_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_take) begin
      side_data <= side_queue_data;
    end else if (side_direct) begin
      side_data <= side_entry;
    end
  end

  logic [9:0]  side_tag;
  logic [2:0]  side_kind;
  logic [1:0]  side_cls;
  logic [7:0]  side_flags;
  logic [12:0] side_xmin;
  logic [12:0] side_xmax;
  logic [13:0] side_ymin;
  logic [13:0] side_ymax;
  logic        side_due;

  assign {side_tag, side_kind, side_cls, side_flags, side_xmin, side_xmax, side_ymin, side_ymax} = side_data;
  assign side_due = side_valid && (side_tag == box_taken);

  // item taken from the side queue
  logic [2:0]  item_kind;
  logic [1:0]  item_cls;
  logic [7:0]  item_flags;
  logic [12:0] item_xmin;
  logic [12:0] item_xmax;
  logic [13:0] item_ymin;
  logic [13:0] item_ymax;

  always_ff @(posedge clk) begin
    if (side_pop) begin
      item_kind <= side_kind;
      item_cls <= side_cls;
      item_flags <= side_flags;
      item_xmin <= side_xmin;
      item_xmax <= side_xmax;
      item_ymin <= side_ymin;
      item_ymax <= side_ymax;
    end
  end

  // box store as a queue, prefetched into flops
  logic [2:0]  read_pipe;
  logic [2:0]  prefetch_fill;
  logic [2:0]  prefetch_claimed;
  logic        prefetch_pop;
  logic        prefetch_push;
  logic [BOX_BITS-1:0] prefetch_data;
  logic [BOX_BITS-1:0] prefetch [4];
  logic        prep_load;

  // a box meeting an empty queue skips the store to save its read latency
  assign box_bypass = box_enter && store_empty && (read_pipe == 3'd0) && (prefetch_fill != 3'd4);
  assign store_write = box_enter && !box_bypass;
  // a read takes the port ahead of a write when fewer than two boxes are prefetched, and the input waits that
  // cycle; otherwise a burst of writes starves the search stage while boxes wait in the store
  assign read_first = !store_empty && (prefetch_claimed < 3'd2);
  assign store_read = !store_empty && !prefetch_claimed[2] && (read_first || !store_write);

  always_comb begin
    store_en = store_write || store_read;
    store_we = store_write;
    store_addr = store_write ? store_written[8:0] : box_read[8:0];
    store_wdata = {10'b0, in_item.ymax, in_item.ymin, in_item.xmax, in_item.xmin};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_entered <= '0;
      store_written <= '0;
      box_read <= '0;
      read_pipe <= '0;
      prefetch_fill <= '0;
      prefetch_claimed <= '0;
      prefetch_pop <= 1'b0;
    end else begin
      if (box_enter) begin
        box_entered <= box_entered + 10'd1;
      end
      if (store_write) begin
        store_written <= store_written + 10'd1;
      end
      if (store_read) begin
        box_read <= box_read + 10'd1;
      end
      read_pipe <= {read_pipe[1:0], store_read};
      prefetch_fill <= prefetch_fill + {2'b00, prefetch_push} - {2'b00, prep_load};
      prefetch_claimed <= prefetch_claimed + {2'b00, store_read} + {2'b00, box_bypass} - {2'b00, prep_load};
      prefetch_pop <= prep_load;
    end
  end

  assign prefetch_push = read_pipe[2] || box_bypass;
  assign prefetch_data = read_pipe[2] ? store_rdata[BOX_BITS-1:0] : store_wdata[BOX_BITS-1:0];

  // the head box sits in entry 0 and a taken box leaves a cycle later, while the held box keeps the head unread;
  // the first free entry takes the incoming word every cycle, and only a push counts it
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (prefetch_fill == 3'(k)) begin
        prefetch[k] <= prefetch_data;
      end else if (prefetch_pop) begin
        prefetch[k] <= prefetch[(k + 1) % 4];
      end
    end
  end

  // page thresholds
  logic        page_open;
  logic        page_flush;
  logic [12:0] line_gap;
  logic [13:0] line_close;
  logic [13:0] block_gap;
  logic [13:0] block_close;

  // the copies hold from the cycle an item of a new page reaches the head, so no select waits on page_open or on the item handshake;
  // they also load during the trailer, as items of the next page may already wait
  always_ff @(posedge clk) begin
    if ((!page_open && !side_valid && prefetch_fill == 3'd0) || state[S_TRAILER]) begin
      line_gap <= thresholds.line_gap_x;
      line_close <= thresholds.line_close;
      block_gap <= thresholds.block_gap_y;
      block_close <= thresholds.block_close;
    end
  end

  // box in the search stage and its compare constants
  logic        search_valid;
  logic        search_ready;
  logic        loop_enter;
  logic        box_done;
  logic [12:0] box_xmin;
  logic [12:0] box_xmax;
  logic [13:0] box_ymin;
  logic [13:0] box_ymax;
  logic signed [14:0] box_left;
  logic [14:0] box_right;
  logic [13:0] box_ceil;
  logic [13:0] box_floor;
  logic [14:0] box_top2;
  logic signed [15:0] box_bottom2;
  logic signed [14:0] box_bottom_half;
  logic [12:0] head_xmin;
  logic [12:0] head_xmax;
  logic [13:0] head_ymin;
  logic [13:0] head_ymax;
  logic [14:0] head_right;
  logic signed [14:0] head_left;
  logic [8:0]  box_reach_right;
  logic [6:0]  box_reach_left;

  // a box enters the search stage when it is empty or when its box moves on to the loop. The head entry moves up
  // a cycle after a load, so a box that enters the loop in its first cycle in the stage leaves the stage empty.
  assign prep_load = (!search_valid || loop_enter) && (prefetch_fill != 3'd0) && !side_due && !page_flush
                   && !prefetch_pop;
  assign {head_ymax, head_ymin, head_xmax, head_xmin} = prefetch[0];
  assign head_right = sum15({2'b00, head_xmax}, {2'b00, line_gap}, 1'b1);
  assign head_left = $signed(sum15({2'b00, head_xmin}, ~{2'b00, line_gap}, 1'b0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      box_taken <= '0;
      box_finished <= '0;
    end else begin
      if (box_done) begin
        box_finished <= box_finished + 10'd1;
      end
      if (prep_load) begin
        search_valid <= 1'b1;
        box_taken <= box_taken + 10'd1;
      end else if (loop_enter) begin
        search_valid <= 1'b0;
      end
    end
  end

  logic box_clk;

  seg_clock_gate u_box_gate (
    .clk(clk),
    .enable(prep_load),
    .test_enable(scan_en),
    .gated_clk(box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_xmin <= head_xmin;
    box_xmax <= head_xmax;
    box_ymin <= head_ymin;
    box_ymax <= head_ymax;
    box_left <= head_left;
    box_right <= head_right;
    box_reach_right <= (head_right[14:13] != 2'b00) ? 9'h1ff : head_right[12:4];
    box_reach_left <= head_left[14] ? 7'd0 : head_left[12:6];
    box_floor <= (head_ymin & head_ymax) + ((head_ymin ^ head_ymax) >> 1);
    box_ceil <= (head_ymin | head_ymax) - ((head_ymin ^ head_ymax) >> 1);
    box_bottom_half <= $signed({1'b0, head_ymin}) - 15'sd1;
  end

  // twice the box's top and bottom, less or plus one: the low bit is always one, so it is not stored
  assign box_top2 = {box_ymax, 1'b1};
  assign box_bottom2 = {box_bottom_half, 1'b1};

  function automatic logic line_match(input logic [12:0] xmin, input logic [12:0] xmax,
                                      input logic [13:0] ymin, input logic [13:0] ymax,
                                      input logic [14:0] sum);
    logic gap_ok;
    logic top_ok;
    logic bottom_ok;
    gap_ok = ($signed({2'b00, xmax}) >= box_left) && ({2'b00, xmin} <= box_right);
    top_ok = (ymin <= box_ceil) || (sum <= box_top2);
    bottom_ok = (ymax >= box_floor) || ($signed({1'b0, sum}) >= box_bottom2);
    return gap_ok && top_ok && bottom_ok;
  endfunction

  // open line registers
  logic [N-1:0] reg_valid;
  logic [12:0]  reg_xmin [N];
  logic [12:0]  reg_xmax [N];
  logic [13:0]  reg_ymin [N];
  logic [13:0]  reg_ymax [N];
  logic [14:0]  reg_sum [N];
  logic [8:0]   reg_slot [N];
  logic [3:0]   reg_column [N];
  logic [N-1:0] reg_match;
  logic [N-1:0] reg_closing;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      reg_match[i] = reg_valid[i] && line_match(reg_xmin[i], reg_xmax[i], reg_ymin[i], reg_ymax[i], reg_sum[i]);
    end
  end

  // merge decision
  logic [N-1:0]  match_hold;
  logic          any_register;
  logic [IW-1:0] dest;
  logic [8:0]    dest_slot;
  logic          need_evict;
  logic          others_pending;
  logic          need_alloc;
  logic          drop_box;
  logic          table_free_pending;

  // merge loop stages
  logic          loop_read;
  logic          loop_union1;
  logic          loop_union2;
  logic          loop_write;
  logic          loop_work;
  logic          work_now;
  logic [N-1:0]  dest_hot;
  logic [N-1:0]  forward_mask;
  logic          forward_match;

  // search and walk status used ahead of their logic
  logic          tl_more;
  logic          walk_close;
  logic          walk_finish;
  logic          table_join;
  logic          first_probe;
  logic [4:0]    first_row;
  logic [3:0]    first_col;
  logic [5:0]    first_rows;
  logic          first_row_done;

  logic [IW-1:0] scan_index;
  logic [IW-1:0] victim;
  logic [IW-1:0] close_index;
  logic [N-1:0]  free_pending;

  // register read ports for the close choice and the slot frees
  logic [12:0]   close_xmin;
  logic [12:0]   close_xmax;
  logic [13:0]   close_ymin;
  logic [13:0]   close_ymax;
  logic [8:0]    close_slot;
  logic [IW-1:0] free_index;
  logic [8:0]    free_slot;

  assign close_xmin = reg_xmin[close_index];
  assign close_xmax = reg_xmax[close_index];
  assign close_ymin = reg_ymin[close_index];
  assign close_ymax = reg_ymax[close_index];
  assign close_slot = reg_slot[close_index];
  assign free_index = lowest(free_pending);
  assign free_slot = reg_slot[free_index];

  // scan fetch, one register ahead of the compare
  logic [IW-1:0] scan_which;
  logic [26:0]   scan_key;
  logic          scan_closing;

  always_ff @(posedge clk) begin
    scan_which <= scan_index;
    scan_key <= {reg_ymin[scan_index], reg_xmin[scan_index]};
    scan_closing <= reg_closing[scan_index];
  end

  // the victim is the register with the least ymax, then the least xmax in 16-pixel units, then the lowest; the
  // choice is registered from the lines as they stand, so it can name the register that the box ahead is writing
  logic [N-1:0] victim_next;
  logic [N-1:0] victim_hot;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      victim_next[i] = 1'b1;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          victim_next[i] = victim_next[i] && ({reg_ymax[i], reg_xmax[i][12:4]} < {reg_ymax[j], reg_xmax[j][12:4]});
        end else if (j > i) begin
          victim_next[i] = victim_next[i] && ({reg_ymax[i], reg_xmax[i][12:4]} <= {reg_ymax[j], reg_xmax[j][12:4]});
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_hot <= N'(1);
    end else begin
      victim_hot <= victim_next;
    end
  end

  assign victim = lowest(victim_hot);

  // line table bookkeeping
  logic [8:0]  spare_slot;
  logic        spare_valid;
  logic [8:0]  free_head;
  logic [9:0]  free_count;
  logic [9:0]  fresh;
  logic        refill_now;
  logic [2:0]  refill_pipe;
  logic [9:0]  table_count;
  logic [13:0] table_ymax_max;
  logic [14:0] table_low;

  // bounds of the table lines filed in each grid column, in 16-pixel and 16-line units
  logic [9:0]  column_lines [16];
  logic [9:0]  column_bottom [16];
  logic [15:0] column_used;
  logic [15:0] column_hit;
  logic [8:0]  cand_left;

  // the left bound is kept as the least box xmax that reaches it (16 * left - gap - 1), so no adder sits on the box side
  logic signed [14:0] column_edge [16];
  logic signed [14:0] cand_edge;

  // search result over table lines
  logic        table_any;
  logic [13:0] table_xmin;
  logic [13:0] table_xmax;
  logic [13:0] table_ymin;
  logic [13:0] table_ymax;
  logic [8:0]  table_slot;

  assign any_register = |match_hold;

  // a box that takes the spare slot reads the free list in Union 2, while its own work keeps the search off the port
  assign refill_now = loop_union2 && need_alloc && fresh[9] && spare_valid && (free_count != 10'd0);

  // the victim's cell is read while the union settles
  logic       evict_now;
  logic [8:0] evict_cell;
  always_comb begin
    evict_cell = '0;
    for (int i = 0; i < N; i++) begin
      evict_cell = evict_cell | (victim_hot[i] ? {reg_ymax[i][8:4], reg_column[i]} : 9'd0);
    end
  end

  // union, two stages
  logic [13:0] masked_xmin [PAD];
  logic [13:0] masked_xmax [PAD];
  logic [13:0] masked_ymin [PAD];
  logic [13:0] masked_ymax [PAD];
  logic [13:0] union1_xmin [3];
  logic [13:0] union1_xmax [3];
  logic [13:0] union1_ymin [3];
  logic [13:0] union1_ymax [3];
  logic [13:0] union_xmin;
  logic [13:0] union_xmax;
  logic [13:0] union_ymin;
  logic [13:0] union_ymax;
  logic [14:0] union_sum;
  logic [13:0] union_ymin_next;
  logic [13:0] union_ymax_next;

  // the box joined with its table union, taken in Compare
  logic [12:0] loop_xmin;
  logic [12:0] loop_xmax;
  logic [13:0] loop_ymin;
  logic [13:0] loop_ymax;
  logic        loop_table_any;
  logic [8:0]  loop_table_slot;

  logic [PAD-1:0] masked_hold;

  // the bounds skip the match mask, which enters only the winner select
  always_comb begin
    for (int i = 0; i < PAD; i++) begin
      masked_hold[i] = (i < N) && match_hold[i % N];
      masked_xmin[i] = {1'b0, reg_xmin[i % N]};
      masked_xmax[i] = {1'b0, reg_xmax[i % N]};
      masked_ymin[i] = reg_ymin[i % N];
      masked_ymax[i] = reg_ymax[i % N];
    end
  end

  logic union1_clk;
  logic union_clk;

  seg_clock_gate u_union1_gate (
    .clk(clk),
    .enable(loop_union1),
    .test_enable(scan_en),
    .gated_clk(union1_clk)
  );

  seg_clock_gate u_union_gate (
    .clk(clk),
    .enable(loop_union2),
    .test_enable(scan_en),
    .gated_clk(union_clk)
  );

  // groups that the comparator count leaves empty hold the identity of each bound as a constant
  for (genvar g = 0; g < 3; g++) begin : g_union1
    if (g < GROUPS) begin : g_used
      logic [13:0] xmin;
      logic [13:0] xmax;
      logic [13:0] ymin;
      logic [13:0] ymax;

      always_ff @(posedge union1_clk) begin
        xmin <= least4({masked_xmin[4*g+3], masked_xmin[4*g+2], masked_xmin[4*g+1], masked_xmin[4*g]}, masked_hold[4*g +: 4]);
        xmax <= greatest4({masked_xmax[4*g+3], masked_xmax[4*g+2], masked_xmax[4*g+1], masked_xmax[4*g]}, masked_hold[4*g +: 4]);
        ymin <= least4({masked_ymin[4*g+3], masked_ymin[4*g+2], masked_ymin[4*g+1], masked_ymin[4*g]}, masked_hold[4*g +: 4]);
        ymax <= greatest4({masked_ymax[4*g+3], masked_ymax[4*g+2], masked_ymax[4*g+1], masked_ymax[4*g]}, masked_hold[4*g +: 4]);
      end

      assign union1_xmin[g] = xmin;
      assign union1_xmax[g] = xmax;
      assign union1_ymin[g] = ymin;
      assign union1_ymax[g] = ymax;
    end else begin : g_empty
      assign union1_xmin[g] = Y_TOP;
      assign union1_xmax[g] = '0;
      assign union1_ymin[g] = Y_TOP;
      assign union1_ymax[g] = '0;
    end
  end

  assign union_ymin_next = least4({loop_ymin, union1_ymin[2], union1_ymin[1], union1_ymin[0]}, '1);
  assign union_ymax_next = greatest4({loop_ymax, union1_ymax[2], union1_ymax[1], union1_ymax[0]}, '1);

  always_ff @(posedge union_clk) begin
    union_xmin <= least4({1'b0, loop_xmin, union1_xmin[2], union1_xmin[1], union1_xmin[0]}, '1);
    union_xmax <= greatest4({1'b0, loop_xmax, union1_xmax[2], union1_xmax[1], union1_xmax[0]}, '1);
    union_ymin <= union_ymin_next;
    union_ymax <= union_ymax_next;
    union_sum <= {1'b0, union_ymin_next} + {1'b0, union_ymax_next};
  end

  // merge loop; a box enters when the box ahead is in Write and leaves no work behind, or after that work. A box
  // that needs no search enters in the cycle of its search decision.
  logic search_none;
  logic search_stale;

  assign loop_enter = search_valid && (search_ready || (walk_finish && !walk_close) || search_none)
                    && !loop_union1 && !loop_union2 && !loop_work;
  assign loop_read = loop_enter;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      dest_hot[i] = (dest == IW'(i));
    end
  end

  // the registers that the box in Write matched or writes still hold their old lines, so its record stands in for them
  assign forward_mask = loop_write ? (match_hold | dest_hot) : '0;
  assign forward_match = loop_write && !drop_box
                       && line_match(union_xmin[12:0], union_xmax[12:0], union_ymin, union_ymax, union_sum);

  // the next box searches from Union 1 of the box ahead when that box leaves no work behind
  logic search_start;
  logic boxes_out;
  logic house_end;
  logic free_last;

  assign search_start = search_valid && !search_ready && !(loop_union1 && work_now) && !loop_work && !search_stale;

  // the matches, the valid registers after the box ahead writes, and the work they imply, taken in Compare so
  // that Union 1 starts the next search and reads the victim's cell from flops
  logic [N-1:0] match_next;
  logic [N-1:0] valid_after;
  logic         match_any;

  assign match_next = (reg_match & ~forward_mask) | (forward_match ? dest_hot : '0);
  assign valid_after = reg_valid | (loop_write ? dest_hot : '0);
  assign match_any = |match_next;
  assign boxes_out = !search_valid && !loop_union1 && !loop_union2 && !loop_write && !loop_work;
  assign box_done = (loop_write && !loop_work) || house_end;
  assign free_last = ((free_pending & (free_pending - N'(1))) == '0) && ((free_pending == '0) || !table_free_pending);
  // the housekeeping states' own terms of the next-state logic that lead back to S_DISPATCH
  assign house_end = (state[S_EVICT_DATA] && !others_pending && !table_free_pending)
                   || (state[S_FREE] && free_last) || state[S_ALLOC];


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_union1 <= 1'b0;
      loop_union2 <= 1'b0;
      loop_write <= 1'b0;
    end else begin
      loop_union1 <= loop_read;
      loop_union2 <= loop_union1;
      loop_write <= loop_union2;
    end
  end

  logic loop_clk;

  seg_clock_gate u_loop_gate (
    .clk(clk),
    .enable(loop_read),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_xmin <= (table_any && table_xmin[12:0] < box_xmin) ? table_xmin[12:0] : box_xmin;
    loop_xmax <= (table_any && table_xmax[12:0] > box_xmax) ? table_xmax[12:0] : box_xmax;
    loop_ymin <= (table_any && table_ymin < box_ymin) ? table_ymin : box_ymin;
    loop_ymax <= (table_any && table_ymax > box_ymax) ? table_ymax : box_ymax;
    loop_table_any <= table_any;
    loop_table_slot <= table_slot;
  end

  // a dropped box also writes its register, which stays invalid
  logic [N-1:0] reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        reg_write[i] <= loop_union2 && (dest == IW'(i));
      end
    end
  end

  // one clock gate per register row
  for (genvar i = 0; i < N; i++) begin : g_row
    logic row_clk;
    logic [12:0] xmin;
    logic [12:0] xmax;
    logic [13:0] ymin;
    logic [13:0] ymax;
    logic [14:0] sum;
    logic [8:0] slot;
    logic [3:0] column;

    seg_clock_gate u_row_gate (
      .clk(clk),
      .enable(reg_write[i]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      xmin <= union_xmin[12:0];
      xmax <= union_xmax[12:0];
      ymin <= union_ymin;
      ymax <= union_ymax;
      sum <= union_sum;
      slot <= dest_slot;
      column <= column_of(union_xmax[12:0]);
    end

    assign reg_xmin[i] = xmin;
    assign reg_xmax[i] = xmax;
    assign reg_ymin[i] = ymin;
    assign reg_ymax[i] = ymax;
    assign reg_sum[i] = sum;
    assign reg_slot[i] = slot;
    assign reg_column[i] = column;
  end

  // table walk
  logic [4:0]  walk_row;
  logic [5:0]  walk_rows_left;
  logic [3:0]  walk_col;
  logic [3:0]  walk_col_first;
  logic        walk_all_rows;
  logic [14:0] walk_row_end;
  logic [8:0]  walk_cell;
  logic [8:0]  walk_cell_head;
  logic [15:0] walk_cell_bounds;
  logic [8:0]  walk_new_head;
  logic        walk_new_valid;
  logic        walk_dirty;
  logic [8:0]  walk_cur;
  logic [8:0]  walk_prev;
  logic        walk_prev_valid;
  logic        walk_last_cell;
  logic [4:0]  walk_next_row;
  logic [3:0]  walk_next_col;
  logic [15:0] walk_mask;
  logic [15:0] walk_later;
  logic        walk_row_done;

  assign walk_later = walk_mask & ~((16'd2 << walk_col) - 16'd1);
  assign walk_row_done = (walk_later == '0);
  assign walk_last_cell = walk_row_done && (walk_rows_left == 6'd1);
  assign walk_next_row = walk_row_done ? walk_row + 5'd1 : walk_row;
  assign walk_next_col = walk_row_done ? walk_col_first : first_column(walk_later);

  // grid probes, one a cycle, while the cell queue has room for every probe in flight
  localparam int CELLS = 4;

  logic [2:0] scan_pipe;
  logic [8:0] scan_cell [3];
  logic       scan_end;
  logic       scan_found;
  logic       scan_issue;
  logic       walk_active;
  logic       walk_idle;
  logic       walk_take;

  // each cell word also keeps the lowest xmin and highest xmax filed there, so a box skips cells out of its reach
  logic [8:0] cell_left;
  logic [6:0] cell_right;
  logic       cell_reach;

  assign cell_left = grid_rdata[24:16];
  assign cell_right = grid_rdata[31:25];
  logic [8:0] scan_reach_right;
  logic [6:0] scan_reach_left;

  // the reach copies lag the box load by a cycle, and a probe result comes three cycles after the walk starts
  always_ff @(posedge clk) begin
    scan_reach_right <= box_reach_right;
    scan_reach_left <= box_reach_left;
  end

  // cells found while the walk reads lines wait in the cell queue
  logic [33:0] cell_entry [CELLS];
  logic [1:0]  cell_write;
  logic [1:0]  cell_read;
  logic [2:0]  cell_count;
  logic [2:0]  scan_flight;
  logic        cell_push;
  logic [33:0] found_entry;
  logic [33:0] take_entry;
  logic [8:0]  take_cell;
  logic [15:0] take_bounds;
  logic [8:0]  take_head;

  assign walk_active = state[S_WALK_SCAN] || state[S_WALK_READ_WAIT1] || state[S_WALK_READ_WAIT2]
                     || state[S_WALK_DECODE] || state[S_WALK_EVAL] || state[S_WALK_FREE] || state[S_WALK_NEXT];
  // a search's last line that joins nothing needs no write back, so the walk goes on from it at once
  assign walk_idle = state[S_WALK_SCAN] || state[S_WALK_NEXT]
                   || (state[S_WALK_EVAL] && !walk_close && !tl_more && !table_join && !walk_dirty);
  assign cell_reach = walk_close || ((cell_left <= scan_reach_right) && (cell_right >= scan_reach_left));
  assign scan_found = scan_pipe[2] && grid_rdata[9] && cell_reach;
  assign scan_flight = {2'b00, scan_pipe[0]} + {2'b00, scan_pipe[1]} + {2'b00, scan_pipe[2]};
  assign scan_issue = walk_active && !scan_end && (cell_count + scan_flight < 3'(CELLS))
                    && !(state[S_WALK_NEXT] && walk_dirty);
  assign walk_take = walk_idle && (cell_count != 3'd0 || scan_found);
  assign walk_finish = walk_idle && scan_end && (cell_count == 3'd0)
                     && ((scan_pipe == 3'd0) || (scan_pipe == 3'b100 && !scan_found));
  assign cell_push = scan_found && !(walk_idle && cell_count == 3'd0);

  assign found_entry = {scan_cell[2], grid_rdata[31:16], grid_rdata[8:0]};
  assign take_entry = (cell_count != 3'd0) ? cell_entry[cell_read] : found_entry;
  assign {take_cell, take_bounds, take_head} = take_entry;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    logic cell_clk;
    logic [33:0] value;

    seg_clock_gate u_cell_gate (
      .clk(clk),
      .enable(cell_push && cell_write == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      value <= found_entry;
    end

    assign cell_entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pipe <= '0;
      scan_end <= 1'b0;
      cell_write <= '0;
      cell_read <= '0;
      cell_count <= '0;
    end else begin
      scan_pipe <= {scan_pipe[1:0], scan_issue || first_probe};
      if (first_probe) begin
        scan_end <= first_row_done && (first_rows == 6'd1);
      end else if (!walk_active) begin
        scan_end <= 1'b0;
      end else if (scan_issue && walk_last_cell) begin
        scan_end <= 1'b1;
      end
      if (cell_push) begin
        cell_write <= cell_write + 2'd1;
      end
      if (walk_take && cell_count != 3'd0) begin
        cell_read <= cell_read + 2'd1;
      end
      cell_count <= cell_count + {2'b00, cell_push} - {2'b00, walk_take && cell_count != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    scan_cell[0] <= first_probe ? {first_row, first_col} : {walk_row, walk_col};
    for (int k = 1; k < 3; k++) begin
      scan_cell[k] <= scan_cell[k - 1];
    end
  end

  // table line under test
  logic [12:0] tl_xmin;
  logic [12:0] tl_xmax;
  logic [13:0] tl_ymin;
  logic [13:0] tl_ymax;
  logic [8:0]  tl_link;
  logic [8:0]  tl_slot;
  logic        walk_free_now;

  logic [13:0] decode_ymax;
  logic [14:0] decode_sum;

  assign decode_ymax = line_rdata[53:40];

  // the table line test is a wire of its own: called inside the clocked block below, line_match missed joins
  // in Verilator's simulation that the rule and synthesis make
  logic decode_match;

  assign decode_match = line_match(line_rdata[12:0], line_rdata[25:13], line_rdata[39:26], decode_ymax, decode_sum);
  assign decode_sum = {1'b0, line_rdata[39:26]} + {1'b0, line_rdata[53:40]};

  // closing candidates
  logic signed [15:0] line_threshold;
  logic signed [15:0] block_threshold;
  logic [14:0] line_limit;
  logic [14:0] block_limit;

  // side_ymax - close - 1 fits 15 bits in two's complement
  assign line_limit = sum15({1'b0, side_ymax}, ~{1'b0, line_close}, 1'b0);
  assign block_limit = sum15({1'b0, side_ymax}, ~{1'b0, block_close}, 1'b0);

  logic [13:0] line_y;
  logic        line_is_page;
  logic [7:0]  page_flags;
  logic        table_may_close;
  logic        reg_known;
  logic        reg_found;
  logic [26:0] reg_key;
  logic        cand_known;
  logic        cand_found;
  logic [26:0] cand_key;
  logic [12:0] cand_xmax;
  logic [13:0] cand_ymax;
  logic        cand_more;
  logic [8:0]  cand_slot;
  logic [8:0]  cand_link;
  logic [8:0]  cand_cell;
  logic [8:0]  cand_cell_head;
  logic [15:0] cand_cell_bounds;
  logic [8:0]  cand_pred;
  logic        cand_pred_valid;
  logic [14:0] above_min;


  // line handed to the block stage
  logic [12:0] closed_xmin;
  logic [12:0] closed_xmax;
  logic [13:0] closed_ymin;
  logic [13:0] closed_ymax;

  // the choice between the table and the register candidate is settled while the engine sits in S_LINE_NEXT
  logic choose_table;
  logic choose_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_table <= 1'b0;
      choose_register <= 1'b0;
    end else begin
      choose_table <= state_next[S_CHOOSE] && cand_found && (!reg_found || cand_key < reg_key);
      choose_register <= state_next[S_CHOOSE] && !(cand_found && (!reg_found || cand_key < reg_key));
    end
  end

  always_ff @(posedge clk) begin
    if (choose_table) begin
      closed_xmin <= cand_key[12:0];
      closed_xmax <= cand_xmax;
      closed_ymin <= cand_key[26:13];
      closed_ymax <= cand_ymax;
    end else if (choose_register) begin
      closed_xmin <= close_xmin;
      closed_xmax <= close_xmax;
      closed_ymin <= close_ymin;
      closed_ymax <= close_ymax;
    end
  end

  logic [N-1:0] closing_now;
  logic         table_closing_now;
  logic         block_closing_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      closing_now[i] = reg_valid[i] && ($signed({2'b00, reg_ymax[i]}) <= line_threshold);
    end
  end

  assign table_closing_now = (table_count != 10'd0) && ($signed({1'b0, table_low}) <= line_threshold);

  logic        cand_update;
  logic        above_update;
  logic        decode_closing;

  assign decode_closing = $signed({2'b00, decode_ymax}) <= line_threshold;

  // the table line tests settle in S_WALK_DECODE, so each flag is a ready enable for S_WALK_EVAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_join <= 1'b0;
      cand_update <= 1'b0;
      above_update <= 1'b0;
    end else begin
      table_join <= state[S_WALK_DECODE] && !walk_close && decode_match;
      cand_update <= state[S_WALK_DECODE] && walk_close && decode_closing
                   && (!cand_found || {line_rdata[39:26], line_rdata[12:0]} < cand_key);
      above_update <= state[S_WALK_DECODE] && walk_close && !decode_closing && ({1'b0, decode_ymax} < above_min);
    end
  end

  // table lines joining the box
  always_ff @(posedge clk) begin
    if (table_join) begin
      if (!table_any) begin
        table_slot <= tl_slot;
        table_xmin <= {1'b0, tl_xmin};
        table_xmax <= {1'b0, tl_xmax};
        table_ymin <= tl_ymin;
        table_ymax <= tl_ymax;
      end else begin
        table_xmin <= min2(table_xmin, {1'b0, tl_xmin});
        table_xmax <= max2(table_xmax, {1'b0, tl_xmax});
        table_ymin <= min2(table_ymin, tl_ymin);
        table_ymax <= max2(table_ymax, tl_ymax);
      end
    end
  end

  // candidate to close, or the victim on its way to the table
  always_ff @(posedge clk) begin
    if (loop_union2 && need_evict) begin
      cand_slot <= reg_slot[dest];
      cand_ymax <= reg_ymax[dest];
      cand_left <= reg_xmin[dest][12:4];
      cand_xmax <= reg_xmax[dest];
    end
    if (cand_update) begin
      cand_key <= {tl_ymin, tl_xmin};
      cand_xmax <= tl_xmax;
      cand_ymax <= tl_ymax;
      cand_more <= tl_more;
      cand_slot <= tl_slot;
      cand_link <= tl_link;
      cand_cell <= walk_cell;
      cand_cell_head <= walk_cell_head;
      cand_cell_bounds <= walk_cell_bounds;
      cand_pred <= walk_prev;
      cand_pred_valid <= walk_prev_valid;
    end
  end

  // block walk
  logic        block_merge;
  logic [8:0]  block_count;
  logic [13:0] block_ymax_min;
  logic [8:0]  bw_read;
  logic [8:0]  bw_write;
  logic [2:0]  bw_pipe;
  logic [7:0]  bw_pipe_index [3];
  logic        bk_valid;
  logic [7:0]  bk_index;
  logic [63:0] bk_record;
  logic [13:0] bk_ymax;
  logic signed [15:0] bw_low;
  logic [13:0] bw_min;
  logic [12:0] acc_xmin;
  logic [12:0] acc_xmax;
  logic [13:0] acc_ymin;
  logic [13:0] acc_ymax;
  logic [7:0]  acc_count;
  logic        bk_hit;
  logic        bk_emit;
  logic        bk_keep;
  logic        bk_move;
  logic        bw_issue;
  logic        bw_done;
  logic [2:0]  bw_in_flight;
  logic [$clog2(OUT_DEPTH):0] out_fill;

  assign bk_keep = bk_valid && !bk_hit;
  assign block_closing_now = (block_count != 9'd0) && ($signed({2'b00, block_ymax_min}) <= block_threshold);
  assign bk_move = bk_keep && (bw_write[7:0] != bk_index);
  assign bw_in_flight = {2'b00, bw_pipe[0]} + {2'b00, bw_pipe[1]} + {2'b00, bw_pipe[2]} + {2'b00, bk_valid};
  assign bw_issue = state[S_BLOCK_WALK] && (bw_read < block_count) && !bk_move
                  && (block_merge || ({1'b0, out_fill} + {1'b0, bw_in_flight}) < 4'(OUT_DEPTH));
  assign bw_done = (bw_read == block_count) && (bw_pipe == 3'd0) && !bk_valid;

  // output
  logic  out_push;
  item_t out_data;
  logic  out_space;
  logic [15:0] desc_count;

  localparam int OUT_BITS = 1 + 2 + 3 + 8 + BOX_BITS + 16;

  logic [OUT_BITS-1:0] out_entry;
  logic                out_is_page;

  seg_fifo #(.WIDTH(OUT_BITS), .DEPTH(OUT_DEPTH)) u_out_fifo (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_valid(out_push), .in_ready(out_space),
    .in_data({out_data.kind == ITEM_PAGE, out_data.cls, out_data.dtype, out_data.flags, out_data.xmin, out_data.xmax,
              out_data.ymin, out_data.ymax, out_data.count[15:0]}),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_entry), .fill(out_fill)
  );

  always_comb begin
    out_item = '0;
    {out_is_page, out_item.cls, out_item.dtype, out_item.flags, out_item.xmin, out_item.xmax, out_item.ymin,
     out_item.ymax, out_item.count[15:0]} = out_entry;
    out_item.kind = out_is_page ? ITEM_PAGE : ITEM_DESC;
  end

  // grid clear after reset and after each BIST
  logic [9:0] clear_addr;

  // rows of a walk window
  function automatic logic [5:0] window_rows(input logic [9:0] low, input logic [9:0] high);
    logic [9:0] span;
    span = high - low;
    return (span >= 10'd31) ? 6'd32 : {1'b0, span[4:0]} + 6'd1;
  endfunction

  logic [13:0] close_high;
  logic        box_needs_search;

  // neither operand changes in a state that leads to S_LINE_NEXT, where close_high is read
  always_ff @(posedge clk) begin
    close_high <= (line_threshold < $signed({2'b00, table_ymax_max})) ? line_threshold[13:0] : table_ymax_max;
  end

  // column search of the box that decides next: the queue head, unless the box in the search stage still waits
  // for its decision, so no select waits on the load
  logic [12:0] next_xmax;
  logic [13:0] next_ymin;
  logic [15:0] search_columns;
  logic        search_rows;
  logic        bounds_settle;
  logic        head_source;

  assign head_source = !search_valid || search_ready || (walk_active && !walk_close);
  assign next_xmax = head_source ? head_xmax : box_xmax;
  assign next_ymin = head_source ? head_ymin : box_ymin;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      column_used[c] = (column_lines[c] != 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      search_columns[c] <= column_used[c] && (column_edge[c] <= $signed({2'b00, next_xmax}))
                         && (column_bottom[c] >= next_ymin[13:4]);
    end
    search_rows <= (table_ymax_max >= next_ymin);
  end

  // the decisions registered in the cycle that a box enters the loop at once were made for that box, so the box
  // loaded behind it waits a cycle for its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds_settle <= 1'b0;
      search_stale <= 1'b0;
    end else begin
      bounds_settle <= state[S_EVICT_DATA];
      search_stale <= search_none && loop_enter;
    end
  end

  // the bounds reach the column search a cycle after an eviction moves them, so in that cycle the victim's own
  // column and row are tested beside the old bounds. The test takes the box that decides next, as the column
  // search does, because a box loaded in the eviction's cycle searches in the next one.
  logic [15:0] victim_hit;
  logic        victim_rows;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      victim_hit[c] <= (walk_cell[3:0] == 4'(c)) && (cand_edge <= $signed({2'b00, next_xmax}));
    end
    victim_rows <= (cand_ymax >= next_ymin);
  end

  // a column is searched only if its bounds admit a match
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      column_hit[c] = (search_columns[c] || (bounds_settle && victim_hit[c] && victim_rows))
                    && (c == 15 || box_reach_left < 7'((c + 1) * 5));
    end
  end

  // grid rows that list a table line; the window starts at the first of them at or below the box's ymin row
  logic [31:0] row_used;
  logic [63:0] row_turned;
  logic [4:0]  row_skip;
  logic [4:0]  skip_row;
  logic [5:0]  skip_rows;
  logic        skip_found;
  logic [5:0]  next_window;

  // in an eviction's cycle the victim's row and ymax count already, as that line is listed by the next cycle
  logic [31:0] row_listed;
  logic [13:0] listed_ymax;

  assign row_listed = row_used | (state[S_EVICT_DATA] ? (32'd1 << walk_cell[8:4]) : '0);
  assign listed_ymax = (state[S_EVICT_DATA] && cand_ymax > table_ymax_max) ? cand_ymax : table_ymax_max;
  assign row_turned = {row_listed, row_listed} >> next_ymin[8:4];
  assign row_skip = first_row_used(row_turned[31:0]);
  assign next_window = window_rows(next_ymin[13:4], listed_ymax[13:4]);

  // a listed row lies in the window when one of the window's first rows, counted from the box's ymin row, is
  // listed: the same as the first listed row's offset being below the window, without waiting for that offset
  logic [31:0] window_mask;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      window_mask[k] = (6'(k) < next_window);
    end
  end

  always_ff @(posedge clk) begin
    skip_row <= next_ymin[8:4] + row_skip;
    skip_rows <= next_window - {1'b0, row_skip};
    skip_found <= (row_turned[31:0] & window_mask) != '0;
  end

  assign box_needs_search = (column_hit != '0) && (search_rows || (bounds_settle && victim_rows)) && skip_found;

  // a search issues its first probe in the cycle it starts, and the probe position moves on to the second cell
  logic [15:0] first_later;

  assign first_probe = state[S_DISPATCH] && !bist_req.enable && search_start && box_needs_search;
  assign search_none = state[S_DISPATCH] && !bist_req.enable && search_start && !box_needs_search;
  assign first_row = skip_row;
  assign first_col = first_column(column_hit);
  assign first_rows = skip_rows;
  assign first_later = column_hit & ~((16'd2 << first_col) - 16'd1);
  assign first_row_done = (first_later == '0);

  // one column count changes at a time, so a single adder serves every state
  logic       column_change;
  logic       column_up;
  logic [3:0] column_index;

  // every count change follows a cycle that already names its column
  always_ff @(posedge clk) begin
    column_index <= state[S_TABLE_UNLINK] ? cand_cell[3:0] : walk_cell[3:0];
  end
  logic [9:0] column_next;

  always_comb begin
    column_up = state[S_EVICT_DATA];
    column_change = column_up || state[S_TABLE_FREE] || table_join;
    column_next = column_lines[column_index] + (column_up ? 10'd1 : 10'h3ff);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        column_lines[c] <= '0;
      end
    end else if (column_change) begin
      column_lines[column_index] <= column_next;
    end
  end

  // row counts change with the column counts
  logic [9:0] row_lines [32];
  logic [4:0] row_index;
  logic [9:0] row_next;

  always_ff @(posedge clk) begin
    row_index <= state[S_TABLE_UNLINK] ? cand_cell[8:4] : walk_cell[8:4];
  end

  assign row_next = row_lines[row_index] + (column_up ? 10'd1 : 10'h3ff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 32; r++) begin
        row_lines[r] <= '0;
      end
      row_used <= '0;
    end else if (column_change) begin
      row_lines[row_index] <= row_next;
      row_used[row_index] <= (row_next != 10'd0);
    end
  end

  // bounds of an empty column are stale and are replaced by its next line
  logic               evict_column_used;
  logic signed [14:0] evict_column_edge;
  logic [9:0]         evict_column_bottom;

  // the victim column and cand_edge are read in Write, a cycle after walk_cell and cand_left are set
  always_ff @(posedge clk) begin
    cand_edge <= $signed({2'b00, cand_left, 4'd0}) - $signed({2'b00, line_gap}) - 15'sd1;
    evict_column_used <= column_used[walk_cell[3:0]];
    evict_column_edge <= column_edge[walk_cell[3:0]];
    evict_column_bottom <= column_bottom[walk_cell[3:0]];
  end

  always_ff @(posedge clk) begin
    if (state[S_EVICT_DATA]) begin
      if (!evict_column_used || cand_edge < evict_column_edge) begin
        column_edge[walk_cell[3:0]] <= cand_edge;
      end
      if (!evict_column_used || cand_ymax[13:4] > evict_column_bottom) begin
        column_bottom[walk_cell[3:0]] <= cand_ymax[13:4];
      end
    end
  end

  // bounds of a cell restart with its first line
  logic [8:0] evict_left;
  logic [6:0] evict_right;

  always_comb begin
    evict_left = cand_left;
    evict_right = cand_xmax[12:6];
    if (grid_rdata[9]) begin
      if (cell_left < cand_left) begin
        evict_left = cell_left;
      end
      if (cell_right > cand_xmax[12:6]) begin
        evict_right = cell_right;
      end
    end
  end

  // rule, halftone and TAG items need not wait for the text boxes ahead, which send nothing before a LINE
  // or PAGE item. One leaves early only for a single cycle in S_EMIT that no Write with work falls in.
  logic side_emit;
  logic emit_early;

  assign side_emit = (side_kind == ITEM_TAG)
                   || (side_kind == ITEM_BOX && (side_cls == CLS_RULE || side_cls == CLS_HALFTONE));
  assign emit_early = side_valid && side_emit && out_space && !(loop_union2 && loop_work) && !(loop_write && loop_work)
                    && !(search_start && box_needs_search);

  // memory requests and pushes
  logic grid_own;
  logic line_own;

  always_comb begin
    grid_en = 1'b0;
    grid_we = 1'b0;
    grid_addr = walk_cell;
    grid_wdata = '0;
    line_en = 1'b0;
    line_we = 1'b0;
    line_addr = walk_cur;
    line_wdata = '0;
    line_wmask = '1;
    block_en = 1'b0;
    block_we = 1'b0;
    block_addr = bw_read[7:0];
    block_wdata = bk_record;
    out_push = 1'b0;
    out_data = '0;
    side_pop = 1'b0;
    walk_free_now = 1'b0;

    unique case (1'b1)
      state[S_CLEAR]: begin
        grid_en = !bist_req.enable;
        grid_we = 1'b1;
        grid_addr = clear_addr[8:0];
      end

      state[S_DISPATCH]: begin
        side_pop = !bist_req.enable && ((boxes_out && side_due) || emit_early);
      end

      state[S_EMIT]: begin
        out_push = out_space;
        out_data.kind = ITEM_DESC;
        out_data.cls = item_cls;
        out_data.dtype = (item_kind == ITEM_TAG) ? DESC_TAG : ((item_cls == CLS_RULE) ? DESC_RULE : DESC_HALFTONE);
        out_data.flags = item_flags;
        out_data.xmin = item_xmin;
        out_data.xmax = item_xmax;
        out_data.ymin = item_ymin;
        out_data.ymax = item_ymax;
      end

      state[S_EVICT_DATA]: begin
        grid_en = 1'b1;
        grid_we = 1'b1;
        grid_addr = walk_cell;
        grid_wdata = {evict_right, evict_left, 6'd0, 1'b1, cand_slot};
        line_en = 1'b1;
        line_we = 1'b1;
        line_addr = cand_slot;
        line_wdata = {grid_rdata[8:0], grid_rdata[9], 54'b0};
        line_wmask = {10'h3ff, 54'b0};
      end

      state[S_FREE]: begin
        line_en = (free_pending != '0) || table_free_pending;
        line_we = 1'b1;
        line_addr = (free_pending != '0) ? free_slot : loop_table_slot;
        line_wdata = {free_head, 55'b0};
        line_wmask = {9'h1ff, 55'b0};
      end

      state[S_CHOOSE]: begin
        if (choose_register) begin
          line_en = 1'b1;
          line_we = 1'b1;
          line_addr = close_slot;
          line_wdata = {free_head, 55'b0};
          line_wmask = {9'h1ff, 55'b0};
        end
      end

      state[S_TABLE_UNLINK]: begin
        grid_en = 1'b1;
        grid_we = 1'b1;
        grid_addr = cand_cell;
        grid_wdata = {cand_cell_bounds, 6'd0, cand_pred_valid || cand_more, cand_pred_valid ? cand_cell_head : cand_link};
        line_en = cand_pred_valid;
        line_we = 1'b1;
        line_addr = cand_pred;
        line_wdata = {cand_link, cand_more, 54'b0};
        line_wmask = {10'h3ff, 54'b0};
      end

      state[S_TABLE_FREE]: begin
        line_en = 1'b1;
        line_we = 1'b1;
        line_addr = cand_slot;
        line_wdata = {free_head, 55'b0};
        line_wmask = {9'h1ff, 55'b0};
      end

      state[S_BLOCK_WALK]: begin
        block_en = bk_move || bw_issue;
        block_we = bk_move;
        block_addr = bk_move ? bw_write[7:0] : bw_read[7:0];
        block_wdata = bk_record;
        if (bk_emit) begin
          out_push = 1'b1;
          out_data.kind = ITEM_DESC;
          out_data.cls = CLS_TEXT;
          out_data.dtype = DESC_BLOCK;
          out_data.xmin = bk_record[12:0];
          out_data.xmax = bk_record[25:13];
          out_data.ymin = bk_record[39:26];
          out_data.ymax = bk_ymax;
          out_data.count = {19'b0, bk_record[61:54]};
        end
      end

      state[S_BLOCK_END]: begin
        block_en = block_merge && (bw_write < 9'd256);
        block_we = 1'b1;
        block_addr = bw_write[7:0];
        block_wdata = {2'b00, acc_count, acc_ymax - acc_ymin, acc_ymin, acc_xmax, acc_xmin};
      end

      state[S_TRAILER]: begin
        out_push = out_space;
        out_data.kind = ITEM_PAGE;
        out_data.dtype = DESC_PAGE;
        out_data.flags = page_flags;
        out_data.ymax = line_y;
        out_data.count = {11'b0, desc_count};
      end

      state[S_WALK_DECODE]: begin
        line_en = line_rdata[54];
        line_addr = line_rdata[63:55];
      end

      state[S_WALK_EVAL]: begin
        if (table_join && walk_prev_valid) begin
          line_en = 1'b1;
          line_we = 1'b1;
          line_addr = walk_prev;
          line_wdata = {tl_link, tl_more, 54'b0};
          line_wmask = {10'h3ff, 54'b0};
        end
        walk_free_now = table_join && table_any;
      end

      state[S_WALK_FREE]: begin
        line_en = 1'b1;
        line_we = 1'b1;
        line_addr = tl_slot;
        line_wdata = {free_head, 55'b0};
        line_wmask = {9'h1ff, 55'b0};
      end

      state[S_WALK_NEXT]: begin
        grid_en = walk_dirty;
        grid_we = 1'b1;
        grid_addr = walk_cell;
        grid_wdata = {walk_cell_bounds, 6'd0, walk_new_valid, walk_new_head};
      end

      default: begin
      end
    endcase

    grid_own = grid_en;
    line_own = line_en;

    // grid probes and the read of a chain's head go alongside the walk's own accesses
    if (scan_issue || first_probe) begin
      grid_en = 1'b1;
      grid_we = 1'b0;
      grid_addr = first_probe ? {first_row, first_col} : {walk_row, walk_col};
    end
    if (walk_take) begin
      line_en = 1'b1;
      line_we = 1'b0;
      line_addr = take_head;
    end

    // the loop's own accesses; its search and work behind are timed to leave these cycles free
    if (loop_union1 && evict_now) begin
      grid_en = 1'b1;
      grid_addr = evict_cell;
    end
    if (refill_now) begin
      line_en = 1'b1;
      line_we = 1'b0;
      line_addr = free_head;
    end
    if (loop_write && !drop_box) begin
      line_en = 1'b1;
      line_we = 1'b1;
      line_addr = dest_slot;
      line_wdata = {10'b0, union_ymax, union_ymin, union_xmax[12:0], union_xmin[12:0]};
      line_wmask = {10'b0, 54'h3f_ffff_ffff_ffff};
    end
  end

  // a freed slot is pushed onto the free list in the cycle of its link write
  logic free_push;
  logic [8:0] free_push_slot;

  always_comb begin
    free_push = 1'b0;
    free_push_slot = close_slot;
    unique case (1'b1)
      state[S_FREE]: begin
        free_push = (free_pending != '0) || table_free_pending;
        free_push_slot = (free_pending != '0) ? free_slot : loop_table_slot;
      end
      state[S_CHOOSE]: begin
        free_push = choose_register;
        free_push_slot = close_slot;
      end
      state[S_TABLE_FREE]: begin
        free_push = 1'b1;
        free_push_slot = cand_slot;
      end
      state[S_WALK_FREE]: begin
        free_push = 1'b1;
        free_push_slot = tl_slot;
      end
      default: begin
      end
    endcase
  end

  // next state, one term per target bit
  always_comb begin
    state_next = '0;
    unique case (1'b1)
      state[S_CLEAR]: begin
        if (!bist_req.enable && clear_addr == 10'd511) begin
          state_next[S_DISPATCH] = 1'b1;
        end else begin
          state_next[S_CLEAR] = 1'b1;
        end
      end

      state[S_DISPATCH]: begin
        if (bist_req.enable) begin
          state_next[S_CLEAR] = 1'b1;
        end else if (loop_write && loop_work) begin
          if (need_evict) begin
            state_next[S_EVICT_DATA] = 1'b1;
          end else if (others_pending || table_free_pending) begin
            state_next[S_FREE] = 1'b1;
          end else begin
            state_next[S_ALLOC] = 1'b1;
          end
        end else if (search_start && box_needs_search) begin
          state_next[S_WALK_SCAN] = 1'b1;
        end else if (boxes_out && side_due && (side_kind == ITEM_LINE || side_kind == ITEM_PAGE)) begin
          state_next[S_LINE_MARK] = 1'b1;
        end else if (side_emit && ((boxes_out && side_due) || emit_early)) begin
          state_next[S_EMIT] = 1'b1;
        end else begin
          state_next[S_DISPATCH] = 1'b1;
        end
      end

      state[S_EMIT], state[S_TRAILER]: begin
        if (out_space) begin
          state_next[S_DISPATCH] = 1'b1;
        end else begin
          state_next = state;
        end
      end

      state[S_EVICT_DATA]: begin
        if (others_pending || table_free_pending) begin
          state_next[S_FREE] = 1'b1;
        end else begin
          state_next[S_DISPATCH] = 1'b1;
        end
      end

      state[S_FREE]: begin
        if (!free_last) begin
          state_next[S_FREE] = 1'b1;
        end else begin
          state_next[S_DISPATCH] = 1'b1;
        end
      end

      state[S_ALLOC]: begin
        state_next[S_DISPATCH] = 1'b1;
      end

      state[S_LINE_MARK]: begin
        if (line_is_page || closing_now != '0 || table_closing_now || block_closing_now) begin
          state_next[S_LINE_NEXT] = 1'b1;
        end else begin
          state_next[S_DISPATCH] = 1'b1;
        end
      end

      state[S_LINE_NEXT]: begin
        if (reg_closing != '0 && !reg_known) begin
          state_next[S_SCAN] = 1'b1;
        end else if (table_may_close && table_count != 10'd0 && !cand_known) begin
          state_next[S_WALK_SCAN] = 1'b1;
        end else if (reg_found || cand_found) begin
          state_next[S_CHOOSE] = 1'b1;
        end else begin
          state_next[S_BLOCK_CHECK] = 1'b1;
        end
      end

      state[S_SCAN]: begin
        if (scan_which == IW'(N - 1)) begin
          state_next[S_LINE_NEXT] = 1'b1;
        end else begin
          state_next[S_SCAN] = 1'b1;
        end
      end

      state[S_CHOOSE]: begin
        if (choose_table) begin
          state_next[S_TABLE_UNLINK] = 1'b1;
        end else begin
          state_next[S_BLOCK_START] = 1'b1;
        end
      end

      state[S_TABLE_UNLINK]: begin
        state_next[S_TABLE_FREE] = 1'b1;
      end

      state[S_TABLE_FREE]: begin
        state_next[S_BLOCK_START] = 1'b1;
      end

      state[S_BLOCK_START]: begin
        state_next[S_BLOCK_WALK] = 1'b1;
      end

      state[S_BLOCK_WALK]: begin
        if (bw_done) begin
          state_next[S_BLOCK_END] = 1'b1;
        end else begin
          state_next[S_BLOCK_WALK] = 1'b1;
        end
      end

      state[S_BLOCK_END], state[S_BLOCK_CHECK]: begin
        if (state[S_BLOCK_END] && block_merge) begin
          state_next[S_LINE_NEXT] = 1'b1;
        end else if (state[S_BLOCK_CHECK] && block_closing_now) begin
          state_next[S_BLOCK_WALK] = 1'b1;
        end else if (line_is_page) begin
          state_next[S_TRAILER] = 1'b1;
        end else begin
          state_next[S_DISPATCH] = 1'b1;
        end
      end

      state[S_WALK_SCAN], state[S_WALK_NEXT]: begin
        if (walk_take) begin
          state_next[S_WALK_READ_WAIT1] = 1'b1;
        end else if (walk_finish && walk_close) begin
          state_next[S_LINE_NEXT] = 1'b1;
        end else if (walk_finish) begin
          state_next[S_DISPATCH] = 1'b1;
        end else begin
          state_next[S_WALK_SCAN] = 1'b1;
        end
      end

      state[S_WALK_READ_WAIT1]: begin
        state_next[S_WALK_READ_WAIT2] = 1'b1;
      end

      state[S_WALK_READ_WAIT2]: begin
        state_next[S_WALK_DECODE] = 1'b1;
      end

      state[S_WALK_DECODE]: begin
        state_next[S_WALK_EVAL] = 1'b1;
      end

      state[S_WALK_EVAL]: begin
        if (walk_free_now) begin
          state_next[S_WALK_FREE] = 1'b1;
        end else if (tl_more) begin
          state_next[S_WALK_READ_WAIT2] = 1'b1;
        end else if (!walk_idle) begin
          state_next[S_WALK_NEXT] = 1'b1;
        end else if (walk_take) begin
          state_next[S_WALK_READ_WAIT1] = 1'b1;
        end else if (walk_finish) begin
          state_next[S_DISPATCH] = 1'b1;
        end else begin
          state_next[S_WALK_SCAN] = 1'b1;
        end
      end

      state[S_WALK_FREE]: begin
        if (tl_more) begin
          state_next[S_WALK_DECODE] = 1'b1;
        end else begin
          state_next[S_WALK_NEXT] = 1'b1;
        end
      end

      default: begin
        state_next[S_DISPATCH] = 1'b1;
      end
    endcase
  end

  // engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= one_hot(S_CLEAR);
      clear_addr <= '0;
      page_open <= 1'b0;
      page_flush <= 1'b0;
      reg_valid <= '0;
      search_ready <= 1'b0;
      loop_work <= 1'b0;
      work_now <= 1'b0;
      evict_now <= 1'b0;
      spare_valid <= 1'b0;
      spare_slot <= '0;
      refill_pipe <= '0;
      free_count <= '0;
      fresh <= '0;
      table_count <= '0;
      block_count <= '0;
      desc_count <= '0;
      bw_pipe <= '0;
      bk_valid <= 1'b0;
      free_head <= '0;
      line_is_page <= '0;
      match_hold <= '0;
      table_any <= '0;
      walk_close <= '0;
      walk_row <= '0;
      walk_rows_left <= '0;
      walk_col <= '0;
      walk_col_first <= '0;
      walk_cell <= '0;
      need_evict <= '0;
      others_pending <= '0;
      need_alloc <= '0;
      drop_box <= '0;
      table_free_pending <= '0;
      dest <= '0;
      dest_slot <= '0;
      table_ymax_max <= '0;
      table_low <= '0;
      free_pending <= '0;
      line_y <= '0;
      page_flags <= '0;
      line_threshold <= '0;
      block_threshold <= '0;
      reg_closing <= '0;
      table_may_close <= '0;
      reg_known <= '0;
      reg_found <= '0;
      cand_known <= '0;
      cand_found <= '0;
      scan_index <= '0;
      above_min <= '0;
      walk_all_rows <= '0;
      walk_row_end <= '0;
      reg_key <= '0;
      close_index <= '0;
      block_merge <= '0;
      bw_low <= '0;
      acc_xmin <= '0;
      acc_xmax <= '0;
      acc_ymin <= '0;
      acc_ymax <= '0;
      acc_count <= '0;
      bw_read <= '0;
      bw_write <= '0;
      bw_min <= '0;
      block_ymax_min <= '0;
      walk_dirty <= '0;
      walk_cell_head <= '0;
      walk_cell_bounds <= '0;
      walk_new_head <= '0;
      walk_new_valid <= '0;
      walk_cur <= '0;
      walk_prev_valid <= '0;
      tl_xmin <= '0;
      tl_xmax <= '0;
      tl_ymin <= '0;
      tl_ymax <= '0;
      tl_more <= '0;
      tl_link <= '0;
      tl_slot <= '0;
      walk_prev <= '0;
      for (int i = 0; i < N; i++) begin
      end
    end else begin
      if (!page_open && (prep_load || side_pop)) begin
        page_open <= 1'b1;
      end
      if (out_push && out_space && !state[S_TRAILER]) begin
        desc_count <= desc_count + 16'd1;
      end
      refill_pipe <= {refill_pipe[1:0], refill_now};
      if (refill_pipe[2]) begin
        spare_slot <= free_head;
        spare_valid <= 1'b1;
        free_head <= line_rdata[63:55];
        free_count <= free_count - 10'd1;
      end

      // a freed slot fills an empty spare before it goes on the free list
      if (free_push && !spare_valid) begin
        spare_slot <= free_push_slot;
        spare_valid <= 1'b1;
      end else if (free_push) begin
        free_count <= free_count + 10'd1;
        free_head <= free_push_slot;
      end

      bw_pipe <= {bw_pipe[1:0], bw_issue};
      bk_valid <= state[S_BLOCK_WALK] && bw_pipe[2];

      state <= state_next;

      unique case (1'b1)
        state[S_CLEAR]: begin
          if (!bist_req.enable) begin
            clear_addr <= clear_addr + 10'd1;
          end else begin
            clear_addr <= '0;
          end
        end

        state[S_DISPATCH]: begin
          if (bist_req.enable) begin
            clear_addr <= '0;
          end else if (search_start) begin
            search_ready <= !box_needs_search;
            walk_close <= 1'b0;
            walk_row <= first_row_done ? first_row + 5'd1 : first_row;
            walk_rows_left <= first_row_done ? first_rows - 6'd1 : first_rows;
            walk_mask <= column_hit;
            walk_col <= first_row_done ? first_col : first_column(first_later);
            walk_col_first <= first_col;
          end else if (boxes_out && side_due) begin
            line_y <= side_ymax;
            page_flags <= side_flags;
            line_threshold <= {line_limit[14], line_limit};
            block_threshold <= {block_limit[14], block_limit};
            if (side_kind == ITEM_LINE) begin
              line_is_page <= 1'b0;
            end
            if (side_kind == ITEM_PAGE) begin
              line_is_page <= 1'b1;
              page_flush <= 1'b1;
              line_threshold <= Y_ALL;
              block_threshold <= Y_ALL;
            end
          end
        end

        state[S_EVICT_DATA]: begin
          table_count <= table_count + 10'd1;
          if (table_count == 10'd0) begin
            table_ymax_max <= cand_ymax;
            table_low <= {1'b0, cand_ymax};
          end else begin
            table_ymax_max <= max2(table_ymax_max, cand_ymax);
            if ({1'b0, cand_ymax} < table_low) begin
              table_low <= {1'b0, cand_ymax};
            end
          end
        end

        state[S_FREE]: begin
          if (free_pending != '0) begin
            free_pending[free_index] <= 1'b0;
          end else if (table_free_pending) begin
            table_free_pending <= 1'b0;
          end
        end

        state[S_LINE_MARK]: begin
          reg_closing <= closing_now;
          table_may_close <= table_closing_now;
          reg_known <= 1'b0;
          reg_found <= 1'b0;
          cand_known <= 1'b0;
          cand_found <= 1'b0;
        end

        state[S_LINE_NEXT]: begin
          if (reg_closing != '0 && !reg_known) begin
            scan_index <= IW'(1);
            reg_found <= 1'b0;
          end else if (table_may_close && table_count != 10'd0 && !cand_known) begin
            walk_close <= 1'b1;
            cand_found <= 1'b0;
            above_min <= 15'h7fff;
            walk_row <= table_low[8:4];
            walk_rows_left <= window_rows(table_low[13:4], close_high[13:4]);
            walk_all_rows <= (window_rows(table_low[13:4], close_high[13:4]) == 6'd32);
            walk_row_end <= {1'b0, close_high[13:4], 4'hf} + 15'd1;
            walk_mask <= column_used;
            walk_col <= first_column(column_used);
            walk_col_first <= first_column(column_used);
          end
        end

        // the scan runs one register behind its fetch
        state[S_SCAN]: begin
          if (scan_closing && (!reg_found || scan_key < reg_key)) begin
            reg_found <= 1'b1;
            reg_key <= scan_key;
            close_index <= scan_which;
          end
          if (scan_which == IW'(N - 1)) begin
            reg_known <= 1'b1;
            scan_index <= '0;
          end else if (scan_index != IW'(N - 1)) begin
            scan_index <= scan_index + 1'b1;
          end
        end

        state[S_CHOOSE]: begin
          if (choose_register) begin
            reg_valid[close_index] <= 1'b0;
            reg_closing[close_index] <= 1'b0;
            reg_known <= 1'b0;
            reg_found <= 1'b0;
          end
        end

        state[S_TABLE_FREE]: begin
          table_count <= table_count - 10'd1;
          cand_known <= 1'b0;
          cand_found <= 1'b0;
        end

        state[S_BLOCK_START]: begin
          block_merge <= 1'b1;
          bw_low <= $signed({2'b00, closed_ymin}) - $signed({2'b00, block_gap}) - 16'sd1;
          acc_xmin <= closed_xmin;
          acc_xmax <= closed_xmax;
          acc_ymin <= closed_ymin;
          acc_ymax <= closed_ymax;
          acc_count <= 8'd1;
          bw_read <= '0;
          bw_write <= '0;
          bw_min <= Y_TOP;
        end

        state[S_BLOCK_WALK]: begin
          if (bw_issue) begin
            bw_read <= bw_read + 9'd1;
          end
          if (bk_keep) begin
            bw_write <= bw_write + 9'd1;
            bw_min <= min2(bw_min, bk_ymax);
          end
          if (bk_valid && bk_hit && block_merge) begin
            acc_xmin <= (bk_record[12:0] < acc_xmin) ? bk_record[12:0] : acc_xmin;
            acc_xmax <= (bk_record[25:13] > acc_xmax) ? bk_record[25:13] : acc_xmax;
            acc_ymin <= min2(bk_record[39:26], acc_ymin);
            acc_ymax <= max2(bk_ymax, acc_ymax);
            acc_count <= add_sat255(acc_count, bk_record[61:54]);
          end
        end

        state[S_BLOCK_END]: begin
          if (block_merge && bw_write < 9'd256) begin
            block_count <= bw_write + 9'd1;
            block_ymax_min <= min2(bw_min, acc_ymax);
          end else begin
            block_count <= bw_write;
            block_ymax_min <= bw_min;
          end
        end

        state[S_BLOCK_CHECK]: begin
          if (block_closing_now) begin
            block_merge <= 1'b0;
            bw_read <= '0;
            bw_write <= '0;
            bw_min <= Y_TOP;
          end
        end

        state[S_TRAILER]: begin
          if (out_space) begin
            desc_count <= '0;
            page_open <= 1'b0;
            page_flush <= 1'b0;
            free_count <= '0;
            fresh <= '0;
            spare_valid <= 1'b0;
          end
        end

        state[S_WALK_DECODE]: begin
          tl_xmin <= line_rdata[12:0];
          tl_xmax <= line_rdata[25:13];
          tl_ymin <= line_rdata[39:26];
          tl_ymax <= decode_ymax;
          tl_more <= line_rdata[54];
          tl_link <= line_rdata[63:55];
          tl_slot <= walk_cur;
        end

        state[S_WALK_EVAL]: begin
          walk_cur <= tl_link;
          if (cand_update) begin
            cand_found <= 1'b1;
          end
          if (above_update) begin
            above_min <= {1'b0, tl_ymax};
          end
          if (table_join) begin
            walk_dirty <= 1'b1;
            table_count <= table_count - 10'd1;
            table_any <= 1'b1;
            if (!walk_prev_valid) begin
              walk_new_head <= tl_link;
              walk_new_valid <= tl_more;
            end
          end else begin
            walk_prev <= tl_slot;
            walk_prev_valid <= 1'b1;
          end
        end

        default: begin
        end
      endcase

      if (house_end) begin
        loop_work <= 1'b0;
      end

      // probe position
      if (scan_issue && !walk_last_cell) begin
        walk_row <= walk_next_row;
        walk_col <= walk_next_col;
        if (walk_row_done) begin
          walk_rows_left <= walk_rows_left - 6'd1;
        end
      end

      // the walk takes the next found cell and reads the head of its chain
      if (walk_idle) begin
        walk_dirty <= 1'b0;
      end
      if (walk_take) begin
        walk_prev_valid <= 1'b0;
        walk_cell <= take_cell;
        walk_cell_head <= take_head;
        walk_cell_bounds <= take_bounds;
        walk_new_head <= take_head;
        walk_new_valid <= 1'b1;
        walk_cur <= take_head;
      end

      // end of a walk
      if (walk_finish && !walk_close) begin
        search_ready <= 1'b1;
      end
      if (walk_finish && walk_close) begin
        cand_known <= 1'b1;
        if (!cand_found) begin
          table_may_close <= 1'b0;
          if (walk_all_rows || above_min < walk_row_end) begin
            table_low <= above_min;
          end else begin
            table_low <= walk_row_end;
          end
        end
      end

      // Compare
      // a box leaves work behind when it evicts, frees a slot or takes the spare slot
      if (loop_read) begin
        match_hold <= match_next;
        evict_now <= !match_any && (&valid_after);
        work_now <= (!match_any && (&valid_after)) || ((match_next & (match_next - N'(1))) != '0)
                  || (match_any && table_any) || (!match_any && !table_any && fresh[9]);
        table_any <= 1'b0;
        search_ready <= 1'b0;
      end

      // Union 1
      if (loop_union1) begin
        loop_work <= work_now;
        need_evict <= evict_now;
        need_alloc <= !any_register && !loop_table_any;
        drop_box <= !any_register && !loop_table_any && fresh[9] && !spare_valid;
        table_free_pending <= any_register && loop_table_any;
        if (any_register) begin
          dest <= lowest(match_hold);
        end else begin
          dest <= (&reg_valid) ? victim : lowest(~reg_valid);
          dest_slot <= loop_table_slot;
        end
      end

      // Union 2
      if (loop_union2) begin
        others_pending <= (match_hold & ~dest_hot) != '0;
        if (need_evict) begin
          walk_cell <= {reg_ymax[dest][8:4], reg_column[dest]};
        end
        if (any_register) begin
          dest_slot <= reg_slot[dest];
        end
        if (need_alloc && !fresh[9]) begin
          dest_slot <= fresh[8:0];
          fresh <= fresh + 10'd1;
        end else if (need_alloc && spare_valid) begin
          dest_slot <= spare_slot;
          spare_valid <= 1'b0;
        end
      end

      // Write
      if (loop_write) begin
        for (int i = 0; i < N; i++) begin
          if (match_hold[i] && !dest_hot[i]) begin
            reg_valid[i] <= 1'b0;
          end
        end
        reg_valid[dest] <= !drop_box;
        free_pending <= match_hold & ~dest_hot;
      end
    end
  end


  // block walk read pipeline
  logic [13:0] block_read_ymax;
  logic        block_read_closing;

  assign block_read_ymax = block_rdata[39:26] + block_rdata[53:40];
  assign block_read_closing = $signed({2'b00, block_read_ymax}) <= block_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bk_emit <= 1'b0;
    end else begin
      bk_emit <= state[S_BLOCK_WALK] && bw_pipe[2] && !block_merge && block_read_closing;
    end
  end

  always_ff @(posedge clk) begin
    bw_pipe_index[0] <= bw_read[7:0];
    bw_pipe_index[1] <= bw_pipe_index[0];
    bw_pipe_index[2] <= bw_pipe_index[1];
    if (bw_pipe[2]) begin
      bk_index <= bw_pipe_index[2];
      bk_record <= block_rdata;
      bk_ymax <= block_read_ymax;
      if (block_merge) begin
        bk_hit <= (closed_xmin <= block_rdata[25:13]) && (block_rdata[12:0] <= closed_xmax)
                  && ($signed({2'b00, block_read_ymax}) >= bw_low);
      end else begin
        bk_hit <= block_read_closing;
      end
    end
  end

  // requests merged onto one macro port never meet in a cycle, as the last one given would win
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, grid_own} + {1'b0, scan_issue || first_probe} + {1'b0, loop_union1 && evict_now} <= 2'd1);
      assert ({2'b00, line_own} + {2'b00, walk_take} + {2'b00, loop_write && !drop_box} + {2'b00, refill_now} <= 3'd1);
      assert (!(refill_pipe[2] && free_push));
    end
  end

  // status
  assign perf_busy = (box_entered != box_finished);
  assign idle = state[S_DISPATCH] && boxes_out && !side_valid && !side_queued && (box_entered == box_taken)
              && !out_valid && !page_open && (reg_valid == '0) && (table_count == 10'd0)
              && (block_count == 9'd0);

  logic unused_inputs;
  assign unused_inputs = ^{in_item.dtype, in_item.count, thresholds.noise_max, thresholds.text_max,
                           thresholds.rule_thick, thresholds.rule_len, thresholds.halftone_density,
                           grid_rdata[15:10], store_rdata[63:BOX_BITS],
                           block_rdata[63:62], union_xmin[13], union_xmax[13], close_high[3:0]};

endmodule
