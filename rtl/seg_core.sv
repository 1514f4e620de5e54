module seg_core
  import seg_pkg::*;
#(
  parameter int MERGE_COMPARATORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        scan_en,
  input  logic        out_clk_div,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_eol,
  input  logic        pix_eop,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_stop,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        mbist_request,
  input  logic        mbist_inject_enable,
  input  logic [3:0]  mbist_inject_macro,
  output logic        mbist_acknowledge,
  output logic [12:0] mbist_result
);

  // pixel interface
  logic beat_valid;
  logic beat_ready;
  logic [15:0] beat_data;
  logic beat_eol;
  logic beat_eop;
  logic beat_mark;
  logic [13:0] beat_lines;

  seg_pixel_in u_pixel_in (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .scan_en(scan_en),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_eol(pix_eol),
    .pix_eop(pix_eop),
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_eol(beat_eol),
    .beat_eop(beat_eop),
    .beat_mark(beat_mark),
    .beat_lines(beat_lines)
  );

  // run extractor
  logic page_sync;
  logic bist_hold;
  logic bist_finished;
  logic page_active;
  logic discarding;
  logic extract_valid;
  logic extract_ready;
  item_t extract_item;
  logic ev_overrun;
  logic ev_run_overflow;
  logic ev_y_overflow;
  logic ev_line_long;
  logic ev_partial_page;

  seg_run_extract u_run_extract (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_eol(beat_eol),
    .beat_eop(beat_eop),
    .beat_mark(beat_mark),
    .beat_lines(beat_lines),
    .page_sync(page_sync),
    .discard_start(bist_finished),
    .hold(bist_hold),
    .page_active(page_active),
    .discarding(discarding),
    .out_valid(extract_valid),
    .out_ready(extract_ready),
    .out_item(extract_item),
    .ev_overrun(ev_overrun),
    .ev_run_overflow(ev_run_overflow),
    .ev_y_overflow(ev_y_overflow),
    .ev_line_long(ev_line_long),
    .ev_partial_page(ev_partial_page)
  );

  // run fifo
  // entries carry only the fields the extractor can set: a TAG always ends at x 5119
  // and keeps its first line where a RUN keeps its end, and a RUN sits on one line
  localparam int RUN_ENTRY_BITS = 3 + 5 + X_BITS + Y_BITS + Y_BITS;

  logic run_valid;
  logic run_ready;
  item_t run_item;
  logic [RUN_ENTRY_BITS-1:0] run_entry_in;
  logic [RUN_ENTRY_BITS-1:0] run_entry_out;
  logic [Y_BITS-1:0] run_field_in;
  logic [Y_BITS-1:0] run_field_out;
  logic [5:0] run_fill;
  logic run_out_tag;
  logic run_out_run;

  assign run_field_in = (extract_item.kind == ITEM_TAG) ? extract_item.ymin : {1'b0, extract_item.xmax};
  assign run_entry_in = {extract_item.kind, extract_item.flags[4:0], extract_item.xmin, run_field_in, extract_item.ymax};

  seg_fifo #(
    .WIDTH(RUN_ENTRY_BITS),
    .DEPTH(32)
  ) u_run_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(extract_valid),
    .in_ready(extract_ready),
    .in_data(run_entry_in),
    .out_valid(run_valid),
    .out_ready(run_ready),
    .out_data(run_entry_out),
    .fill(run_fill)
  );

  assign run_field_out = run_entry_out[Y_BITS +: Y_BITS];
  assign run_out_tag = (run_entry_out[RUN_ENTRY_BITS-1 -: 3] == ITEM_TAG);
  assign run_out_run = (run_entry_out[RUN_ENTRY_BITS-1 -: 3] == ITEM_RUN);

  always_comb begin
    run_item = '0;
    run_item.kind = run_entry_out[RUN_ENTRY_BITS-1 -: 3];
    run_item.flags = {3'b000, run_entry_out[RUN_ENTRY_BITS-4 -: 5]};
    run_item.xmin = run_entry_out[2*Y_BITS +: X_BITS];
    run_item.xmax = run_out_tag ? X_LAST : run_field_out[X_BITS-1:0];
    run_item.ymax = run_entry_out[Y_BITS-1:0];
    run_item.ymin = run_out_tag ? run_field_out : (run_out_run ? run_entry_out[Y_BITS-1:0] : '0);
  end

  // the packing above holds only for what the extractor sends
  always_ff @(posedge clk) begin
    if (rst_n && extract_valid) begin
      assert ((extract_item.count == '0) && (extract_item.cls == '0) && (extract_item.dtype == '0)
              && (extract_item.flags[7:5] == '0));
      assert ((extract_item.kind != ITEM_TAG) || (extract_item.xmax == X_LAST));
      assert ((extract_item.kind != ITEM_RUN) || (extract_item.ymin == extract_item.ymax));
      assert ((extract_item.kind == ITEM_RUN) || (extract_item.kind == ITEM_TAG) || (extract_item.ymin == '0));
    end
  end

  // labeler with its run buffers
  bist_req_t bist_req;
  bist_resp_t bist_resp [11];
  logic comp_valid;
  logic comp_ready;
  item_t comp_item;
  logic ev_label_exhausted;
  logic labeler_idle;

  seg_labeler u_labeler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(run_valid),
    .in_ready(run_ready),
    .in_item(run_item),
    .out_valid(comp_valid),
    .out_ready(comp_ready),
    .out_item(comp_item),
    .ev_label_exhausted(ev_label_exhausted),
    .idle(labeler_idle),
    .bist_req(bist_req),
    .bist_resp(bist_resp[0:6])
  );

  // classifier
  thresholds_t thresholds;
  logic class_valid;
  logic class_ready;
  item_t class_item;

  seg_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .thresholds(thresholds),
    .in_valid(comp_valid),
    .in_ready(comp_ready),
    .in_item(comp_item),
    .out_valid(class_valid),
    .out_ready(class_ready),
    .out_item(class_item)
  );

  // link between the arms
  logic link_valid;
  logic link_ready;
  item_t link_item;
  logic [2:0] link_fill;

  seg_fifo #(
    .WIDTH(ITEM_BITS),
    .DEPTH(4)
  ) u_link_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(class_valid),
    .in_ready(class_ready),
    .in_data(class_item),
    .out_valid(link_valid),
    .out_ready(link_ready),
    .out_data(link_item),
    .fill(link_fill)
  );

  // merger
  logic desc_valid;
  logic desc_ready;
  item_t desc_item;
  logic merger_idle;
  logic perf_busy;
  logic perf_text_box;

  seg_merger #(
    .MERGE_COMPARATORS(MERGE_COMPARATORS)
  ) u_merger (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .thresholds(thresholds),
    .in_valid(link_valid),
    .in_ready(link_ready),
    .in_item(link_item),
    .out_valid(desc_valid),
    .out_ready(desc_ready),
    .out_item(desc_item),
    .idle(merger_idle),
    .perf_busy(perf_busy),
    .perf_text_box(perf_text_box),
    .bist_req(bist_req),
    .bist_resp(bist_resp[7:10])
  );

  // descriptor output
  logic out_idle;
  logic page_done;
  logic [13:0] page_lines;
  logic [15:0] page_descs;

  seg_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .out_clk_div(out_clk_div),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_item(desc_item),
    .out_stop(out_stop),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .idle(out_idle),
    .page_done(page_done),
    .page_lines(page_lines),
    .page_descs(page_descs)
  );

  // pipeline quiet for a BIST grant
  logic pipeline_empty;
  logic [3:0] quiet_cycles;
  logic core_idle;
  logic bist_active;

  assign pipeline_empty = !page_active
                          && (run_fill == '0)
                          && labeler_idle
                          && (link_fill == '0)
                          && merger_idle
                          && out_idle;

  // the classifier has no idle flag, so the grant waits out its latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (!pipeline_empty) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 4'hf) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  assign core_idle = (quiet_cycles == 4'hf);

  // memory test
  logic request_synced;

  seg_sync u_mbist_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_request),
    .q(request_synced)
  );

  seg_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .request(request_synced),
    .inject_enable(mbist_inject_enable),
    .inject_macro(mbist_inject_macro),
    .acknowledge(mbist_acknowledge),
    .result(mbist_result),
    .hold(bist_hold),
    .core_idle(core_idle),
    .active(bist_active),
    .finished(bist_finished),
    .bist_req(bist_req),
    .bist_resp(bist_resp)
  );

  // register file
  logic [6:0] events;
  logic [3:0] status;

  assign events = {ev_line_long, ev_y_overflow, ev_partial_page, ev_label_exhausted,
                   ev_run_overflow, ev_overrun, page_done};
  assign status = {discarding, bist_active, page_active | !pipeline_empty, !(bist_active | bist_hold)};

  seg_spi_regs u_spi_regs (
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .thresholds(thresholds),
    .page_sync(page_sync),
    .events(events),
    .status(status),
    .page_done(page_done),
    .page_lines(page_lines),
    .page_descs(page_descs),
    .perf_busy(perf_busy),
    .perf_text_box(perf_text_box),
    .irq(irq)
  );

endmodule
