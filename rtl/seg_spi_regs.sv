module seg_spi_regs
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output thresholds_t thresholds,
  output logic page_sync,
  input  logic [6:0] events,
  input  logic [3:0] status,
  input  logic page_done,
  input  logic [13:0] page_lines,
  input  logic [15:0] page_descs,
  input  logic perf_busy,
  input  logic perf_text_box,
  output logic irq
);

  localparam logic [15:0] ID_VALUE = 16'h5E61;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_INT_STATUS = 7'h03;
  localparam logic [6:0] ADDR_INT_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_NOISE_MAX = 7'h05;
  localparam logic [6:0] ADDR_TEXT_MAX = 7'h06;
  localparam logic [6:0] ADDR_RULE_THICK = 7'h07;
  localparam logic [6:0] ADDR_RULE_LEN = 7'h08;
  localparam logic [6:0] ADDR_HALFTONE_DENSITY = 7'h09;
  localparam logic [6:0] ADDR_LINE_GAP_X = 7'h0A;
  localparam logic [6:0] ADDR_LINE_CLOSE = 7'h0B;
  localparam logic [6:0] ADDR_BLOCK_GAP_Y = 7'h0C;
  localparam logic [6:0] ADDR_BLOCK_CLOSE = 7'h0D;
  localparam logic [6:0] ADDR_PAGE_COUNT = 7'h0E;
  localparam logic [6:0] ADDR_LAST_LINES = 7'h0F;
  localparam logic [6:0] ADDR_LAST_DESCS = 7'h10;
  localparam logic [6:0] ADDR_MERGE_BUSY_LO = 7'h11;
  localparam logic [6:0] ADDR_MERGE_BUSY_HI = 7'h12;
  localparam logic [6:0] ADDR_TEXT_BOXES_LO = 7'h13;
  localparam logic [6:0] ADDR_TEXT_BOXES_HI = 7'h14;

  // pad synchronizers
  // cs_n resets to the deselected level, so a frame whose cs_n falls as reset
  // ends, while the synchronizer is still clearing, is taken from its first bit.
  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;

  seg_sync #(
    .WIDTH(3),
    .STAGES(2),
    .RESET_VALUE(3'b010)
  ) u_pad_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({spi_sclk, spi_cs_n, spi_mosi}),
    .q({sclk_sync, cs_n_sync, mosi_sync})
  );

  // sclk edges
  logic sclk_last;
  logic sclk_rise;
  logic sclk_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
    end
  end

  assign sclk_rise = sclk_sync && !sclk_last;
  assign sclk_fall = !sclk_sync && sclk_last;

  // frame
  logic armed;
  logic [4:0] bit_count;
  logic [12:0] shift_in;
  logic [7:0] command;
  logic load_read;
  logic write_strobe;
  logic [13:0] write_data;
  logic [15:0] shift_out;
  logic [15:0] read_value;
  logic miso;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      bit_count <= 5'd0;
      command <= 8'd0;
      load_read <= 1'b0;
      write_strobe <= 1'b0;
      miso <= 1'b0;
    end else begin
      load_read <= 1'b0;
      write_strobe <= 1'b0;

      if (cs_n_sync) begin
        armed <= 1'b1;
        bit_count <= 5'd0;
        miso <= 1'b0;
      end else if (armed) begin
        if (sclk_rise && (bit_count != 5'd24)) begin
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd7) begin
            command <= {shift_in[6:0], mosi_sync};
            load_read <= 1'b1;
          end
          if (bit_count == 5'd23) begin
            write_strobe <= !command[7];
          end
        end

        if (sclk_fall) begin
          if ((bit_count >= 5'd8) && (bit_count <= 5'd23)) begin
            miso <= shift_out[15];
          end else begin
            miso <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sclk_rise) begin
      shift_in <= {shift_in[11:0], mosi_sync};
    end

    if ((bit_count == 5'd23) && sclk_rise) begin
      write_data <= {shift_in[12:0], mosi_sync};
    end

    if (load_read) begin
      shift_out <= command[7] ? read_value : 16'd0;
    end else if (sclk_fall && (bit_count >= 5'd8)) begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = miso;

  // control and thresholds
  logic [6:0] int_enable;
  logic counter_clear;
  logic [6:0] address;

  assign address = command[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_sync <= 1'b0;
      counter_clear <= 1'b0;
      int_enable <= 7'd0;
      thresholds.noise_max <= 13'd2;
      thresholds.text_max <= 13'd128;
      thresholds.rule_thick <= 13'd8;
      thresholds.rule_len <= 13'd256;
      thresholds.halftone_density <= 8'd64;
      thresholds.line_gap_x <= 13'd48;
      thresholds.line_close <= 14'd160;
      thresholds.block_gap_y <= 14'd48;
      thresholds.block_close <= 14'd320;
    end else begin
      page_sync <= 1'b0;
      counter_clear <= 1'b0;

      if (write_strobe) begin
        case (address)
          ADDR_CTRL: begin
            page_sync <= write_data[0];
            counter_clear <= write_data[1];
          end
          ADDR_INT_ENABLE: int_enable <= write_data[6:0];
          ADDR_NOISE_MAX: thresholds.noise_max <= write_data[12:0];
          ADDR_TEXT_MAX: thresholds.text_max <= write_data[12:0];
          ADDR_RULE_THICK: thresholds.rule_thick <= write_data[12:0];
          ADDR_RULE_LEN: thresholds.rule_len <= write_data[12:0];
          ADDR_HALFTONE_DENSITY: thresholds.halftone_density <= write_data[7:0];
          ADDR_LINE_GAP_X: thresholds.line_gap_x <= write_data[12:0];
          ADDR_LINE_CLOSE: thresholds.line_close <= write_data[13:0];
          ADDR_BLOCK_GAP_Y: thresholds.block_gap_y <= write_data[13:0];
          ADDR_BLOCK_CLOSE: thresholds.block_close <= write_data[13:0];
          default: begin
          end
        endcase
      end
    end
  end

  // interrupt status, a set in the same cycle as a clear wins
  logic [6:0] int_status;
  logic [6:0] int_clear;

  assign int_clear = (write_strobe && (address == ADDR_INT_STATUS)) ? write_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status <= 7'd0;
      irq <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | events;
      irq <= |(int_status & int_enable);
    end
  end

  // page record
  logic [15:0] page_count;
  logic [13:0] last_lines;
  logic [15:0] last_descs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_count <= 16'd0;
      last_lines <= 14'd0;
      last_descs <= 16'd0;
    end else if (page_done) begin
      page_count <= page_count + 16'd1;
      last_lines <= page_lines;
      last_descs <= page_descs;
    end
  end

  // performance counters
  logic [31:0] merge_busy;
  logic [31:0] text_boxes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_busy <= 32'd0;
    end else if (counter_clear) begin
      merge_busy <= 32'd0;
    end else if (perf_busy && (merge_busy != 32'hFFFF_FFFF)) begin
      merge_busy <= merge_busy + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      text_boxes <= 32'd0;
    end else if (counter_clear) begin
      text_boxes <= 32'd0;
    end else if (perf_text_box && (text_boxes != 32'hFFFF_FFFF)) begin
      text_boxes <= text_boxes + 32'd1;
    end
  end

  // read mux
  always_comb begin
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {14'd0, counter_clear, page_sync};
      ADDR_STATUS: read_value = {12'd0, status};
      ADDR_INT_STATUS: read_value = {9'd0, int_status};
      ADDR_INT_ENABLE: read_value = {9'd0, int_enable};
      ADDR_NOISE_MAX: read_value = {3'd0, thresholds.noise_max};
      ADDR_TEXT_MAX: read_value = {3'd0, thresholds.text_max};
      ADDR_RULE_THICK: read_value = {3'd0, thresholds.rule_thick};
      ADDR_RULE_LEN: read_value = {3'd0, thresholds.rule_len};
      ADDR_HALFTONE_DENSITY: read_value = {8'd0, thresholds.halftone_density};
      ADDR_LINE_GAP_X: read_value = {3'd0, thresholds.line_gap_x};
      ADDR_LINE_CLOSE: read_value = {2'd0, thresholds.line_close};
      ADDR_BLOCK_GAP_Y: read_value = {2'd0, thresholds.block_gap_y};
      ADDR_BLOCK_CLOSE: read_value = {2'd0, thresholds.block_close};
      ADDR_PAGE_COUNT: read_value = page_count;
      ADDR_LAST_LINES: read_value = {2'd0, last_lines};
      ADDR_LAST_DESCS: read_value = last_descs;
      ADDR_MERGE_BUSY_LO: read_value = merge_busy[15:0];
      ADDR_MERGE_BUSY_HI: read_value = merge_busy[31:16];
      ADDR_TEXT_BOXES_LO: read_value = text_boxes[15:0];
      ADDR_TEXT_BOXES_HI: read_value = text_boxes[31:16];
      default: read_value = 16'd0;
    endcase
  end

endmodule
