module seg_run_buffer
  import seg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_en,
  input  logic [8:0]        write_index,
  input  logic [X_BITS-1:0] write_xs,
  input  logic [X_BITS-1:0] write_xe,
  input  logic [8:0]        write_label,
  input  logic              read_en,
  input  logic              read_bank,
  input  logic [8:0]        read_index,
  output logic [X_BITS-1:0] read_xs,
  output logic [X_BITS-1:0] read_xe,
  output logic [8:0]        read_label,
  input  bist_req_t         bist_req,
  output bist_resp_t        bist_resp [4]
);

  logic [31:0] start_wdata;
  logic [15:0] label_wdata;
  logic [1:0] bank_en;
  logic [1:0] bank_we;
  logic [8:0] bank_addr [2];
  logic [31:0] start_rdata [2];
  logic [15:0] label_rdata [2];

  assign start_wdata = {6'd0, write_xe, write_xs};
  assign label_wdata = {7'd0, write_label};

  // the line being labelled writes one bank, the line above is read from the other. The first
  // read of a line goes out before the labeler swaps banks, so the read bank is given with each
  // read. It never names the bank taking a write.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (read_bank == b[0]) begin
        bank_en[b] = read_en;
        bank_we[b] = 1'b0;
        bank_addr[b] = read_index;
      end else begin
        bank_en[b] = write_en;
        bank_we[b] = 1'b1;
        bank_addr[b] = write_index;
      end
    end
  end

  seg_sram_1p #(.WORDS(512), .BITS(32)) u_run_start0 (
    .clk(clk), .rst_n(rst_n),
    .en(bank_en[0]), .we(bank_we[0]), .addr(bank_addr[0]),
    .wdata(start_wdata), .wmask('1), .rdata(start_rdata[0]),
    .bist_req(bist_req), .bist_resp(bist_resp[0])
  );

  seg_sram_1p #(.WORDS(512), .BITS(32)) u_run_start1 (
    .clk(clk), .rst_n(rst_n),
    .en(bank_en[1]), .we(bank_we[1]), .addr(bank_addr[1]),
    .wdata(start_wdata), .wmask('1), .rdata(start_rdata[1]),
    .bist_req(bist_req), .bist_resp(bist_resp[1])
  );

  seg_sram_1p #(.WORDS(512), .BITS(16)) u_run_label0 (
    .clk(clk), .rst_n(rst_n),
    .en(bank_en[0]), .we(bank_we[0]), .addr(bank_addr[0]),
    .wdata(label_wdata), .wmask('1), .rdata(label_rdata[0]),
    .bist_req(bist_req), .bist_resp(bist_resp[2])
  );

  seg_sram_1p #(.WORDS(512), .BITS(16)) u_run_label1 (
    .clk(clk), .rst_n(rst_n),
    .en(bank_en[1]), .we(bank_we[1]), .addr(bank_addr[1]),
    .wdata(label_wdata), .wmask('1), .rdata(label_rdata[1]),
    .bist_req(bist_req), .bist_resp(bist_resp[3])
  );

  // the read bank travels with the read to the read registers three cycles later, so the
  // output select comes from a flop and not from the labeler's bank state. The label has a
  // select of its own, kept inverted so synthesis does not merge it with the other.
  logic [1:0] return_bank;
  logic start_bank;
  logic label_bank_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_bank <= '0;
      start_bank <= 1'b0;
      label_bank_zero <= 1'b1;
    end else begin
      return_bank <= {return_bank[0], read_bank};
      start_bank <= return_bank[1];
      label_bank_zero <= ~return_bank[1];
    end
  end

  assign read_xs = start_bank ? start_rdata[1][12:0] : start_rdata[0][12:0];
  assign read_xe = start_bank ? start_rdata[1][25:13] : start_rdata[0][25:13];
  assign read_label = label_bank_zero ? label_rdata[0][8:0] : label_rdata[1][8:0];

endmodule
