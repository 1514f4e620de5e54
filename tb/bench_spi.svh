  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_INT_STATUS = 7'h03;
  localparam logic [6:0] REG_INT_ENABLE = 7'h04;
  localparam logic [6:0] REG_NOISE_MAX = 7'h05;
  localparam logic [6:0] REG_TEXT_MAX = 7'h06;
  localparam logic [6:0] REG_RULE_THICK = 7'h07;
  localparam logic [6:0] REG_RULE_LEN = 7'h08;
  localparam logic [6:0] REG_HALFTONE_DENSITY = 7'h09;
  localparam logic [6:0] REG_LINE_GAP_X = 7'h0A;
  localparam logic [6:0] REG_LINE_CLOSE = 7'h0B;
  localparam logic [6:0] REG_BLOCK_GAP_Y = 7'h0C;
  localparam logic [6:0] REG_BLOCK_CLOSE = 7'h0D;
  localparam logic [6:0] REG_PAGE_COUNT = 7'h0E;
  localparam logic [6:0] REG_LAST_LINES = 7'h0F;
  localparam logic [6:0] REG_LAST_DESCS = 7'h10;
  localparam logic [6:0] REG_MERGE_BUSY_LO = 7'h11;
  localparam logic [6:0] REG_MERGE_BUSY_HI = 7'h12;
  localparam logic [6:0] REG_TEXT_BOXES_LO = 7'h13;
  localparam logic [6:0] REG_TEXT_BOXES_HI = 7'h14;

  localparam logic [15:0] CHIP_ID = 16'h5E61;

  localparam int CTRL_PAGE_SYNC = 0;
  localparam int CTRL_COUNTER_CLEAR = 1;

  localparam int STATUS_READY = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_BIST_ACTIVE = 2;
  localparam int STATUS_DISCARDING = 3;

  localparam int INT_PAGE_DONE = 0;
  localparam int INT_OVERRUN = 1;
  localparam int INT_RUN_OVERFLOW = 2;
  localparam int INT_LABEL_EXHAUSTED = 3;
  localparam int INT_PARTIAL_PAGE = 4;
  localparam int INT_Y_OVERFLOW = 5;
  localparam int INT_LINE_LONG = 6;

  // sclk at clk/14, a little under the clk/12 limit
  localparam real SPI_HALF = 58.0;

  // threshold values written since the last reset, so that a page skips the writes that change nothing
  logic [15:0] threshold_values [logic [6:0]];

  always @(negedge rst_n) threshold_values.delete();

  // a frame of `bits` sclk cycles; fewer than 24 cuts it short
  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                           output logic [15:0] read_data, input int bits = 24);
    logic [23:0] frame;

    frame = {read, address, write_data};
    read_data = '0;
    if (!read) threshold_values.delete(address);
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[23-i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (i >= 8) read_data[23-i] = spi_miso;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame(1'b0, address, value, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b1, address, 16'h0000, value);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what,
                            input logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                     what, address, value, expected, mask));
  endtask

  // HI, LO, HI again until HI holds still
  task automatic spi_read32(input logic [6:0] low_address, input logic [6:0] high_address,
                            output logic [31:0] value);
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] high_again;

    for (int attempt = 0; attempt < 4; attempt++) begin
      spi_read(high_address, high);
      spi_read(low_address, low);
      spi_read(high_address, high_again);
      value = {high_again, low};
      if (high == high_again) return;
    end
    fail($sformatf("register pair 0x%02h/0x%02h never held still", low_address, high_address));
  endtask

  task automatic page_sync();
    spi_write(REG_CTRL, 16'h0001 << CTRL_PAGE_SYNC);
  endtask

  task automatic wait_status(input int bit_index, input bit level, input real timeout_ns, input string what);
    logic [15:0] value;
    realtime limit;

    limit = $realtime + timeout_ns;
    forever begin
      spi_read(REG_STATUS, value);
      if (value[bit_index] === level) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns (STATUS 0x%04h)",
                       what, bit_index, level, timeout_ns, value));
        return;
      end
    end
  endtask

  task automatic threshold_write(input logic [6:0] address, input logic [15:0] value);
    if (threshold_values.exists(address) && threshold_values[address] === value) return;
    spi_write(address, value);
    threshold_values[address] = value;
  endtask

  task automatic write_thresholds(input logic [15:0] noise_max, input logic [15:0] text_max,
                                  input logic [15:0] rule_thick, input logic [15:0] rule_len,
                                  input logic [15:0] halftone_density);
    threshold_write(REG_NOISE_MAX, noise_max);
    threshold_write(REG_TEXT_MAX, text_max);
    threshold_write(REG_RULE_THICK, rule_thick);
    threshold_write(REG_RULE_LEN, rule_len);
    threshold_write(REG_HALFTONE_DENSITY, halftone_density);
  endtask

