module seg_labeler_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         close_mode,
  input  logic         restart_close,
  input  logic         close_page,
  input  logic [511:0] free_candidates,
  input  logic [511:0] close_candidates,
  input  logic [511:0] page_candidates,
  input  logic         take,
  output logic         found,
  output logic [8:0]   label,
  output logic         exhausted
);

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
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

  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    logic [7:0] below;
    below = bits;
    for (int span = 1; span < 8; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~(below << 1);
  endfunction

  // group flags, 32 groups of 16 labels
  // the flags are taken only when the search restarts, because the candidates of a group the
  // search has not reached do not change before the next restart
  logic [31:0] group_free;
  logic [31:0] group_close;
  logic [31:0] group_any_next;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_free[g] = |free_candidates[16*g +: 16];
      group_close[g] = (|close_candidates[16*g +: 16]) | (close_page & (|page_candidates[16*g +: 16]));
    end
  end

  assign group_any_next = restart_close ? group_close : group_free;

  // group search over four blocks of eight groups
  // the lowest remaining group of every block is found side by side, the block pick comes last
  logic [31:0] remaining;
  logic [3:0] block_open;
  logic [3:0] block_first;
  logic [7:0] block_lowest [4];
  logic [2:0] block_index [4];
  logic [31:0] pick;
  logic [4:0] pick_group;
  logic search_active;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      block_open[b] = |remaining[8*b +: 8];
      block_lowest[b] = lowest8(remaining[8*b +: 8]);
      block_index[b] = encode8(block_lowest[b]);
    end
    block_first[0] = block_open[0];
    block_first[1] = block_open[1] & ~block_open[0];
    block_first[2] = block_open[2] & ~block_open[1] & ~block_open[0];
    block_first[3] = block_open[3] & ~block_open[2] & ~block_open[1] & ~block_open[0];
    pick_group = '0;
    for (int b = 0; b < 4; b++) begin
      pick[8*b +: 8] = block_lowest[b] & {8{block_first[b]}};
      if (block_first[b]) begin
        pick_group = pick_group | {2'(b), block_index[b]};
      end
    end
  end

  assign search_active = |block_open;

  // pick the lowest candidate from the current group, else from the next one
  logic pending_valid;
  logic [4:0] pending_group;
  logic [31:0] pending_free;
  logic [31:0] pending_close;
  logic [31:0] pending_page;
  logic [15:0] pending_mask;
  logic next_valid;
  logic [4:0] next_group;
  logic [15:0] next_mask;
  logic [4:0] current_group;
  logic [15:0] current_mask;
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

  // the pending group is kept one-hot per candidate set, so its mask is an and-or of the
  // candidates and the page mode never reaches the 512 label bits
  always_comb begin
    pending_mask = '0;
    for (int g = 0; g < 32; g++) begin
      pending_mask = pending_mask | (free_candidates[16*g +: 16] & {16{pending_free[g]}})
                                  | (close_candidates[16*g +: 16] & {16{pending_close[g]}})
                                  | (page_candidates[16*g +: 16] & {16{pending_page[g]}});
    end
  end

  // exhausted is kept in a flop, found from the state the search moves to, because the walk
  // and the line end both wait on it
  logic search_active_next;
  logic pending_valid_next;
  logic next_valid_next;

  assign search_active_next = |(remaining & ~(pick & {32{search_step}}));
  assign pending_valid_next = search_step | (pending_valid & ~pending_moves);
  assign next_valid_next = pending_moves | (next_valid & ~next_moves);

  // only the valid flags see the restart, the group and mask registers follow them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '1;
      pending_valid <= 1'b0;
      next_valid <= 1'b0;
      current_mask <= '0;
      found <= 1'b0;
      exhausted <= 1'b0;
    end else if (restart) begin
      remaining <= group_any_next;
      pending_valid <= 1'b0;
      next_valid <= 1'b0;
      current_mask <= '0;
      found <= 1'b0;
      exhausted <= 1'b0;
    end else begin
      exhausted <= ~search_active_next & ~pending_valid_next & ~next_valid_next
                 & advance & (source_mask == '0);

      if (search_step) begin
        remaining <= remaining & ~pick;
      end
      pending_valid <= pending_valid_next;
      next_valid <= next_valid_next;

      if (advance) begin
        current_mask <= source_mask & ~lowest;
        found <= (source_mask != '0);
      end else begin
        current_mask <= source_mask;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_group <= '0;
      pending_free <= '0;
      pending_close <= '0;
      pending_page <= '0;
      next_group <= '0;
      next_mask <= '0;
      current_group <= '0;
      label <= '0;
    end else begin
      if (search_step) begin
        pending_group <= pick_group;
        pending_free <= close_mode ? '0 : pick;
        pending_close <= close_mode ? pick : '0;
        pending_page <= (close_mode & close_page) ? pick : '0;
      end

      if (pending_moves) begin
        next_group <= pending_group;
        next_mask <= pending_mask;
      end

      current_group <= source_group;
      if (advance) begin
        label <= {source_group, encode16(lowest)};
      end
    end
  end

endmodule
