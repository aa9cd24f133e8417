// ----------------------------------------------------------------------
// mhe_lane_fold.sv    Quadratic step and canonical fold of a lane
// ----------------------------------------------------------------------

module mhe_lane_fold
  import mhe_pkg::*;
  import mhe_round_constants::*;
(
  input  logic        clk,
  input  logic [30:0] base,
  input  logic        mode_qsub,
  input  logic        mode_ysub,
  input  logic        mode_qadd,
  input  logic [31:0] u,
  output logic [30:0] result
);

  localparam int WIDTH = 37;

  // Offsets of the steps x - 31u - G, y - u and x + 31u
  localparam logic [WIDTH-1:0] P_WIDE      = WIDTH'(P);
  localparam logic [WIDTH-1:0] QSUB_OFFSET = 63 * P_WIDE - WIDTH'(G_INV_MONT) + 1;
  localparam logic [WIDTH-1:0] YSUB_OFFSET = 2 * P_WIDE + 1;
  localparam logic [WIDTH-1:0] QADD_OFFSET = 1;

  // T[h] = h 2^31 mod p
  function automatic logic [63:0][30:0] fold_table();
    for (int h = 0; h < 64; h++) begin
      fold_table[h] = 31'((64'(h) << 31) % 64'(P));
    end
  endfunction

  localparam logic [63:0][30:0] FOLD_TABLE = fold_table();

  // ====================================================================
  // Stage 5: base plus the offset of the step
  // ====================================================================

  // The offsets hold the +1 of each inverted row of stage 6, so every
  // mode is one sum of three rows modulo 2^37. w stays in [0, 64p).
  logic [WIDTH-1:0] offset;
  logic [WIDTH-1:0] offset_base;

  always_comb begin
    offset = ({WIDTH{mode_qsub}} & QSUB_OFFSET)
           | ({WIDTH{mode_ysub}} & YSUB_OFFSET)
           | ({WIDTH{mode_qadd}} & QADD_OFFSET);
  end

  assign offset_base = WIDTH'(base) + offset;

  logic [WIDTH-1:0] offset_base_q;
  logic             shift_add_q;
  logic             shift_sub_q;
  logic             plain_sub_q;

  always_ff @(posedge clk) begin
    offset_base_q <= offset_base;
    shift_add_q   <= mode_qadd;
    shift_sub_q   <= mode_qsub;
    plain_sub_q   <= mode_ysub | mode_qadd;
  end

  // ====================================================================
  // Stage 6: w = base + offset -/+ 31 u, or w = u
  // ====================================================================

  logic [WIDTH-1:0] shifted_row;
  logic [WIDTH-1:0] plain_row;
  logic [WIDTH-1:0] w;

  always_comb begin
    shifted_row = ({WIDTH{shift_sub_q}} & ~{u, 5'b00000})
                | ({WIDTH{shift_add_q}} &  {u, 5'b00000});
    plain_row   = {5'b00000, u} ^ {WIDTH{plain_sub_q}};
  end

  assign w = offset_base_q + shifted_row + plain_row;

  logic [WIDTH-1:0] w_q;

  always_ff @(posedge clk) begin
    w_q <= w;
  end

  // ====================================================================
  // Stage 7: v = l + T[h] with w = h 2^31 + l
  // ====================================================================

  logic [31:0] v;

  assign v = 32'(w_q[30:0]) + 32'(FOLD_TABLE[w_q[36:31]]);

  logic [31:0] v_q;

  always_ff @(posedge clk) begin
    v_q <= v;
  end

  // ====================================================================
  // Stage 8: v - k p for k = 0, 1, 2
  // ====================================================================

  // v is below 2^31 + p, which is less than 3p

  logic [32:0] less_one;
  logic [32:0] less_two;

  assign less_one = 33'(v_q) - 33'(P);
  assign less_two = 33'(v_q) - 33'(2 * 33'(P));

  always_comb begin
    if (!less_two[32]) begin
      result = less_two[30:0];
    end else if (!less_one[32]) begin
      result = less_one[30:0];
    end else begin
      result = v_q[30:0];
    end
  end

endmodule
