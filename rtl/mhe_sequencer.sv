// ----------------------------------------------------------------------
// mhe_sequencer.sv    Fills, hash slots, lane frames and linear ops
// ----------------------------------------------------------------------

module mhe_sequencer
  import mhe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   run,
  input  logic [3:0]             size,

  output logic                   leaf_accept,
  output logic                   leaf_bank,
  output logic [7:0]             leaf_addr,
  input  logic                   leaf_written,
  input  logic                   leaf_held,
  input  logic                   port_ready,
  output logic [2:0]             leaf_limit,

  output logic [LANES-1:0]       lane_start,
  output logic [LANES-1:0]       lane_group,
  output logic [LANES-1:0][1:0]  lane_hashes,

  output logic                   op_valid,
  input  logic                   op_ready,
  output lin_op_t                op,

  input  logic                   done_valid,
  input  logic [TAG_BITS-1:0]    done_tag,

  input  logic                   root_taken,

  output logic                   busy
);

  localparam int SLOT_COUNT   = 4 * LANES;

  // A first op is not started later than this before its lane boundary,
  // so that it is done in time even behind a full queue of the others.
  localparam int FIRST_MARGIN = 64;

  localparam int ROOT_ROOM    = 3;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_ISSUED,
    SLOT_READY,
    SLOT_RUN,
    SLOT_DUE
  } slot_state_e;

  typedef enum logic [1:0] {
    ISSUE_PICK,
    ISSUE_SELECT,
    ISSUE_BUILD,
    ISSUE_SEND
  } issue_state_e;

  typedef enum logic [1:0] {
    PICK_DUE,
    PICK_ROOT,
    PICK_FIRST
  } pick_kind_e;

  // A LAST carries its node in the tag, as fill and heap position, since
  // its hash slot may hold the next node before the done returns. Other
  // ops carry lane and slot, and bit 8 marks a ROOT.
  localparam int TAG_LAST = 11;
  localparam int TAG_FILL = 8;

  function automatic logic [3:0] lowest_set(input logic [SLOT_COUNT-1:0] request);
    lowest_set = '0;
    for (int i = SLOT_COUNT - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  // ====================================================================
  // Run and size
  // ====================================================================

  logic        run_q;
  logic [3:0]  size_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q  <= 1'b0;
      size_q <= SIZE_RESET;
    end else begin
      run_q <= run;
      if (run && !run_q) begin
        size_q <= size;
      end
    end
  end

  // ====================================================================
  // Fill slots
  // ====================================================================

  logic [1:0]            fill_start;
  logic [1:0]            fill_leaf;
  logic [1:0]            fill_retire;
  logic [1:0]            fill_active;
  logic [1:0]            fill_loading;
  logic [1:0]            fill_loading_end;
  logic [1:0]            fill_next_active;
  logic [1:0]            fill_next_open;
  logic [1:0]            fill_next_end;
  logic [1:0][7:0]       fill_leaf_count;
  logic [1:0]            fill_bounded;
  logic [1:0][2:0]       fill_leaves_left;
  logic [1:0]            fill_best_valid;
  logic [1:0][2:0]       fill_best_level;
  logic [1:0][6:0]       fill_best_index;
  logic [1:0][8:1]       fill_consume;
  logic [1:0]            fill_done_set;
  logic [1:0][3:0]       fill_size;
  logic [1:0][6:0]       fill_root_index;
  logic [1:0]            fill_root_ready;
  logic [1:0]            fill_roots_issued;
  logic [1:0]            fill_drained;
  logic [1:0]            fill_root_issue;
  logic [1:0]            fill_root_taken;
  logic [1:0]            fill_busy;

  logic [7:0]            done_position;
  logic                  port_idle;

  assign port_idle = !port_ready && !leaf_held;

  for (genvar f = 0; f < 2; f++) begin : g_fill
    mhe_sequencer_fill u_fill (
      .clk            (clk),
      .rst            (rst),
      .run_now        (run_q),
      .run_next       (run),
      .start          (fill_start[f]),
      .start_size     (size_q),
      .leaf           (fill_leaf[f]),
      .retire         (fill_retire[f]),
      .port_idle      (port_idle),
      .active         (fill_active[f]),
      .loading        (fill_loading[f]),
      .loading_end    (fill_loading_end[f]),
      .next_active    (fill_next_active[f]),
      .next_open      (fill_next_open[f]),
      .next_end       (fill_next_end[f]),
      .leaf_count     (fill_leaf_count[f]),
      .bounded        (fill_bounded[f]),
      .leaves_left    (fill_leaves_left[f]),
      .best_valid     (fill_best_valid[f]),
      .best_level     (fill_best_level[f]),
      .best_index     (fill_best_index[f]),
      .consume        (fill_consume[f]),
      .done_set       (fill_done_set[f]),
      .done_position  (done_position),
      .size           (fill_size[f]),
      .root_index     (fill_root_index[f]),
      .root_ready     (fill_root_ready[f]),
      .roots_issued   (fill_roots_issued[f]),
      .drained        (fill_drained[f]),
      .root_issue     (fill_root_issue[f]),
      .root_taken     (fill_root_taken[f]),
      .busy           (fill_busy[f])
    );
  end

  // ====================================================================
  // Leaf loading
  // ====================================================================

  logic        load_slot;
  logic        load_new;
  logic        next_load_slot;
  logic        next_accept;
  logic        next_bank;
  logic        next_new;
  logic [2:0]  limit_next;

  assign fill_start[0] = leaf_written && load_new && !leaf_bank;
  assign fill_start[1] = leaf_written && load_new && leaf_bank;
  assign fill_leaf[0]  = leaf_written && !load_new && !leaf_bank;
  assign fill_leaf[1]  = leaf_written && !load_new && leaf_bank;

  assign next_load_slot = fill_loading_end[load_slot] ? !load_slot : load_slot;

  // A word already held at the port starts the next fill even with RUN
  // low, since it was taken before the stop reached the port.
  always_comb begin
    if (fill_next_open[next_load_slot] && !fill_next_end[next_load_slot]) begin
      next_accept = 1'b1;
      next_bank   = next_load_slot;
      next_new    = 1'b0;
    end else begin
      next_bank   = fill_next_open[next_load_slot] ? !next_load_slot : next_load_slot;
      next_accept = (run || leaf_held) && !fill_next_active[next_bank];
      next_new    = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_slot   <= 1'b0;
      load_new    <= 1'b1;
      leaf_accept <= 1'b0;
      leaf_bank   <= 1'b0;
    end else begin
      load_slot   <= next_load_slot;
      load_new    <= next_new;
      leaf_accept <= next_accept;
      leaf_bank   <= next_bank;
    end
  end

  // A fill that is about to start holds no leaves, so the count of the
  // target bank is the address in both cases.
  assign leaf_addr = fill_leaf_count[leaf_bank];

  // ====================================================================
  // Port limit
  // ====================================================================

  // Leaves still taken before loading stops, 7 meaning no limit. The
  // value is from the state of the cycle before, so the port also counts
  // the leaf written at the edge that loads it.
  always_comb begin
    if (fill_loading[load_slot]) begin
      if (fill_bounded[load_slot] || fill_active[!load_slot]) begin
        limit_next = fill_leaves_left[load_slot];
      end else begin
        limit_next = 3'd7;
      end
    end else if (run && !fill_active[load_slot]) begin
      limit_next = 3'd7;
    end else begin
      limit_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_limit <= '0;
    end else begin
      leaf_limit <= limit_next;
    end
  end

  // ====================================================================
  // Fill order, roots and retirement
  // ====================================================================

  logic        oldest;
  logic        root_fill;
  logic        taken_fill;
  logic [1:0]  roots_out;
  logic        root_ok;

  // Retirement clears a whole fill, so it is taken from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_retire <= '0;
    end else begin
      fill_retire[0] <= fill_active[0] && fill_drained[0] && !fill_retire[0];
      fill_retire[1] <= fill_active[1] && fill_drained[1] && !fill_retire[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 1'b0;
    end else if (fill_start[0] && !fill_active[1]) begin
      oldest <= 1'b0;
    end else if (fill_start[1] && !fill_active[0]) begin
      oldest <= 1'b1;
    end else if (fill_retire[oldest]) begin
      oldest <= !oldest;
    end
  end

  assign root_fill  = (fill_active[oldest] && !fill_roots_issued[oldest]) ? oldest : !oldest;
  assign taken_fill = (fill_active[oldest] && !fill_drained[oldest]) ? oldest : !oldest;
  assign root_ok    = fill_root_ready[root_fill] && roots_out != 2'(ROOT_ROOM);

  assign fill_root_taken[0] = root_taken && !taken_fill;
  assign fill_root_taken[1] = root_taken && taken_fill;

  // ====================================================================
  // Lane frames
  // ====================================================================

  logic [8:0]        frame_count;
  logic [LANES-1:0]  boundary;
  logic [LANES-1:0]  result_ready;
  logic [LANES-1:0]  first_cutoff;
  logic [LANES-1:0]  window_open;
  logic [LANES-1:0]  lane_group_q;

  always_ff @(posedge clk) begin
    if (rst || frame_count == 9'(FRAME - 1)) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 9'd1;
    end
  end

  // Start pulses leave one cycle after the boundary count, so results of
  // lane k are readable from count 8k + 1 + RESULT_READY.
  for (genvar k = 0; k < LANES; k++) begin : g_frame
    assign boundary[k]     = frame_count == 9'(LANE_OFFSET * k);
    assign result_ready[k] = frame_count == 9'(LANE_OFFSET * k + RESULT_READY);
    assign first_cutoff[k] = frame_count == 9'((LANE_OFFSET * k + 1 + FRAME - FIRST_MARGIN) % FRAME);

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_group_q[k] <= 1'b1;
        window_open[k]  <= 1'b0;
      end else begin
        if (boundary[k]) begin
          lane_group_q[k] <= !lane_group_q[k];
        end
        if (result_ready[k]) begin
          window_open[k] <= 1'b1;
        end else if (first_cutoff[k]) begin
          window_open[k] <= 1'b0;
        end
      end
    end
  end

  assign lane_group = lane_group_q;

  // ====================================================================
  // Hash slots
  // ====================================================================

  slot_state_e            slot_state [SLOT_COUNT];
  logic [3:0]             slot_round [SLOT_COUNT];
  logic                   slot_fill  [SLOT_COUNT];
  logic [2:0]             slot_level [SLOT_COUNT];
  logic [6:0]             slot_index [SLOT_COUNT];

  logic [SLOT_COUNT-1:0]  slot_start;
  logic [SLOT_COUNT-1:0]  slot_done;
  logic [SLOT_COUNT-1:0]  slot_busy;
  logic [SLOT_COUNT-1:0]  due_request;
  logic [SLOT_COUNT-1:0]  free_request;

  logic [LANES-1:0][3:0]  pending;

  issue_state_e           issue_state;
  pick_kind_e             pick_kind;
  logic [3:0]             pick_slot;
  logic                   pick_root_fill;

  logic                   candidate_valid;
  logic                   candidate_fill;
  logic [2:0]             candidate_level;
  logic [6:0]             candidate_index;

  logic                   take_node;
  logic                   take_root;
  logic                   build_due;
  logic                   build_first;

  logic                   node_fill;
  logic [2:0]             node_level;
  logic [6:0]             node_index;
  logic [3:0]             node_round;
  logic                   root_bank;

  logic                   done_q;
  logic [TAG_BITS-1:0]    done_tag_q;
  logic                   done_last;
  logic                   done_root;
  logic [1:0]             done_lane;

  assign take_node   = issue_state == ISSUE_SELECT && pick_kind == PICK_FIRST && candidate_valid;
  assign take_root   = issue_state == ISSUE_SELECT && pick_kind == PICK_ROOT;
  assign build_due   = issue_state == ISSUE_BUILD && pick_kind == PICK_DUE;
  assign build_first = issue_state == ISSUE_BUILD && pick_kind == PICK_FIRST;

  for (genvar i = 0; i < SLOT_COUNT; i++) begin : g_slot
    localparam int LANE  = i / 4;
    localparam int GROUP = (i / 2) % 2;

    logic in_window;

    // Group that runs at the lane's next boundary
    assign in_window = lane_group_q[LANE] != 1'(GROUP);

    assign slot_start[i]   = boundary[LANE] && in_window && slot_state[i] == SLOT_READY
                             && pending[LANE] == '0;
    assign slot_done[i]    = done_q && !done_last && !done_root && {done_lane, done_tag_q[1:0]} == 4'(i);
    assign slot_busy[i]    = slot_state[i] != SLOT_FREE;
    assign due_request[i]  = slot_state[i] == SLOT_DUE;
    assign free_request[i] = slot_state[i] == SLOT_FREE && window_open[LANE] && in_window;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[i] <= SLOT_FREE;
      end else if (slot_start[i]) begin
        slot_state[i] <= SLOT_RUN;
      end else if (result_ready[LANE] && in_window && slot_state[i] == SLOT_RUN) begin
        slot_state[i] <= SLOT_DUE;
      end else if (slot_done[i]) begin
        slot_state[i] <= SLOT_READY;
      end else if (build_due && pick_slot == 4'(i)) begin
        slot_state[i] <= node_round == 4'(ROUNDS) ? SLOT_FREE : SLOT_ISSUED;
      end else if (build_first && pick_slot == 4'(i)) begin
        slot_state[i] <= SLOT_ISSUED;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_start[i]) begin
        slot_round[i] <= slot_round[i] + 4'd1;
      end else if (build_first && pick_slot == 4'(i)) begin
        slot_round[i] <= '0;
        slot_fill[i]  <= node_fill;
        slot_level[i] <= node_level;
        slot_index[i] <= node_index;
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic  issue_here;
    logic  done_here;

    assign issue_here = (build_due || build_first) && pick_slot[3:2] == 2'(k);
    assign done_here  = done_q && !done_root && done_lane == 2'(k);

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_start[k]  <= 1'b0;
        lane_hashes[k] <= '0;
        pending[k]     <= '0;
      end else begin
        lane_start[k]  <= |slot_start[4*k +: 4];
        lane_hashes[k] <= slot_start[4*k +: 2] | slot_start[4*k+2 +: 2];
        pending[k]     <= pending[k] + 4'(issue_here) - 4'(done_here);
      end
    end
  end

  // ====================================================================
  // Next node
  // ====================================================================

  logic  candidate_hold;
  logic  next_candidate_fill;

  // The best node of a fill trails its issue pointer by two cycles, so
  // the candidate is not refreshed in the two cycles after it is taken.
  assign next_candidate_fill = fill_best_valid[oldest] ? oldest : !oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_hold  <= 1'b0;
    end else begin
      candidate_valid <= |fill_best_valid && !take_node && !candidate_hold;
      candidate_hold  <= take_node;
    end
  end

  always_ff @(posedge clk) begin
    candidate_fill  <= next_candidate_fill;
    candidate_level <= fill_best_level[next_candidate_fill];
    candidate_index <= fill_best_index[next_candidate_fill];
  end

  for (genvar f = 0; f < 2; f++) begin : g_consume
    for (genvar level = 1; level <= 8; level++) begin : g_level
      assign fill_consume[f][level] = take_node && candidate_fill == 1'(f) && candidate_level == 3'(level - 1);
    end
  end

  // ====================================================================
  // Op issue
  // ====================================================================

  logic [7:0]  node_position;
  logic        node_leaf;
  lin_op_t     op_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_state <= ISSUE_PICK;
      op_valid    <= 1'b0;
    end else begin
      unique case (issue_state)
        ISSUE_PICK: begin
          if (|due_request) begin
            pick_kind   <= PICK_DUE;
            pick_slot   <= lowest_set(due_request);
            issue_state <= ISSUE_SELECT;
          end else if (root_ok) begin
            pick_kind      <= PICK_ROOT;
            pick_root_fill <= root_fill;
            issue_state    <= ISSUE_SELECT;
          end else if (candidate_valid && |free_request) begin
            pick_kind   <= PICK_FIRST;
            pick_slot   <= lowest_set(free_request);
            issue_state <= ISSUE_SELECT;
          end
        end
        ISSUE_SELECT: begin
          if (pick_kind == PICK_FIRST && !candidate_valid) begin
            issue_state <= ISSUE_PICK;
          end else begin
            issue_state <= ISSUE_BUILD;
          end
        end
        ISSUE_BUILD: begin
          op_valid    <= 1'b1;
          issue_state <= ISSUE_SEND;
        end
        default: begin
          if (op_ready) begin
            op_valid    <= 1'b0;
            issue_state <= ISSUE_PICK;
          end
        end
      endcase
    end
  end

  // Node of the op
  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_SELECT) begin
      unique case (pick_kind)
        PICK_FIRST: begin
          node_fill  <= candidate_fill;
          node_level <= candidate_level;
          node_index <= candidate_index;
          node_round <= '0;
        end
        PICK_ROOT: begin
          node_fill  <= pick_root_fill;
          node_index <= fill_root_index[pick_root_fill];
          root_bank  <= !fill_size[pick_root_fill][0];
        end
        default: begin
          node_fill  <= slot_fill[pick_slot];
          node_level <= slot_level[pick_slot];
          node_index <= slot_index[pick_slot];
          node_round <= slot_round[pick_slot];
        end
      endcase
    end
  end

  assign node_leaf     = node_level == '0;
  assign node_position = (8'h80 >> node_level) | {1'b0, node_index};

  always_comb begin
    op_next           = '0;
    op_next.ctx_base  = {pick_slot, 2'b00};
    op_next.round     = node_round;
    op_next.from_leaf = node_leaf;
    op_next.src_bank  = node_leaf ? node_fill : !node_level[0];
    op_next.src_addr  = node_leaf ? {node_index, 1'b0} : {node_fill, node_index[5:0], 1'b0};
    op_next.dst_bank  = node_level[0];
    op_next.dst_addr  = {node_fill, node_index};
    op_next.tag       = {1'b0, pick_slot[3:2], 7'b0, pick_slot[1:0]};

    unique case (pick_kind)
      PICK_FIRST: begin
        op_next.kind = OP_FIRST;
      end
      PICK_ROOT: begin
        op_next          = '0;
        op_next.kind     = OP_ROOT;
        op_next.dst_bank = root_bank;
        op_next.dst_addr = {node_fill, node_index};
        op_next.tag      = TAG_BITS'(1) << TAG_FILL;
      end
      default: begin
        if (node_round == 4'(ROUNDS)) begin
          op_next.kind = OP_LAST;
          op_next.tag  = {1'b1, pick_slot[3:2], node_fill, node_position};
        end else begin
          op_next.kind = OP_MIDDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_BUILD) begin
      op <= op_next;
    end
  end

  assign fill_root_issue[0] = take_root && !pick_root_fill;
  assign fill_root_issue[1] = take_root && pick_root_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      roots_out <= '0;
    end else begin
      roots_out <= roots_out + 2'(take_root) - 2'(root_taken);
    end
  end

  // ====================================================================
  // Done returns
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag_q <= done_tag;
  end

  assign done_last     = done_tag_q[TAG_LAST];
  assign done_root     = !done_last && done_tag_q[TAG_FILL];
  assign done_lane     = done_tag_q[10:9];
  assign done_position = done_tag_q[7:0];

  assign fill_done_set[0] = done_q && done_last && !done_tag_q[TAG_FILL];
  assign fill_done_set[1] = done_q && done_last && done_tag_q[TAG_FILL];

  // ====================================================================
  // Busy
  // ====================================================================

  // A leaf being written is counted, because busy trails the fill state
  // by a cycle and the port no longer holds the word.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= |fill_busy || |slot_busy || |pending || roots_out != '0 || op_valid || leaf_written;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  for (genvar k = 0; k < LANES; k++) begin : g_check_lane
    assert property (@(posedge clk) disable iff (rst) boundary[k] |-> pending[k] == '0)
      else $error("linear ops of lane %0d still pending at its boundary", k);
  end

  for (genvar i = 0; i < SLOT_COUNT; i++) begin : g_check_slot
    assert property (@(posedge clk) disable iff (rst) slot_done[i] |-> slot_state[i] == SLOT_ISSUED)
      else $error("done returned for hash slot %0d without an op", i);
    assert property (@(posedge clk) disable iff (rst)
                     boundary[i / 4] && lane_group_q[i / 4] != 1'((i / 2) % 2) |-> slot_state[i] != SLOT_DUE)
      else $error("hash slot %0d reached its boundary without its op", i);
  end

  assert property (@(posedge clk) disable iff (rst) leaf_written |-> leaf_accept)
    else $error("leaf written while not accepted");

  assert property (@(posedge clk) disable iff (rst) run && !run_q |-> size >= 4'd1 && size <= 4'd8)
    else $error("subtree size %0d out of range", size);

  assert property (@(posedge clk) disable iff (rst) root_taken |-> roots_out != '0)
    else $error("root taken with none issued");

endmodule
