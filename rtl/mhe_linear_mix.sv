// ----------------------------------------------------------------------
// mhe_linear_mix.sv    Pseudo-Hadamard mix of one column
// ----------------------------------------------------------------------

module mhe_linear_mix
  import mhe_pkg::*;
(
  input  logic [30:0] x_row,
  input  logic [30:0] y_row,
  output logic [30:0] x_mixed,
  output logic [30:0] y_mixed
);

  localparam logic [33:0] P_WIDE   = 34'(P);
  localparam logic [33:0] P_DOUBLE = 34'(2 * 64'(P));

  // y' = a + b and x' = a + y' = 2a + b, both formed from the inputs so
  // that the two selects run side by side
  logic [33:0] y_sum;
  logic [33:0] y_minus_1;
  logic [33:0] x_sum;
  logic [33:0] x_minus_1;
  logic [33:0] x_minus_2;

  assign y_sum     = 34'(x_row) + 34'(y_row);
  assign y_minus_1 = y_sum - P_WIDE;
  assign x_sum     = {2'b00, x_row, 1'b0} + 34'(y_row);
  assign x_minus_1 = x_sum - P_WIDE;
  assign x_minus_2 = x_sum - P_DOUBLE;

  always_comb begin
    y_mixed = y_minus_1[33] ? y_sum[30:0] : y_minus_1[30:0];

    if (!x_minus_2[33]) begin
      x_mixed = x_minus_2[30:0];
    end else if (!x_minus_1[33]) begin
      x_mixed = x_minus_1[30:0];
    end else begin
      x_mixed = x_sum[30:0];
    end
  end

endmodule
