// ----------------------------------------------------------------------
// mhe_lane.sv    Montgomery multiplier lane with eight column slots
// ----------------------------------------------------------------------

module mhe_lane
  import mhe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_group,
  input  logic [1:0]  start_hashes,

  output logic        ctx_rd_en,
  output logic [5:0]  ctx_rd_addr,
  input  logic [63:0] ctx_rd_data,

  output logic        ctx_wr_en,
  output logic [5:0]  ctx_wr_addr,
  output logic [63:0] ctx_wr_data,

  output logic        busy
);

  // ====================================================================
  // Lane clock
  // ====================================================================

  logic lane_clk;

  mhe_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (rst | start | busy),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ====================================================================
  // Control
  // ====================================================================

  logic [SLOTS-1:0] issue_slot;
  logic [2:0]       a_select;
  logic [3:0]       b_select;
  logic [SLOTS-1:0] base_slot;
  logic             base_from_x;
  logic             base_from_y;
  logic             mode_qsub;
  logic             mode_ysub;
  logic             mode_qadd;
  logic             load;
  logic [SLOTS-1:0] x_write;
  logic [SLOTS-1:0] y_write;
  logic [SLOTS-1:0] acc_write;
  logic [SLOTS-1:0] x3_write;
  logic [SLOTS-1:0] out_slot;

  mhe_lane_control #(
    .INDEX (INDEX)
  ) u_control (
    .clk          (lane_clk),
    .rst          (rst),
    .start        (start),
    .start_group  (start_group),
    .start_hashes (start_hashes),
    .ctx_rd_en    (ctx_rd_en),
    .ctx_rd_addr  (ctx_rd_addr),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_addr  (ctx_wr_addr),
    .issue_slot   (issue_slot),
    .a_select     (a_select),
    .b_select     (b_select),
    .base_slot    (base_slot),
    .base_from_x  (base_from_x),
    .base_from_y  (base_from_y),
    .mode_qsub    (mode_qsub),
    .mode_ysub    (mode_ysub),
    .mode_qadd    (mode_qadd),
    .load         (load),
    .x_write      (x_write),
    .y_write      (y_write),
    .acc_write    (acc_write),
    .x3_write     (x3_write),
    .out_slot     (out_slot),
    .busy         (busy)
  );

  // ====================================================================
  // Slot registers
  // ====================================================================

  logic [30:0] slot_x   [SLOTS];
  logic [30:0] slot_y   [SLOTS];
  logic [30:0] slot_acc [SLOTS];
  logic [30:0] slot_x3  [SLOTS];

  logic [30:0] result;
  logic [30:0] x_next;
  logic [30:0] y_next;

  // Loads and x or y writebacks never fall in the same cycle
  assign x_next = load ? ctx_rd_data[30:0]  : result;
  assign y_next = load ? ctx_rd_data[61:31] : result;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic x_clk;
    logic y_clk;
    logic acc_clk;
    logic x3_clk;

    logic [30:0] x;
    logic [30:0] y;
    logic [30:0] acc;
    logic [30:0] x3;

    mhe_clock_gate u_x_gate (
      .clk       (clk),
      .enable    (rst | x_write[s]),
      .scan_en   (scan_en),
      .gated_clk (x_clk)
    );

    mhe_clock_gate u_y_gate (
      .clk       (clk),
      .enable    (rst | y_write[s]),
      .scan_en   (scan_en),
      .gated_clk (y_clk)
    );

    mhe_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (rst | acc_write[s]),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    mhe_clock_gate u_x3_gate (
      .clk       (clk),
      .enable    (rst | x3_write[s]),
      .scan_en   (scan_en),
      .gated_clk (x3_clk)
    );

    always_ff @(posedge x_clk) begin
      x <= x_next;
    end

    always_ff @(posedge y_clk) begin
      y <= y_next;
    end

    always_ff @(posedge acc_clk) begin
      acc <= result;
    end

    always_ff @(posedge x3_clk) begin
      x3 <= result;
    end

    assign slot_x[s]   = x;
    assign slot_y[s]   = y;
    assign slot_acc[s] = acc;
    assign slot_x3[s]  = x3;
  end

  // ====================================================================
  // Stage 1: slot and operand select
  // ====================================================================

  logic [30:0] issue_x;
  logic [30:0] issue_y;
  logic [30:0] issue_acc;
  logic [30:0] issue_x3;
  logic [30:0] operand_a;
  logic [30:0] operand_b;

  always_comb begin
    issue_x   = '0;
    issue_y   = '0;
    issue_acc = '0;
    issue_x3  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      issue_x   |= {31{issue_slot[s]}} & slot_x[s];
      issue_y   |= {31{issue_slot[s]}} & slot_y[s];
      issue_acc |= {31{issue_slot[s]}} & slot_acc[s];
      issue_x3  |= {31{issue_slot[s]}} & slot_x3[s];
    end
  end

  // a from y, x or acc, and b from y, x, acc or x3
  assign operand_a = ({31{a_select[0]}} & issue_y)
                   | ({31{a_select[1]}} & issue_x)
                   | ({31{a_select[2]}} & issue_acc);

  assign operand_b = ({31{b_select[0]}} & issue_y)
                   | ({31{b_select[1]}} & issue_x)
                   | ({31{b_select[2]}} & issue_acc)
                   | ({31{b_select[3]}} & issue_x3);

  // ====================================================================
  // Stages 1 to 5: Booth digits, product and Montgomery reduction
  // ====================================================================

  logic [31:0] reduced;

  mhe_lane_mult u_mult (
    .clk (lane_clk),
    .a   (operand_a),
    .b   (operand_b),
    .u   (reduced)
  );

  // ====================================================================
  // Stage 5: base operand of the quadratic and subtract steps
  // ====================================================================

  logic [30:0] base;

  always_comb begin
    base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      base |= {31{base_slot[s] & base_from_x}} & slot_x[s];
      base |= {31{base_slot[s] & base_from_y}} & slot_y[s];
    end
  end

  // ====================================================================
  // Stages 5 to 8: quadratic step and fold
  // ====================================================================

  mhe_lane_fold u_fold (
    .clk       (lane_clk),
    .base      (base),
    .mode_qsub (mode_qsub),
    .mode_ysub (mode_ysub),
    .mode_qadd (mode_qadd),
    .u         (reduced),
    .result    (result)
  );

  // ====================================================================
  // Result register
  // ====================================================================

  // The x of the last step goes only to this register and never back to
  // its slot, because the slot is loaded for the next group at that edge.
  logic [30:0] out_y;

  always_comb begin
    out_y = '0;
    for (int s = 0; s < SLOTS; s++) begin
      out_y |= {31{out_slot[s]}} & slot_y[s];
    end
  end

  always_ff @(posedge lane_clk) begin
    ctx_wr_data <= {2'b00, out_y, result};
  end

endmodule
