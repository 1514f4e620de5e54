module seg_labeler_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         close_mode,
  input  logic         close_mode_next,
  input  logic [511:0] free_candidates,
  input  logic [511:0] close_candidates,
  input  logic         take,
  output logic         found,
  output logic [8:0]   label,
  output logic         exhausted
);

  function automatic logic [4:0] encode32(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  logic [31:0] group_any;
  logic [31:0] searched;
  logic [31:0] open_groups;
  logic [31:0] first_group;
  logic [31:0] through_first;
  logic [31:0] open_below;
  logic search_active;
  logic pending_valid;
  logic [4:0] pending_group;
  logic [31:0] pending_free;
  logic [31:0] pending_close;
  logic [15:0] pending_mask;
  logic next_valid;
  logic [4:0] next_group;
  logic [15:0] next_mask;
  logic [4:0] current_group;
  logic [15:0] current_mask;

  // group search, 32 groups of 16 labels
  // the flags are a cycle behind the candidates, so they take the mode of the next cycle. Only
  // these 32 selects wait for it, the label masks use the registered mode. Out of reset every
  // group holds a free label.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '1;
    end else begin
      for (int g = 0; g < 32; g++) begin
        if (close_mode_next) begin
          group_any[g] <= |close_candidates[16*g +: 16];
        end else begin
          group_any[g] <= |free_candidates[16*g +: 16];
        end
      end
    end
  end

  // lowest open group and every group below it
  always_comb begin
    logic [31:0] prefix;
    prefix = open_groups;
    for (int span = 1; span < 32; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    open_below = prefix << 1;
  end

  assign open_groups = group_any & ~searched;
  assign first_group = open_groups & ~open_below;
  assign through_first = ~open_below;

  // pick the lowest candidate from the current group, else from the next one
  logic current_empty;
  logic [15:0] source_mask;
  logic [4:0] source_group;
  logic [15:0] lowest;
  logic advance;
  logic next_moves;
  logic pending_moves;
  logic search_step;

  assign current_empty = (current_mask == '0);
  assign source_mask = current_empty ? (next_valid ? next_mask : '0) : current_mask;
  assign source_group = current_empty ? next_group : current_group;
  assign lowest = source_mask & ~(source_mask - 16'd1);
  assign advance = ~found | take;
  assign next_moves = current_empty & next_valid;
  assign pending_moves = pending_valid & (~next_valid | next_moves);
  assign search_step = search_active & (~pending_valid | pending_moves);

  // the pending group is also kept one-hot per mode, so its mask is an and-or of the
  // candidates. A restart clears it, so its mode always matches close_mode.
  always_comb begin
    pending_mask = '0;
    for (int g = 0; g < 32; g++) begin
      pending_mask = pending_mask | (free_candidates[16*g +: 16] & {16{pending_free[g]}})
                                  | (close_candidates[16*g +: 16] & {16{pending_close[g]}});
    end
  end

  // exhausted is kept in a flop, found from the state the search moves to, because the walk
  // and the line end both wait on it
  logic search_active_next;
  logic pending_valid_next;
  logic next_valid_next;

  assign search_active_next = search_active & ~(search_step & (open_groups == '0));
  assign pending_valid_next = search_step ? (open_groups != '0) : (pending_valid & ~pending_moves);
  assign next_valid_next = pending_moves | (next_valid & ~next_moves);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searched <= '0;
      search_active <= 1'b1;
      pending_valid <= 1'b0;
      pending_group <= '0;
      pending_free <= '0;
      pending_close <= '0;
      next_valid <= 1'b0;
      next_group <= '0;
      next_mask <= '0;
      current_group <= '0;
      current_mask <= '0;
      found <= 1'b0;
      label <= '0;
      exhausted <= 1'b0;
    end else if (restart) begin
      searched <= '0;
      search_active <= 1'b1;
      pending_valid <= 1'b0;
      next_valid <= 1'b0;
      current_mask <= '0;
      found <= 1'b0;
      exhausted <= 1'b0;
    end else begin
      exhausted <= ~search_active_next & ~pending_valid_next & ~next_valid_next
                 & advance & (source_mask == '0);

      if (search_step) begin
        if (open_groups != '0) begin
          pending_valid <= 1'b1;
          pending_group <= encode32(first_group);
          pending_free <= close_mode ? '0 : first_group;
          pending_close <= close_mode ? first_group : '0;
          searched <= searched | through_first;
        end else begin
          pending_valid <= 1'b0;
          search_active <= 1'b0;
        end
      end else if (pending_moves) begin
        pending_valid <= 1'b0;
      end

      if (pending_moves) begin
        next_valid <= 1'b1;
        next_group <= pending_group;
        next_mask <= pending_mask;
      end else if (next_moves) begin
        next_valid <= 1'b0;
      end

      current_group <= source_group;
      if (advance) begin
        current_mask <= source_mask & ~lowest;
        found <= (source_mask != '0);
        label <= {source_group, encode16(lowest)};
      end else begin
        current_mask <= source_mask;
      end
    end
  end

endmodule
