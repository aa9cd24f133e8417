// ----------------------------------------------------------------------
// mhe_linear_row.sv    One row of the matrix M per cycle
// ----------------------------------------------------------------------

module mhe_linear_row
  import mhe_pkg::*;
(
  input  logic             clk,
  input  logic [3:0][30:0] x,
  input  logic [3:0][30:0] y,
  input  logic [3:0][2:0] count,
  output logic [30:0]      result
);

  localparam logic [2:0] MATRIX [4][4] = '{
    '{3'd5, 3'd7, 3'd1, 3'd3},
    '{3'd4, 3'd6, 3'd1, 3'd1},
    '{3'd1, 3'd3, 3'd5, 3'd7},
    '{3'd1, 3'd1, 3'd4, 3'd6}
  };

  // ====================================================================
  // Stage 1: operand select and products
  // ====================================================================

  // Count k selects row k / 2 of M rot(y) for even k and of M x for odd
  // k, with rot(y) = (y1, y2, y3, y0). Each operand has its own copy of
  // the count, which keeps the select fan-out low.
  logic [3:0][30:0] operand;
  logic [3:0][33:0] product;
  logic [3:0][2:0]  coefficient;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      operand[j]     = count[j][0] ? x[j] : y[(j + 1) % 4];
      coefficient[j] = MATRIX[count[j][2:1]][j];
      product[j]     = (coefficient[j][2] ? {1'b0, operand[j], 2'b00} : 34'd0)
                     + (coefficient[j][1] ? {2'b00, operand[j], 1'b0} : 34'd0)
                     + (coefficient[j][0] ? {3'b000, operand[j]} : 34'd0);
    end
  end

  logic [3:0][33:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // ====================================================================
  // Stage 2: sum of four products, at most 16 (p - 1)
  // ====================================================================

  logic [34:0] sum_q;

  always_ff @(posedge clk) begin
    sum_q <= 35'(product_q[0]) + 35'(product_q[1]) + 35'(product_q[2]) + 35'(product_q[3]);
  end

  // ====================================================================
  // Stage 3: fold
  // ====================================================================

  logic [30:0] reduced;

  mhe_linear_reduce u_reduce (
    .value  (sum_q),
    .result (reduced)
  );

  always_ff @(posedge clk) begin
    result <= reduced;
  end

endmodule
