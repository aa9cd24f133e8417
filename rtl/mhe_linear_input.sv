// ----------------------------------------------------------------------
// mhe_linear_input.sv    Montgomery conversion and round constant add
// ----------------------------------------------------------------------

module mhe_linear_input
  import mhe_pkg::*;
(
  input  logic        clk,
  input  logic [30:0] element,
  input  logic [30:0] constant,
  input  logic        convert,
  output logic [30:0] result
);

  localparam logic [32:0] THREE_P = 33'(3 * 64'(P));

  // ====================================================================
  // Stage 1: shifted copies and nibble sum
  // ====================================================================

  // a 2^32 = a (2^28 - 2) mod p. With 2^31 = 2^27 - 1, the high part
  // a >> 3 folds down four bits at a time, which leaves
  // a 2^32 = N 2^27 - S - 2a (mod p), where S is the sum of a >> (3 + 4j)
  // and N = 2 (a mod 8) plus the nibbles of a >> 3, for j = 0..6.
  // S is formed as a sum of three and a sum of four, and 2a goes with the
  // constant, so the next stage adds four terms.
  logic [27:0] high;
  logic [28:0] lower_sum;
  logic [16:0] upper_sum;
  logic [6:0]  nibble_sum;
  logic [32:0] base;

  assign high      = element[30:3];
  assign lower_sum = 29'(high) + 29'(high[27:4]) + 29'(high[27:8]);
  assign upper_sum = 17'(high[27:12]) + 17'(high[27:16]) + 17'(high[27:20]) + 17'(high[27:24]);

  always_comb begin
    nibble_sum = {3'b000, element[2:0], 1'b0};
    for (int j = 0; j < 7; j++) begin
      nibble_sum = nibble_sum + 7'(high[4*j +: 4]);
    end
  end

  // 3p keeps the converted sum positive
  assign base = convert ? 33'(constant) + THREE_P - {1'b0, element, 1'b0} : 33'(constant) + 33'(element);

  logic [32:0] base_q;
  logic [28:0] lower_q;
  logic [16:0] upper_q;
  logic [6:0]  nibble_q;

  always_ff @(posedge clk) begin
    base_q   <= base;
    lower_q  <= convert ? lower_sum : '0;
    upper_q  <= convert ? upper_sum : '0;
    nibble_q <= convert ? nibble_sum : '0;
  end

  // ====================================================================
  // Stage 2: v = N 2^27 + base - S, below 2^35
  // ====================================================================

  logic [34:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= {nibble_q, 27'd0} + 35'(base_q) - 35'(lower_q) - 35'(upper_q);
  end

  // ====================================================================
  // Stage 3: fold, registered by the caller
  // ====================================================================

  mhe_linear_reduce u_reduce (
    .value  (value_q),
    .result (result)
  );

endmodule
