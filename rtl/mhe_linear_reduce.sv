// ----------------------------------------------------------------------
// mhe_linear_reduce.sv    Folding reduction of a 35-bit sum
// ----------------------------------------------------------------------

module mhe_linear_reduce
  import mhe_pkg::*;
(
  input  logic [34:0] value,
  output logic [30:0] result
);

  // value = h 2^31 + l folds to l + h (2^27 - 1). Every caller keeps
  // value at or below 15 2^31 (a row of M gives at most 16 (p - 1)), so
  // the fold stays below 2p and one subtraction of p is enough. Both
  // candidates come from one table each and are formed side by side.
  function automatic logic [15:0][32:0] offset_table(input int multiple);
    for (int h = 0; h < 16; h++) begin
      offset_table[h] = 33'(h * ((64'd1 << 27) - 1)) - 33'(64'(multiple) * 64'(P));
    end
  endfunction

  localparam logic [15:0][32:0] OFFSET_0 = offset_table(0);
  localparam logic [15:0][32:0] OFFSET_1 = offset_table(1);

  logic [3:0]  high;
  logic [32:0] low;
  logic [32:0] minus_0;
  logic [32:0] minus_1;

  assign high    = value[34:31];
  assign low     = {2'b00, value[30:0]};
  assign minus_0 = low + OFFSET_0[high];
  assign minus_1 = low + OFFSET_1[high];
  assign result  = minus_1[32] ? minus_0[30:0] : minus_1[30:0];

endmodule
