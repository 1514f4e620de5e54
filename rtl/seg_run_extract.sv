module seg_run_extract
  import seg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [15:0] beat_data,
  input  logic        beat_eol,
  input  logic        beat_eop,
  input  logic        beat_mark,
  input  logic [13:0] beat_lines,
  input  logic        page_sync,
  input  logic        discard_start,
  input  logic        hold,
  output logic        page_active,
  output logic        discarding,
  output logic        out_valid,
  input  logic        out_ready,
  output item_t       out_item,
  output logic        ev_overrun,
  output logic        ev_run_overflow,
  output logic        ev_y_overflow,
  output logic        ev_line_long,
  output logic        ev_partial_page
);

  localparam logic [8:0] BEATS_MAX = 9'd320;
  localparam logic [Y_BITS-1:0] Y_LAST = 14'd16383;
  localparam logic [9:0] RUNS_FULL = 10'd512;
  localparam logic [9:0] RUNS_ALMOST = 10'd511;

  function automatic logic [15:0] lowest(input logic [15:0] v);
    logic below;
    below = 1'b0;
    for (int i = 0; i < 16; i++) begin
      lowest[i] = v[i] & !below;
      below = below | v[i];
    end
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        encode = encode | 4'(i);
      end
    end
  endfunction

  // output queue: up to two pushes, one pop a cycle
  item_t queue [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic space;
  logic push_a;
  logic push_b;
  item_t item_a;
  item_t item_b;
  logic pop;

  assign space = (queue_count <= 3'd2);
  assign out_valid = (queue_count != '0);
  assign out_item = queue[queue_read];
  assign pop = out_valid & out_ready;

  // free slots are written every cycle and only the pointers follow the pushes, which keeps the write enables off the run logic
  always_ff @(posedge clk) begin
    if (queue_count != 3'd4) begin
      queue[queue_write] <= item_a;
    end
    if (space) begin
      queue[queue_write + 2'd1] <= item_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(push_a) + 2'(push_b);
      queue_read <= queue_read + 2'(pop);
      queue_count <= queue_count + 3'(push_a) + 3'(push_b) - 3'(pop);
    end
  end

  // page and line state
  logic discard;
  logic page_open;
  logic [Y_BITS-1:0] y;
  logic y_over;
  logic [4:0] page_flags;
  logic [8:0] line_beats;
  logic [9:0] run_count;
  logic run_over;
  logic over_sent;
  logic [X_BITS-1:0] over_xs;
  logic open;
  logic [X_BITS-1:0] open_xs;
  logic [8:0] open_beat;

  // current entry
  logic cur_valid;
  logic cur_eop;
  logic cur_line_end;
  logic word_pending;
  logic [15:0] end_bits;
  logic [15:0] start_bits;
  logic [3:0] carry_index;
  logic carry;
  logic flushing;
  logic few;
  logic [8:0] cur_beat;
  logic [4:0] ends_left;
  logic mark_tag_pending;
  logic [13:0] lines_left;
  logic [X_BITS-1:0] mark_xmin;
  logic [Y_BITS-1:0] mark_ymax;

  // intake
  logic take;
  logic drop_entry;
  logic load;
  logic fast_done;

  // discard_start is included because the hold falls at the edge that raises it, one edge before discard
  assign discarding = (discard | discard_start | hold) & !page_open;
  assign fast_done = cur_valid & word_pending & few & !cur_line_end & space;
  assign beat_ready = !cur_valid | fast_done;
  assign take = beat_valid & beat_ready;
  assign drop_entry = take & discarding;
  assign load = take & !discarding;
  assign page_active = page_open | cur_valid | out_valid;

  // word masks at load
  logic long_beat;
  logic line_stop;
  logic [15:0] word;
  logic [15:0] word_ends;
  logic [15:0] word_starts;
  logic [3:0] word_carry_index;
  logic [4:0] word_end_count;
  logic [14:0] mark_last;
  logic open_at_load;
  logic word_flushing;
  logic word_few;

  assign line_stop = beat_eol | beat_eop;
  assign word = long_beat ? 16'h0000 : beat_data;
  assign mark_last = {1'b0, y} + {1'b0, beat_lines} - 15'd1;

  always_comb begin
    word_ends[15] = word[15] & line_stop;
    word_starts[0] = word[0];
    for (int i = 0; i < 15; i++) begin
      word_ends[i] = word[i] & !word[i+1];
      word_starts[i+1] = word[i+1] & !word[i];
    end
    word_carry_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (word_starts[i]) begin
        word_carry_index = 4'(i);
      end
    end
    word_end_count = '0;
    for (int i = 0; i < 16; i++) begin
      word_end_count = word_end_count + 5'(word_ends[i]);
    end
  end

  // a load with cur_valid set is always a fast_done cycle, in which open takes carry
  assign open_at_load = cur_valid ? carry : open;
  assign word_flushing = open_at_load & (beat_mark | !word[0]);
  assign word_few = beat_mark
                    | (word_end_count <= 5'd1)
                    | ((word_end_count == 5'd2) & !word_flushing);

  // first two run ends and starts; bit 0 stands for the run left open by an earlier word
  logic [16:0] end_vector;
  logic [16:0] start_vector;
  logic [15:0] end_low;
  logic [15:0] start_low;
  logic [16:0] end_first;
  logic [15:0] end_second;
  logic [16:0] start_first;
  logic [15:0] start_second;
  logic valid_a;
  logic valid_b;
  logic [X_BITS-1:0] xs_a;
  logic [X_BITS-1:0] xe_a;
  logic [X_BITS-1:0] xs_b;
  logic [X_BITS-1:0] xe_b;
  logic open_closed;

  assign end_vector = {end_bits, flushing};
  assign start_vector = {start_bits, open};
  assign end_low = lowest(end_vector[16:1]);
  assign start_low = lowest(start_vector[16:1]);
  assign end_first = end_vector[0] ? 17'd1 : {end_low, 1'b0};
  assign start_first = start_vector[0] ? 17'd1 : {start_low, 1'b0};
  assign end_second = end_vector[0] ? end_low : lowest(end_vector[16:1] & ~end_low);
  assign start_second = start_vector[0] ? start_low : lowest(start_vector[16:1] & ~start_low);
  assign valid_a = flushing | (ends_left != '0);
  assign valid_b = (ends_left >= 5'd2) | (flushing & (ends_left != '0));
  assign xs_a = start_first[0] ? open_xs : {cur_beat, encode(start_first[16:1])};
  assign xe_a = end_first[0] ? {open_beat, 4'hf} : {cur_beat, encode(end_first[16:1])};
  assign xs_b = {cur_beat, encode(start_second)};
  assign xe_b = {cur_beat, encode(end_second)};
  assign open_closed = valid_a & start_first[0];

  // run cap
  logic run_step;
  logic send_a;
  logic send_b;
  logic overflow_a;
  logic overflow_b;

  assign run_step = cur_valid & word_pending & space;
  assign send_a = run_step & valid_a & !y_over & (run_count != RUNS_FULL);
  assign send_b = run_step & valid_b & !y_over & (run_count < RUNS_ALMOST);
  assign overflow_a = run_step & valid_a & !y_over & !run_over & (run_count == RUNS_FULL);
  assign overflow_b = run_step & valid_b & !y_over & !run_over & (run_count == RUNS_ALMOST);

  // line end steps, in order
  logic end_step;
  logic step_over_tag;
  logic step_mark_tag;
  logic step_line;
  logic step_page;
  logic step_none;
  logic last_line;

  assign end_step = cur_valid & !word_pending & space;
  assign step_over_tag = end_step & cur_line_end & run_over & !over_sent;
  assign step_mark_tag = end_step & !step_over_tag & mark_tag_pending;
  assign step_line = end_step & !step_over_tag & !mark_tag_pending & (lines_left != '0);
  assign step_page = end_step & !step_over_tag & !mark_tag_pending & (lines_left == '0) & cur_eop;
  assign step_none = end_step & !step_over_tag & !mark_tag_pending & (lines_left == '0) & !cur_eop;
  assign last_line = (lines_left == 14'd1) | y_over;

  // queue pushes
  always_comb begin
    item_a = '0;
    item_b = '0;
    item_b.kind = ITEM_RUN;
    item_b.xmin = xs_b;
    item_b.xmax = xe_b;
    item_b.ymin = y;
    item_b.ymax = y;
    push_a = 1'b0;
    push_b = send_b;
    if (word_pending) begin
      item_a.kind = ITEM_RUN;
      item_a.xmin = xs_a;
      item_a.xmax = xe_a;
      item_a.ymin = y;
      item_a.ymax = y;
      push_a = send_a;
    end else if (step_over_tag) begin
      item_a.kind = ITEM_TAG;
      item_a.flags[FLAG_RUN_OVERFLOW] = 1'b1;
      item_a.xmin = over_xs;
      item_a.xmax = X_LAST;
      item_a.ymin = y;
      item_a.ymax = y;
      push_a = 1'b1;
    end else if (step_mark_tag) begin
      item_a.kind = ITEM_TAG;
      item_a.flags[FLAG_OVERRUN] = 1'b1;
      item_a.xmin = mark_xmin;
      item_a.xmax = X_LAST;
      item_a.ymin = y;
      item_a.ymax = mark_ymax;
      push_a = !y_over;
    end else if (step_line) begin
      item_a.kind = ITEM_LINE;
      item_a.ymax = y;
      push_a = !y_over;
    end else if (step_page) begin
      item_a.kind = ITEM_PAGE;
      item_a.flags = {3'b000, page_flags};
      item_a.ymax = y;
      push_a = 1'b1;
    end
  end

  // events
  logic run_overflow;
  logic y_overflow;
  logic line_long;

  assign run_overflow = overflow_a | overflow_b;
  assign y_overflow = step_line & !y_over & !(last_line & cur_eop) & (y == Y_LAST);
  assign line_long = load & !beat_mark & long_beat;

  // the status pulses leave one cycle late, which INT_STATUS cannot show
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_partial_page <= 1'b0;
      ev_overrun <= 1'b0;
      ev_line_long <= 1'b0;
      ev_run_overflow <= 1'b0;
      ev_y_overflow <= 1'b0;
    end else begin
      ev_partial_page <= drop_entry;
      ev_overrun <= take & beat_mark;
      ev_line_long <= line_long;
      ev_run_overflow <= run_overflow;
      ev_y_overflow <= y_overflow;
    end
  end

  // intake control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
    end else if (discard_start) begin
      discard <= 1'b1;
    end else if (page_sync) begin
      discard <= 1'b0;
    end else if (drop_entry && beat_eop) begin
      discard <= 1'b0;
    end
  end

  // entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      word_pending <= 1'b0;
      mark_tag_pending <= 1'b0;
      lines_left <= '0;
      ends_left <= '0;
      flushing <= 1'b0;
      few <= 1'b0;
    end else if (load) begin
      cur_valid <= 1'b1;
      word_pending <= 1'b1;
      mark_tag_pending <= beat_mark;
      flushing <= word_flushing;
      few <= word_few;
      if (beat_mark) begin
        lines_left <= beat_lines;
        ends_left <= '0;
      end else begin
        lines_left <= {13'd0, beat_eol | beat_eop};
        ends_left <= word_end_count;
      end
    end else begin
      if (fast_done || step_page || step_none) begin
        cur_valid <= 1'b0;
      end
      if (step_line && last_line && !cur_eop) begin
        cur_valid <= 1'b0;
      end
      if (run_step) begin
        if (few) begin
          word_pending <= 1'b0;
        end else begin
          ends_left <= ends_left - (flushing ? 5'd1 : 5'd2);
          few <= flushing ? (ends_left <= 5'd3) : (ends_left <= 5'd4);
        end
        flushing <= 1'b0;
      end
      if (step_mark_tag) begin
        mark_tag_pending <= 1'b0;
      end
      if (step_line) begin
        lines_left <= last_line ? 14'd0 : lines_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_eop <= beat_eop;
      cur_line_end <= beat_mark | beat_eol | beat_eop;
      cur_beat <= line_beats;
      mark_xmin <= (beat_lines == 14'd1) ? {line_beats, 4'h0} : '0;
      mark_ymax <= mark_last[14] ? Y_LAST : mark_last[13:0];
      if (beat_mark) begin
        end_bits <= '0;
        start_bits <= '0;
        carry <= 1'b0;
        carry_index <= '0;
      end else begin
        end_bits <= word_ends;
        start_bits <= {word_starts[15:1], word_starts[0] & !open_at_load};
        carry <= word[15] & !line_stop;
        carry_index <= word_carry_index;
      end
    end else if (run_step) begin
      end_bits <= end_bits & ~end_first[16:1] & ~end_second;
      start_bits <= start_bits
                    & ~(valid_a ? start_first[16:1] : 16'h0000)
                    & ~(valid_b ? start_second : 16'h0000);
    end
  end

  // open run carried between words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (run_step) begin
      if (few) begin
        open <= carry;
      end else if (open_closed) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_step && few && carry) begin
      open_beat <= cur_beat;
      if (!open || open_closed) begin
        open_xs <= {cur_beat, carry_index};
      end
    end
  end

  // line counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_beats <= '0;
      long_beat <= 1'b0;
      run_count <= '0;
      run_over <= 1'b0;
      over_sent <= 1'b0;
    end else begin
      if (load && !beat_mark && !long_beat) begin
        line_beats <= line_beats + 1'b1;
        long_beat <= (line_beats == BEATS_MAX - 9'd1);
      end
      if (step_line) begin
        line_beats <= '0;
        long_beat <= 1'b0;
        run_count <= '0;
        run_over <= 1'b0;
        over_sent <= 1'b0;
      end else begin
        run_count <= run_count + 10'(send_a) + 10'(send_b);
        if (overflow_a || overflow_b) begin
          run_over <= 1'b1;
        end
        if (step_over_tag) begin
          over_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_a) begin
      over_xs <= xs_a;
    end else if (overflow_b) begin
      over_xs <= xs_b;
    end
  end

  // page counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_open <= 1'b0;
      y <= '0;
      y_over <= 1'b0;
      page_flags <= '0;
    end else begin
      if (load) begin
        page_open <= 1'b1;
      end
      if (step_page) begin
        page_open <= 1'b0;
        y <= '0;
        y_over <= 1'b0;
        page_flags <= '0;
      end else begin
        if (step_line && !y_over && !(last_line && cur_eop)) begin
          if (y == Y_LAST) begin
            y_over <= 1'b1;
          end else begin
            y <= y + 1'b1;
          end
        end
        if (load && beat_mark) begin
          page_flags[PAGE_OVERRUN] <= 1'b1;
        end
        if (run_overflow) begin
          page_flags[PAGE_RUN_OVERFLOW] <= 1'b1;
        end
        if (y_overflow) begin
          page_flags[PAGE_Y_OVERFLOW] <= 1'b1;
        end
        if (line_long) begin
          page_flags[PAGE_LINE_LONG] <= 1'b1;
        end
      end
    end
  end

endmodule
