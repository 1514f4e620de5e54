module seg_clock_reset (
  input  logic clk,
  input  logic pix_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic pix_rst_n,
  output logic out_clk_div,
  output logic out_clk_forward
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic pix_rst_sync_n;

  seg_sync #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_rst_sync_n)
  );

  seg_sync #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_pix_reset_sync (
    .clk(pix_clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(pix_rst_sync_n)
  );

  // scan takes the resets straight from the pad
  assign core_rst_n = test_mode ? rst_n : core_rst_sync_n;
  assign pix_rst_n = test_mode ? rst_n : pix_rst_sync_n;

  // divide by two
  logic divider;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  assign out_clk_div = test_mode ? clk : divider;

  // forwarded clock
  // the falling-edge register copies the inverted divider, so it toggles on every
  // falling edge and always rises 1.5 clk periods after the divider rises.
  // it has no reset: its value follows the divider half a period later, and a reset
  // released on the rising edge would leave it only half a period of recovery.
  logic forward;

  always_ff @(negedge clk) begin
    forward <= ~divider;
  end

  assign out_clk_forward = forward;

endmodule
