module gsb_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  // The assertion is synchronized as well as the release, so the registers and the port gating see
  // the reset change only at a clock edge. The clock must run while the pin is low.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    released <= meta;
  end

  // in test mode the pin drives reset directly so that scan capture controls it
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
