// ----------------------------------------------------------------------
// mhe_lane_control.sv    Chain counter and loop control of a lane
// ----------------------------------------------------------------------

module mhe_lane_control
  import mhe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic             start_group,
  input  logic [1:0]       start_hashes,

  output logic             ctx_rd_en,
  output logic [5:0]       ctx_rd_addr,
  output logic             ctx_wr_en,
  output logic [5:0]       ctx_wr_addr,

  output logic [SLOTS-1:0] issue_slot,
  output logic [2:0]       a_select,
  output logic [3:0]       b_select,

  output logic [SLOTS-1:0] base_slot,
  output logic             base_from_x,
  output logic             base_from_y,

  output logic             mode_qsub,
  output logic             mode_ysub,
  output logic             mode_qadd,

  output logic             load,
  output logic [SLOTS-1:0] x_write,
  output logic [SLOTS-1:0] y_write,
  output logic [SLOTS-1:0] acc_write,
  output logic [SLOTS-1:0] x3_write,
  output logic [SLOTS-1:0] out_slot,

  output logic             busy
);

  localparam int STAGES    = 8;
  localparam int LAST_STEP = FRAME - 1;

  // Operand select codes, one-hot
  localparam int A_Y   = 0;
  localparam int A_X   = 1;
  localparam int A_ACC = 2;
  localparam int B_Y   = 0;
  localparam int B_X   = 1;
  localparam int B_ACC = 2;
  localparam int B_X3  = 3;

  // ====================================================================
  // Context read burst
  // ====================================================================

  logic       read_active;
  logic [2:0] read_slot;
  logic       read_group;
  logic [1:0] read_hashes;
  logic [2:0] read_next;

  assign read_next = read_slot + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_slot   <= '0;
      read_group  <= 1'b0;
      read_hashes <= '0;
      ctx_rd_en   <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_slot   <= '0;
      read_group  <= start_group;
      read_hashes <= start_hashes;
      ctx_rd_en   <= start_hashes[0];
    end else if (read_active) begin
      read_slot   <= read_next;
      read_active <= read_slot != 3'd7;
      ctx_rd_en   <= read_slot != 3'd7 && read_hashes[read_next[2]];
    end
  end

  assign ctx_rd_addr = {2'(INDEX), read_group, read_slot};

  // Read data arrives one cycle after the read and is loaded into the slot
  logic [2:0] load_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      load      <= 1'b0;
      load_slot <= '0;
    end else begin
      load      <= ctx_rd_en;
      load_slot <= read_slot;
    end
  end

  // ====================================================================
  // Chain counter, one step per cycle ahead of stage 1
  // ====================================================================

  // A new group restarts the count at the edge where the last step of
  // the group before leaves, so back-to-back frames issue without a gap.
  logic       chain_active;
  logic [8:0] chain_step;
  logic       chain_group;
  logic [1:0] chain_hashes;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_active <= 1'b0;
      chain_step   <= '0;
      chain_group  <= 1'b0;
      chain_hashes <= '0;
    end else if (read_active && read_slot == 3'd0) begin
      chain_active <= 1'b1;
      chain_step   <= '0;
      chain_group  <= read_group;
      chain_hashes <= read_hashes;
    end else if (chain_active) begin
      chain_active <= chain_step != 9'(LAST_STEP);
      chain_step   <= chain_step + 9'd1;
    end
  end

  // ====================================================================
  // Operation decode
  // ====================================================================

  logic [2:0] step_slot;
  logic [5:0] step_op;
  logic       step_valid;
  logic       op_qsub;
  logic       op_x3;
  logic       op_ysub;
  logic       op_qadd;
  logic       op_mul_x3;
  logic [2:0] step_a;
  logic [3:0] step_b;

  assign step_slot  = chain_step[2:0];
  assign step_op    = chain_step[8:3];
  assign step_valid = chain_active && chain_hashes[step_slot[2]];

  // Step 0 is the first quadratic, 41 the update of y, 42 the second quadratic
  assign op_qsub   = step_op == 6'd0;
  assign op_x3     = step_op == 6'd2;
  assign op_ysub   = step_op == 6'd41;
  assign op_qadd   = step_op == 6'd42;
  assign op_mul_x3 = step_op[1:0] == 2'b11 && step_op >= 6'd7 && step_op <= 6'd39;

  always_comb begin
    step_a = '0;
    step_b = '0;
    if (op_qsub || op_qadd) begin
      step_a[A_Y] = 1'b1;
      step_b[B_Y] = 1'b1;
    end else if (step_op == 6'd1) begin
      step_a[A_X] = 1'b1;
      step_b[B_X] = 1'b1;
    end else begin
      step_a[A_ACC] = 1'b1;
      if (op_x3 || op_ysub) begin
        step_b[B_X] = 1'b1;
      end else if (op_mul_x3) begin
        step_b[B_X3] = 1'b1;
      end else begin
        step_b[B_ACC] = 1'b1;
      end
    end
  end

  // ====================================================================
  // Loop control pipeline, stages 1 to 8
  // ====================================================================

  logic [STAGES:1]      stage_valid;
  logic [STAGES:1][2:0] stage_slot;
  logic [STAGES:1]      stage_group;
  logic [STAGES:1]      stage_qsub;
  logic [STAGES:1]      stage_x3;
  logic [STAGES:1]      stage_ysub;
  logic [STAGES:1]      stage_qadd;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot    <= {stage_slot[STAGES-1:1], step_slot};
    stage_group   <= {stage_group[STAGES-1:1], chain_group};
    stage_qsub    <= {stage_qsub[STAGES-1:1], op_qsub};
    stage_x3      <= {stage_x3[STAGES-1:1], op_x3};
    stage_ysub    <= {stage_ysub[STAGES-1:1], op_ysub};
    stage_qadd    <= {stage_qadd[STAGES-1:1], op_qadd};
  end

  // Stage 1 selects
  always_ff @(posedge clk) begin
    issue_slot <= SLOTS'(1) << step_slot;
    a_select   <= step_a;
    b_select   <= step_b;
  end

  // Stage 5 base select for the quadratic and subtract steps
  always_ff @(posedge clk) begin
    base_slot   <= SLOTS'(1) << stage_slot[4];
    base_from_x <= stage_qsub[4] | stage_qadd[4];
    base_from_y <= stage_ysub[4];
  end

  // Stage 5 step mode
  assign mode_qsub = stage_qsub[5];
  assign mode_ysub = stage_ysub[5];
  assign mode_qadd = stage_qadd[5];

  // ====================================================================
  // Writeback, stage 8
  // ====================================================================

  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] load_hot;

  always_ff @(posedge clk) begin
    write_slot <= SLOTS'(1) << stage_slot[7];
  end

  assign load_hot = SLOTS'(load) << load_slot;
  assign out_slot = write_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      x_write[s]   = load_hot[s] || (stage_valid[8] && write_slot[s] && stage_qsub[8]);
      y_write[s]   = load_hot[s] || (stage_valid[8] && write_slot[s] && stage_ysub[8]);
      acc_write[s] = stage_valid[8] && write_slot[s]
                  && !stage_qsub[8] && !stage_ysub[8] && !stage_qadd[8];
      x3_write[s]  = stage_valid[8] && write_slot[s] && stage_x3[8];
    end
  end

  // ====================================================================
  // Result write, one cycle after stage 8 of the last operation
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_wr_en   <= 1'b0;
      ctx_wr_addr <= '0;
    end else begin
      ctx_wr_en   <= stage_valid[8] && stage_qadd[8];
      ctx_wr_addr <= {2'(INDEX), stage_group[8], stage_slot[8]};
    end
  end

  assign busy = read_active || load || chain_active || |stage_valid || ctx_wr_en;

endmodule
