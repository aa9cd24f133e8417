// ----------------------------------------------------------------------
// linear_proof_top.v    Free inputs and clock around the linear miter
// ----------------------------------------------------------------------

// clk toggles in every step. Every input is free and changes only with
// the falling edge, and the layer starts in reset.
module linear_proof_top;

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  (* anyseq *) wire         rst_next;
  (* anyseq *) wire         op_valid_next;
  (* anyseq *) wire [42:0]  op_next;
  (* anyseq *) wire [63:0]  ctx_next;
  (* anyseq *) wire [127:0] leaf_next;
  (* anyseq *) wire [127:0] level_next;

  reg         rst          = 1'b1;
  reg         op_valid     = 1'b0;
  reg [42:0]  op           = 43'd0;
  reg [63:0]  ctx_rd_data  = 64'd0;
  reg [127:0] leaf_rd_data = 128'd0;
  reg [127:0] level_rdata  = 128'd0;

  always @($global_clock) begin
    if (clk) begin
      rst          <= rst_next;
      op_valid     <= op_valid_next;
      op           <= op_next;
      ctx_rd_data  <= ctx_next;
      leaf_rd_data <= leaf_next;
      level_rdata  <= level_next;
    end
  end

  miter u_miter (
    .in_clk          (clk),
    .in_rst          (rst),
    .in_scan_en      (1'b0),
    .in_op_valid     (op_valid),
    .in_op           (op),
    .in_ctx_rd_data  (ctx_rd_data),
    .in_leaf_rd_data (leaf_rd_data),
    .in_level_rdata  (level_rdata),
    .trigger         ()
  );

endmodule
