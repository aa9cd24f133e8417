// ----------------------------------------------------------------------
// mhe_linear_from_mont.sv    Conversion out of Montgomery form
// ----------------------------------------------------------------------

module mhe_linear_from_mont
  import mhe_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] value,
  output logic [30:0] result
);

  // Montgomery reduction of the lone value w < 2p, with
  // -p^-1 = 2^31 - 2^27 - 1 and p = 2^31 - 2^27 + 1 (mod 2^32).
  // The result (w + m p) / 2^32 is at most p.

  // ====================================================================
  // Stage 1: m = -w p^-1 mod 2^32
  // ====================================================================

  logic [31:0] m_q;
  logic [31:0] value_q;

  always_ff @(posedge clk) begin
    m_q     <= (value << 31) - (value << 27) - value;
    value_q <= value;
  end

  // ====================================================================
  // Stage 2: (w + m p) / 2^32
  // ====================================================================

  logic [63:0] total;

  assign total = (64'(m_q) << 31) - (64'(m_q) << 27) + 64'(m_q) + 64'(value_q);

  always_ff @(posedge clk) begin
    result <= total[62:32];
  end

endmodule
