  localparam int SHAPE_RECT = 0;
  localparam int SHAPE_CHECKER = 1;
  localparam int SHAPE_DOTS = 2;

  typedef struct {
    int kind;
    int group;
    int x0;
    int x1;
    int y0;
    int y1;
    int step;
  } shape_t;

  // bench-drawn pages: shapes of one group form one 8-connected component
  shape_t shapes[$];
  int group_count = 0;

  // thresholds the next page is classified with
  int noise_max = 2;
  int text_max = 128;
  int rule_thick = 8;
  int rule_len = 256;
  int halftone_density = 64;

  task automatic new_stream();
    beat_count = 0;
    beat_mem[0] = BEAT_END;
    expected_words.delete();
  endtask

  task automatic new_page();
    shapes.delete();
    group_count = 0;
  endtask

  function automatic int new_group();
    group_count++;
    return group_count - 1;
  endfunction

  task automatic add_shape(input int kind, input int group, input int x0, input int x1, input int y0, input int y1,
                           input int step = 1);
    shape_t shape;
    shape.kind = kind;
    shape.group = group;
    shape.x0 = x0;
    shape.x1 = x1;
    shape.y0 = y0;
    shape.y1 = y1;
    shape.step = step;
    shapes.push_back(shape);
  endtask

  task automatic add_rect(input int group, input int x0, input int x1, input int y0, input int y1);
    add_shape(SHAPE_RECT, group, x0, x1, y0, y1);
  endtask

  function automatic bit shape_covers(input shape_t shape, input int x, input int y);
    if (x < shape.x0 || x > shape.x1 || y < shape.y0 || y > shape.y1) return 1'b0;
    case (shape.kind)
      SHAPE_CHECKER: return (x + y) % 2 == 0;
      SHAPE_DOTS: return (x - shape.x0) % shape.step == 0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [15:0] shape_bits(input shape_t shape, input int y, input int beat);
    logic [15:0] bits;
    int first;
    int last;

    bits = '0;
    first = 16 * beat;
    last = first + 15;
    if (y < shape.y0 || y > shape.y1 || last < shape.x0 || first > shape.x1) return bits;
    if (shape.kind == SHAPE_RECT && first >= shape.x0 && last <= shape.x1) return 16'hFFFF;
    for (int i = 0; i < 16; i++) bits[i] = shape_covers(shape, first + i, y);
    return bits;
  endfunction

  // lines y_first..y_last appended to beat_mem, the last one ending the page if asked
  task automatic build_lines(input int y_first, input int y_last, input int beats, input bit page_end,
                             input int idle_per_line = 0);
    shape_t active[$];
    logic [15:0] bits;
    logic [3:0] idle;

    for (int y = y_first; y <= y_last; y++) begin
      active.delete();
      foreach (shapes[s]) if (y >= shapes[s].y0 && y <= shapes[s].y1) active.push_back(shapes[s]);
      for (int k = 0; k < beats; k++) begin
        bits = '0;
        foreach (active[s]) bits |= shape_bits(active[s], y, k);
        idle = (k == 0) ? 4'(idle_per_line) : 4'd0;
        beat_mem[beat_count] = {idle, 2'b00, (page_end && y == y_last && k == beats - 1), (k == beats - 1), bits};
        beat_count++;
      end
    end
    beat_mem[beat_count] = BEAT_END;
  endtask

  task automatic group_box(input int group, output int xmin, output int xmax, output int ymin, output int ymax,
                           output longint count);
    shape_t members[$];

    xmin = 1 << 20;
    xmax = -1;
    ymin = 1 << 20;
    ymax = -1;
    foreach (shapes[s]) begin
      if (shapes[s].group == group) begin
        members.push_back(shapes[s]);
        if (shapes[s].x0 < xmin) xmin = shapes[s].x0;
        if (shapes[s].x1 > xmax) xmax = shapes[s].x1;
        if (shapes[s].y0 < ymin) ymin = shapes[s].y0;
        if (shapes[s].y1 > ymax) ymax = shapes[s].y1;
      end
    end

    // a lone rectangle needs no pixel walk
    count = 0;
    if (members.size() == 1 && members[0].kind == SHAPE_RECT) begin
      count = longint'(xmax - xmin + 1) * longint'(ymax - ymin + 1);
      return;
    end
    for (int y = ymin; y <= ymax; y++) begin
      for (int x = xmin; x <= xmax; x++) begin
        foreach (members[s]) begin
          if (shape_covers(members[s], x, y)) begin
            count++;
            break;
          end
        end
      end
    end
  endtask

  // expected descriptors of the groups, each an isolated component, then the trailer
  task automatic expect_groups(input int last_line, input logic [7:0] flags, input int extra_descs = 0);
    int xmin;
    int xmax;
    int ymin;
    int ymax;
    longint count;
    longint width;
    longint height;
    int descs;

    descs = extra_descs;
    for (int g = 0; g < group_count; g++) begin
      group_box(g, xmin, xmax, ymin, ymax, count);
      if (xmax < 0) continue;
      width = xmax - xmin + 1;
      height = ymax - ymin + 1;
      if (width <= noise_max && height <= noise_max) continue;
      if (width <= text_max && height <= text_max) expect_desc(DESC_BLOCK, 3'd0, xmin, xmax, ymin, ymax);
      else if ((height <= rule_thick && width >= rule_len) || (width <= rule_thick && height >= rule_len))
        expect_desc(DESC_RULE, 3'd0, xmin, xmax, ymin, ymax);
      else if (count * 256 >= longint'(halftone_density) * width * height)
        expect_desc(DESC_HALFTONE, 3'd0, xmin, xmax, ymin, ymax);
      else expect_desc(DESC_RULE, 3'd0, xmin, xmax, ymin, ymax);
      descs++;
    end
    expect_trailer(flags, last_line, descs);
  endtask

  task automatic set_thresholds(input int noise, input int text, input int thick, input int length, input int density);
    noise_max = noise;
    text_max = text;
    rule_thick = thick;
    rule_len = length;
    halftone_density = density;
    write_thresholds(16'(noise), 16'(text), 16'(thick), 16'(length), 16'(density));
  endtask

  // every component comes out with its own box: nothing is noise or text, and density picks the type
  task automatic component_thresholds(input int density);
    set_thresholds(0, 0, 0, 8191, density);
  endtask

  // a short page: two text blocks and a rule, 24 lines of 24 beats
  task automatic draw_short_page();
    // the first block ends at x = 32, where bit 5 alone is set in its xmax
    add_rect(new_group(), 13, 32, 2, 11);
    add_rect(new_group(), 200, 215, 3, 9);
    add_rect(new_group(), 40, 339, 18, 18);
  endtask

  task automatic build_short_page();
    new_page();
    draw_short_page();
    build_lines(0, 23, 24, 1'b1);
    expect_groups(23, 8'h00);
  endtask

  // a page that sends a rule every other line, so words leave all the time
  task automatic build_rule_page(input int lines, input int first_rule, input int last_rule);
    new_page();
    for (int y = first_rule; y <= last_rule; y += 2) add_rect(new_group(), 8, 279, y, y);
    build_lines(0, lines - 1, 18, 1'b1);
    expect_groups(lines - 1, 8'h00);
  endtask
