// ----------------------------------------------------------------------
// mhe_reset_sync.sv    Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------

module mhe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Both edges of the raw reset are sampled, since the scan flops of
  // the kit have no asynchronous clear
  always_ff @(posedge clk) begin
    first_stage  <= async_rst_n;
    second_stage <= first_stage;
  end

  assign rst = test_mode ? ~async_rst_n : ~second_stage;

endmodule
