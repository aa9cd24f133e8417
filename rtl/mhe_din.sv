// ----------------------------------------------------------------------
// mhe_din.sv    Digest input port and canonical check
// ----------------------------------------------------------------------

module mhe_din
  import mhe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         din_valid,
  input  logic [127:0] din_data,
  output logic         din_ready,

  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [127:0] leaf_data,
  input  logic [2:0]   leaf_limit,

  output logic         range_error,
  output logic         pad_error,
  output logic         buffered
);

  localparam int ELEMENTS = 4;

  logic         in_valid;
  logic         in_valid_hold;
  logic [127:0] in_data;
  logic         in_move;

  logic [127:0] reduced;
  logic [3:0]   element_high;

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0]   count_after_pop;
  logic [127:0] head;
  logic [127:0] tail;
  logic         pop;
  logic         pop_q;
  logic [2:0]   committed;

  // ====================================================================
  // Input register
  // ====================================================================

  // The input register loads only while din_ready is high. The skid
  // entries guarantee that its previous word moves on in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (din_ready) begin
      in_valid <= din_valid;
    end else if (in_move) begin
      in_valid <= 1'b0;
    end

    if (din_ready) begin
      in_data <= din_data;
    end
  end

  // ====================================================================
  // Canonical check
  // ====================================================================

  always_comb begin
    reduced = '0;
    for (int index = 0; index < ELEMENTS; index++) begin
      element_high[index] = in_data[31*index +: 31] >= P;
      if (element_high[index]) begin
        reduced[31*index +: 31] = in_data[31*index +: 31] - P;
      end else begin
        reduced[31*index +: 31] = in_data[31*index +: 31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_error <= 1'b0;
      pad_error   <= 1'b0;
    end else begin
      range_error <= in_move & (element_high != '0);
      pad_error   <= in_move & (in_data[127:124] != '0);
    end
  end

  // ====================================================================
  // Skid entries
  // ====================================================================

  assign leaf_valid = count != '0;
  assign leaf_data  = head;
  assign pop        = leaf_valid & leaf_ready;
  assign in_move    = in_valid & (count != 2'd2);

  assign count_after_pop = count - {1'b0, pop};
  assign count_next      = count_after_pop + {1'b0, in_move};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end

    if (in_move && count_after_pop == '0) begin
      head <= reduced;
    end else if (pop && count == 2'd2) begin
      head <= tail;
    end

    if (in_move && count_after_pop != '0) begin
      tail <= reduced;
    end
  end

  // ====================================================================
  // Ready
  // ====================================================================

  // Ready is cleared by port_rst first and held low through the core
  // reset behind it. A word possibly taken this cycle is counted as
  // taken, which keeps din_valid out of the ready path.
  assign in_valid_hold = din_ready | (in_valid & ~in_move);

  // The limit trails the leaf writes by one cycle, so the word written
  // at the last edge is still counted against it.
  assign committed = 3'(count) + 3'(in_valid) + 3'(din_ready) + 3'(pop_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      din_ready <= 1'b0;
    end else begin
      din_ready <= ~(in_valid_hold & (count_next == 2'd2)) & (committed < leaf_limit);
    end
  end

  assign buffered = in_valid | (count != '0);

  // ====================================================================
  // Assertions
  // ====================================================================

  assert property (@(posedge clk) disable iff (rst) (din_ready && in_valid) |-> in_move)
    else $error("input register overwritten");

endmodule
