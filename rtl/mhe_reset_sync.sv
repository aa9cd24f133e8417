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
  logic functional_mode;

  // Both edges of the raw reset are sampled, since the scan flops of
  // the kit have no asynchronous clear
  always_ff @(posedge clk) begin
    first_stage  <= async_rst_n;
    second_stage <= first_stage;
  end

  // Bypass select as kit cells, so that synthesis adds no consensus term
  // that would let the raw reset reach the logic with test_mode at 0
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AOI22xp5_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (rst)
  );

endmodule
