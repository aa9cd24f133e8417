// ----------------------------------------------------------------------
// mhe_sequencer_fill.sv    Leaves, tree walk and roots of one fill
// ----------------------------------------------------------------------

module mhe_sequencer_fill
  import mhe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Loading
  input  logic        run_now,
  input  logic        run_next,
  input  logic        start,
  input  logic [3:0]  start_size,
  input  logic        leaf,
  input  logic        retire,
  input  logic        port_idle,
  output logic        active,
  output logic        loading,
  output logic        loading_end,
  output logic        next_active,
  output logic        next_open,
  output logic        next_end,
  output logic [7:0]  leaf_count,
  output logic        bounded,
  output logic [2:0]  leaves_left,

  // Tree walk
  output logic        best_valid,
  output logic [2:0]  best_level,
  output logic [6:0]  best_index,
  input  logic [8:1]  consume,
  input  logic        done_set,
  input  logic [7:0]  done_position,

  // Roots
  output logic [3:0]  size,
  output logic [6:0]  root_index,
  output logic        root_ready,
  output logic        roots_issued,
  output logic        drained,
  input  logic        root_issue,
  input  logic        root_taken,

  output logic        busy
);

  // Out-of-order completions are remembered over this many nodes of a
  // level, and no node is issued further than this past the first one
  // that is unfinished, so the window never wraps onto a live entry.
  localparam int WINDOW = 32;

  logic             closed;
  logic             sticky;
  logic             boundary;
  logic             one_short;
  logic [8:0]       leaves;
  logic [7:0]       subtrees;
  logic [7:0]       roots_sent;
  logic [7:0]       roots_taken;

  logic [8:1]       level_ready;
  logic [8:1][6:0]  level_index;
  logic [8:1][8:0]  finished;
  logic [8:1]       done_level;

  // ====================================================================
  // Loading
  // ====================================================================

  logic        subtree_last;
  logic [8:0]  leaves_step;
  logic        boundary_step;
  logic        full_step;
  logic        closed_step;
  logic        sticky_step;

  assign subtree_last = &(leaves[7:0] | ~8'((9'd1 << size) - 9'd1));
  assign loading      = active && !closed;

  // A fill stopped by RUN closes only once the input port is shut and
  // empty. Words taken at the port before the stop reached it then start
  // one more subtree of this fill instead of waiting for a later fill.
  assign loading_end  = loading && (leaves[8] || (boundary && (sticky || !run_now) && port_idle));

  assign next_active  = (active || start) && !retire;

  always_comb begin
    if (start) begin
      leaves_step   = 9'd1;
      boundary_step = 1'b0;
      full_step     = 1'b0;
      closed_step   = 1'b0;
      sticky_step   = 1'b0;
    end else begin
      leaves_step   = leaf ? leaves + 9'd1 : leaves;
      boundary_step = leaf ? subtree_last : boundary;
      full_step     = leaf ? one_short : leaves[8];
      closed_step   = closed || loading_end;
      sticky_step   = sticky || (active && !closed && !run_now);
    end
  end

  assign next_open      = next_active && !closed_step;
  assign next_end       = next_open && full_step;
  assign leaf_count     = leaves[7:0];

  always_ff @(posedge clk) begin
    if (rst || retire) begin
      active    <= 1'b0;
      closed    <= 1'b0;
      sticky    <= 1'b0;
      boundary  <= 1'b0;
      one_short <= 1'b0;
      leaves    <= '0;
      subtrees  <= '0;
    end else begin
      active    <= next_active;
      closed    <= closed_step;
      sticky    <= sticky_step;
      boundary  <= boundary_step;
      one_short <= leaves_step == 9'd255;
      leaves    <= leaves_step;
      if (leaf && subtree_last) begin
        subtrees <= subtrees + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      size <= SIZE_RESET;
    end else if (start) begin
      size <= start_size;
    end
  end

  // ====================================================================
  // Leaves left before the fill closes
  // ====================================================================

  logic [7:0]  subtree_rest;
  logic [7:0]  fill_rest;
  logic [2:0]  subtree_left;
  logic [2:0]  fill_left;

  // Counts saturate at 7, more than the input port can hold
  assign subtree_rest = ~leaves[7:0] & 8'((9'd1 << size) - 9'd1);
  assign fill_rest    = ~leaves[7:0];

  always_comb begin
    if (boundary) begin
      subtree_left = '0;
    end else if (subtree_rest >= 8'd6) begin
      subtree_left = 3'd7;
    end else begin
      subtree_left = subtree_rest[2:0] + 3'd1;
    end

    if (leaves[8]) begin
      fill_left = '0;
    end else if (fill_rest >= 8'd6) begin
      fill_left = 3'd7;
    end else begin
      fill_left = fill_rest[2:0] + 3'd1;
    end
  end

  assign bounded     = sticky || !run_now || !run_next;
  assign leaves_left = bounded ? subtree_left : fill_left;

  // ====================================================================
  // Levels
  // ====================================================================

  // Level L node n comes back as position 2^(8-L) + n
  for (genvar level = 1; level <= 8; level++) begin : g_done_level
    assign done_level[level] = done_set && done_position[8-level] && (done_position >> (9 - level)) == '0;
  end

  for (genvar level = 1; level <= 8; level++) begin : g_level
    localparam int NODES = 256 >> level;
    localparam int WIDTH = 9 - level;
    localparam int SPAN  = NODES < WINDOW ? NODES : WINDOW;

    logic [WIDTH-1:0]  index;
    logic [WIDTH-1:0]  count;
    logic [SPAN-1:0]   window;
    logic              head_done;
    logic              children_done;
    logic              room;

    // Issue pointer
    always_ff @(posedge clk) begin
      if (rst || retire) begin
        index <= '0;
      end else if (consume[level]) begin
        index <= index + 1'b1;
      end
    end

    // Finished nodes in a row from node 0, with later ones in the window
    if (SPAN == 1) begin : g_single
      assign head_done = window[0];

      always_ff @(posedge clk) begin
        if (rst || retire) begin
          window <= '0;
        end else if (done_level[level]) begin
          window <= 1'b1;
        end else if (head_done) begin
          window <= 1'b0;
        end
      end
    end else begin : g_window
      localparam int SLOT_BITS = $clog2(SPAN);

      logic [SLOT_BITS-1:0]  done_slot;
      logic [SLOT_BITS-1:0]  head_slot;

      assign done_slot = done_position[SLOT_BITS-1:0];
      assign head_slot = count[SLOT_BITS-1:0];

      // The head is looked up a cycle ahead, so the count steps at most
      // every other cycle.
      always_ff @(posedge clk) begin
        if (rst || retire) begin
          head_done <= 1'b0;
        end else begin
          head_done <= window[head_slot] && !head_done;
        end
      end

      always_ff @(posedge clk) begin
        if (rst || retire) begin
          window <= '0;
        end else begin
          if (head_done) begin
            window[head_slot] <= 1'b0;
          end
          if (done_level[level]) begin
            window[done_slot] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || retire) begin
        count <= '0;
      end else if (head_done) begin
        count <= count + 1'b1;
      end
    end

    assign finished[level] = 9'(count);

    // Readiness of the node at the issue pointer
    if (level == 1) begin : g_leaves
      assign children_done = leaves[8:1] > 8'(index);
    end else begin : g_nodes
      assign children_done = finished[level-1][WIDTH:1] > index;
    end

    if (SPAN < NODES) begin : g_room
      assign room = {1'b0, index} < {1'b0, count} + (WIDTH + 1)'(SPAN);
    end else begin : g_no_room
      assign room = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level_ready[level] <= 1'b0;
      end else begin
        level_ready[level] <= active && !retire && !consume[level] && size >= 4'(level)
                              && !index[WIDTH-1] && children_done && room;
      end
    end

    assign level_index[level] = 7'(index);
  end

  // ====================================================================
  // Best node, highest level first
  // ====================================================================

  logic [2:0]  top_level;

  always_comb begin
    top_level = '0;
    for (int level = 1; level <= 8; level++) begin
      if (level_ready[level]) begin
        top_level = 3'(level - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= |level_ready;
    end
  end

  always_ff @(posedge clk) begin
    best_level <= top_level;
    best_index <= level_index[4'(top_level) + 4'd1];
  end

  // ====================================================================
  // Roots
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst || retire) begin
      roots_sent  <= '0;
      roots_taken <= '0;
    end else begin
      if (root_issue) begin
        roots_sent <= roots_sent + 8'd1;
      end
      if (root_taken) begin
        roots_taken <= roots_taken + 8'd1;
      end
    end
  end

  logic [8:0]  root_limit;

  always_comb begin
    root_limit = '0;
    for (int level = 1; level <= 8; level++) begin
      if (size == 4'(level)) begin
        root_limit = finished[level];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_ready <= 1'b0;
    end else begin
      root_ready <= active && !retire && !root_issue && 9'(roots_sent) < root_limit;
    end
  end

  assign root_index   = roots_sent[6:0];
  assign roots_issued = closed && roots_sent == subtrees;
  assign drained      = closed && roots_taken == subtrees;

  // A fill open at a subtree boundary with every root taken holds nothing
  assign busy         = active && (!boundary || roots_taken != subtrees);

endmodule
