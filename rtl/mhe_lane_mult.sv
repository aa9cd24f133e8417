// ----------------------------------------------------------------------
// mhe_lane_mult.sv    Pipelined 31x31 Montgomery multiplier of a lane
// ----------------------------------------------------------------------

module mhe_lane_mult (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [31:0] u
);

  localparam int DIGITS = 16;
  localparam int WIDTH  = 62;

  // ====================================================================
  // Stage 1: radix-4 Booth digits of b
  // ====================================================================

  logic [32:0]       b_window;
  logic [DIGITS-1:0] digit_neg;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  assign b_window = {1'b0, b, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      digit_neg[i] = b_window[2*i+2];
      digit_one[i] = b_window[2*i+1] ^ b_window[2*i];
      digit_two[i] = (b_window[2*i+2] & ~b_window[2*i+1] & ~b_window[2*i])
                   | (~b_window[2*i+2] & b_window[2*i+1] & b_window[2*i]);
    end
  end

  logic [30:0]       a_q;
  logic [DIGITS-1:0] neg_q;
  logic [DIGITS-1:0] one_q;
  logic [DIGITS-1:0] two_q;

  always_ff @(posedge clk) begin
    a_q   <= a;
    neg_q <= digit_neg;
    one_q <= digit_one;
    two_q <= digit_two;
  end

  // ====================================================================
  // Stage 2: partial products, compression from 16 to 4 rows
  // ====================================================================

  // Four rows to two, as a row of 4:2 compressors. The carry of the
  // first full adder of each bit enters the next bit, so no carry ripples.
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] r0,
                                                     input logic [WIDTH-1:0] r1,
                                                     input logic [WIDTH-1:0] r2,
                                                     input logic [WIDTH-1:0] r3);
    logic [WIDTH-1:0] parity;
    logic [WIDTH-1:0] inner;
    parity = r0 ^ r1 ^ r2 ^ r3;
    inner  = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
    compress[0] = parity ^ inner;
    compress[1] = ((parity & inner) | (~parity & r3)) << 1;
  endfunction

  logic [31:0]      magnitude [DIGITS];
  logic [WIDTH-1:0] partial   [DIGITS];

  // Sign extension uses the constant-row form: row 0 carries {~s, s, s}
  // above its product bits and rows 1 to 14 carry {1, ~s}. The +1 of a
  // negative row goes into the free bit below the next row.
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      magnitude[i] = ({32{one_q[i]}} & {1'b0, a_q})
                   | ({32{two_q[i]}} & {a_q, 1'b0});
      partial[i]   = WIDTH'(magnitude[i] ^ {32{neg_q[i]}}) << (2*i);
      if (i == 0) begin
        partial[i][34:32] = {~neg_q[0], neg_q[0], neg_q[0]};
      end else if (i < DIGITS - 1) begin
        partial[i][2*i+32] = ~neg_q[i];
        partial[i][2*i+33] = 1'b1;
      end
      if (i > 0) begin
        partial[i][2*i-2] = neg_q[i-1];
      end
    end
  end

  logic [1:0][WIDTH-1:0] level1 [4];
  logic [1:0][WIDTH-1:0] level2 [2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[g] = compress(partial[4*g], partial[4*g+1], partial[4*g+2], partial[4*g+3]);
    end
    for (int g = 0; g < 2; g++) begin
      level2[g] = compress(level1[2*g][0], level1[2*g][1], level1[2*g+1][0], level1[2*g+1][1]);
    end
  end

  logic [1:0][WIDTH-1:0] rows_q [2];

  always_ff @(posedge clk) begin
    rows_q <= level2;
  end

  // ====================================================================
  // Stage 3: compression to two rows, product t
  // ====================================================================

  logic [1:0][WIDTH-1:0] level3;
  logic [WIDTH-1:0]      product;

  assign level3  = compress(rows_q[0][0], rows_q[0][1], rows_q[1][0], rows_q[1][1]);
  assign product = level3[0] + level3[1];

  logic [WIDTH-1:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // ====================================================================
  // Stage 4: m = t * 0x77FFFFFF mod 2^32
  // ====================================================================

  // 0x77FFFFFF is 2^31 - 2^27 - 1, so m is -t with a 5-bit correction on
  // top. The top five bits of -t lose one when t[26:0] is not zero, so
  // both cases are formed early and chosen by that flag.
  logic [31:0] low;
  logic        low_nonzero;
  logic [4:0]  top_exact;
  logic [4:0]  top_borrow;
  logic [31:0] factor;

  assign low         = product_q[31:0];
  assign low_nonzero = |low[26:0];
  assign top_exact   = {low[0], 4'b0000} - low[4:0] - low[31:27];
  assign top_borrow  = top_exact - 5'd1;
  assign factor      = {low_nonzero ? top_borrow : top_exact, 27'(-low[26:0])};

  // With m p = m + (m << 31) - (m << 27), bits 0 to 31 of t + m p are
  // zero, so only their carry k into bit 32 is needed. Worked out from the
  // bits of t alone, k = t[0] + q - (t[4:0] != 0), where q counts the
  // wraps of 16 t[0] - t[4:0] - t[31:27] - (t[26:0] != 0) into [0, 32).
  logic [6:0] wrap_sum;
  logic [1:0] wraps;
  logic [2:0] carry;

  assign wrap_sum = 7'({low[0], 4'b0000}) - 7'(low[4:0]) - 7'(low[31:27]) - 7'(low_nonzero);
  assign wraps    = wrap_sum[6] ? (wrap_sum[5] ? 2'd1 : 2'd2) : 2'd0;
  assign carry    = 3'(low[0]) + 3'(wraps) - 3'(|low[4:0]);

  logic [31:0] factor_q;
  logic [29:0] high_q;
  logic [1:0]  carry_q;

  always_ff @(posedge clk) begin
    factor_q <= factor;
    high_q   <= product_q[61:32];
    carry_q  <= carry[1:0];
  end

  // ====================================================================
  // Stage 5: u = (t + m p) / 2^32
  // ====================================================================

  logic [31:0] reduced;

  assign reduced = 32'(high_q) + 32'(factor_q[31:1]) - 32'(factor_q[31:5]) + 32'(carry_q);

  always_ff @(posedge clk) begin
    u <= reduced;
  end

endmodule
