module seg_boundary (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic extest,
  input  logic tdi,
  output logic tdo,
  input  logic [27:0] pad_in,
  input  logic [20:0] core_out,
  output logic [20:0] pad_out
);

  localparam int CELLS = 49;
  localparam int OUTPUTS = 21;
  localparam logic [CELLS-1:0] CELL_OUTPUT = 49'b0_0000000000000000_000_1_1111111111111111_11_0_00_11_00000;

  // position of a cell within pad_in or core_out
  function automatic int slot(input int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++) begin
      if (CELL_OUTPUT[i] == CELL_OUTPUT[position]) begin
        count++;
      end
    end
    return count;
  endfunction

  logic [CELLS-1:0] captured;
  logic [CELLS-1:0] chain;
  logic [OUTPUTS-1:0] chain_out;
  logic [OUTPUTS-1:0] update_out;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    if (CELL_OUTPUT[c]) begin : g_output
      assign captured[c] = core_out[slot(c)];
      assign chain_out[slot(c)] = chain[c];
    end else begin : g_input
      assign captured[c] = pad_in[slot(c)];
    end
  end

  // capture and shift stage
  always_ff @(posedge tck) begin
    if (capture) begin
      chain <= captured;
    end else if (shift) begin
      chain <= {tdi, chain[CELLS-1:1]};
    end
  end

  assign tdo = chain[0];

  // update stage on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_out <= '0;
    end else if (update) begin
      update_out <= chain_out;
    end
  end

  assign pad_out = extest ? update_out : core_out;

endmodule
