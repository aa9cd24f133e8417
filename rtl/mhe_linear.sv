// ----------------------------------------------------------------------
// mhe_linear.sv    Element-serial linear layer and Jive output
// ----------------------------------------------------------------------

module mhe_linear
  import mhe_pkg::*;
  import mhe_round_constants::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                op_valid,
  output logic                op_ready,
  input  lin_op_t             op,
  output logic                done_valid,
  output logic [TAG_BITS-1:0] done_tag,

  output logic                ctx_rd_en,
  output logic [5:0]          ctx_rd_addr,
  input  logic [63:0]         ctx_rd_data,
  output logic                ctx_wr_en,
  output logic [5:0]          ctx_wr_addr,
  output logic [63:0]         ctx_wr_data,

  output logic                leaf_rd_en,
  output logic                leaf_rd_bank,
  output logic [7:0]          leaf_rd_addr,
  input  logic [127:0]        leaf_rd_data,

  output logic                level_en,
  output logic                level_we,
  output logic                level_bank,
  output logic [7:0]          level_addr,
  output logic [127:0]        level_wdata,
  input  logic [127:0]        level_rdata,

  output logic                root_valid,
  output logic [127:0]        root_data
);

  // ====================================================================
  // Schedule and sizes
  // ====================================================================

  // Cycles at which an op uses the leaf or level port, counted from its
  // issue cycle. They follow from the pipeline below and are reserved at
  // issue, so the later accesses of ops in flight never meet.
  localparam int FIRST_READ_LEFT  = 2;
  localparam int FIRST_READ_RIGHT = 6;
  localparam int LAST_READ_LEFT   = 20;
  localparam int LAST_READ_RIGHT  = 21;
  localparam int LAST_WRITE       = 31;
  localparam int HORIZON          = LAST_WRITE;

  // ROOT reads in the first free cycle of the four after issue, so that
  // it never waits behind the reads and writes of other ops
  localparam int ROOT_CHOICES     = 4;

  localparam int DEPTH       = 8;
  localparam int INDEX_BITS  = 3;

  // Destination of read data
  localparam logic [1:0] TO_SOURCE = 2'd0;
  localparam logic [1:0] TO_LEFT   = 2'd1;
  localparam logic [1:0] TO_RIGHT  = 2'd2;
  localparam logic [1:0] TO_ROOT   = 2'd3;

  function automatic logic [30:0] round_constant(
    input logic [3:0] round,
    input logic [1:0] column,
    input logic       y_side
  );
    round_constant = '0;
    for (int r = 0; r < ROUNDS; r++) begin
      if (round == 4'(r)) begin
        round_constant = y_side ? D_MONT[r][column] : C_MONT[r][column];
      end
    end
  endfunction

  // ====================================================================
  // Op intake
  // ====================================================================

  logic    hold_valid;
  logic    hold_clk;
  lin_op_t hold_op;
  logic    accept;
  logic    issue;
  logic    hold_next;

  assign accept    = op_valid & op_ready;
  assign hold_next = accept | (hold_valid & ~issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      op_ready   <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      op_ready   <= ~hold_next;
    end
  end

  mhe_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (accept | rst),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_op <= op;
  end

  // ====================================================================
  // Op table
  // ====================================================================

  // Every issued op holds an entry until its done leaves, in op order.
  // The round is used only in the A phase and is not kept.
  typedef struct packed {
    lin_kind_e           kind;
    logic [5:0]          ctx_base;
    logic                from_leaf;
    logic                src_bank;
    logic [7:0]          src_addr;
    logic                dst_bank;
    logic [7:0]          dst_addr;
    logic [TAG_BITS-1:0] tag;
  } entry_t;

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_complete;
  logic [DEPTH-1:0]      entry_set;
  entry_t                entry_op [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic                  retire;

  assign retire = entry_valid[head] & entry_complete[head];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    mhe_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    ((issue & (tail == INDEX_BITS'(k))) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.kind      <= hold_op.kind;
      stored.ctx_base  <= hold_op.ctx_base;
      stored.from_leaf <= hold_op.from_leaf;
      stored.src_bank  <= hold_op.src_bank;
      stored.src_addr  <= hold_op.src_addr;
      stored.dst_bank  <= hold_op.dst_bank;
      stored.dst_addr  <= hold_op.dst_addr;
      stored.tag       <= hold_op.tag;
    end

    assign entry_op[k] = stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[k]    <= 1'b0;
        entry_complete[k] <= 1'b0;
      end else if (issue && tail == INDEX_BITS'(k)) begin
        entry_valid[k]    <= 1'b1;
        entry_complete[k] <= 1'b0;
      end else begin
        if (retire && head == INDEX_BITS'(k)) begin
          entry_valid[k] <= 1'b0;
        end
        if (entry_set[k]) begin
          entry_complete[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= '0;
      tail       <= '0;
      done_valid <= 1'b0;
    end else begin
      if (issue) begin
        tail <= tail + 1'b1;
      end
      if (retire) begin
        head <= head + 1'b1;
      end
      done_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      done_tag <= entry_op[head].tag;
    end
  end

  // ====================================================================
  // Issue
  // ====================================================================

  logic hold_first;
  logic hold_last;
  logic hold_root;

  assign hold_first = hold_op.kind == OP_FIRST;
  assign hold_last  = hold_op.kind == OP_LAST;
  assign hold_root  = hold_op.kind == OP_ROOT;

  // Port claims of the held op
  logic [HORIZON:1] leaf_claim;
  logic [HORIZON:1] level_claim;
  logic [HORIZON:1] leaf_busy;
  logic [HORIZON:1] level_busy;
  logic [2:0]       root_delay;
  logic             root_blocked;

  always_comb begin
    root_delay   = 3'(ROOT_CHOICES);
    root_blocked = &level_busy[ROOT_CHOICES:1];
    for (int d = ROOT_CHOICES; d >= 1; d--) begin
      if (!level_busy[d]) begin
        root_delay = 3'(d);
      end
    end
  end

  always_comb begin
    leaf_claim  = '0;
    level_claim = '0;
    if (hold_first && hold_op.from_leaf) begin
      leaf_claim[FIRST_READ_LEFT]  = 1'b1;
      leaf_claim[FIRST_READ_RIGHT] = 1'b1;
    end
    if (hold_first && !hold_op.from_leaf) begin
      level_claim[FIRST_READ_LEFT]  = 1'b1;
      level_claim[FIRST_READ_RIGHT] = 1'b1;
    end
    if (hold_last && hold_op.from_leaf) begin
      leaf_claim[LAST_READ_LEFT]  = 1'b1;
      leaf_claim[LAST_READ_RIGHT] = 1'b1;
    end
    if (hold_last && !hold_op.from_leaf) begin
      level_claim[LAST_READ_LEFT]  = 1'b1;
      level_claim[LAST_READ_RIGHT] = 1'b1;
    end
    if (hold_last) begin
      level_claim[LAST_WRITE] = 1'b1;
    end
    if (hold_root) begin
      level_claim[root_delay] = 1'b1;
    end
  end

  // Level reads wait for any LAST in flight that writes the same word.
  // A LAST is complete once its write is on the port, and a read in the
  // next cycle sees the new word.
  logic [8:0]       read_word;
  logic [8:0]       read_next_word;
  logic             reads_level;
  logic [DEPTH-1:0] write_hit;
  logic             level_wait;

  assign read_word      = hold_root ? {hold_op.dst_bank, hold_op.dst_addr} : {hold_op.src_bank, hold_op.src_addr};
  assign read_next_word = {hold_op.src_bank, hold_op.src_addr + 8'd1};
  assign reads_level    = hold_root | (hold_first & ~hold_op.from_leaf);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_hit[k] = entry_valid[k] & ~entry_complete[k] & (entry_op[k].kind == OP_LAST)
                   & (({entry_op[k].dst_bank, entry_op[k].dst_addr} == read_word)
                   | (~hold_root & ({entry_op[k].dst_bank, entry_op[k].dst_addr} == read_next_word)));
    end
  end

  assign level_wait = reads_level & (|write_hit);

  // The A phase takes a new op in its last cycle
  logic       a_busy;
  logic [2:0] a_count;
  logic       a_free;
  logic       port_clash;

  assign a_free     = ~a_busy | (a_count == 3'd7);
  assign port_clash = hold_root ? root_blocked : (|(leaf_claim & leaf_busy)) | (|(level_claim & level_busy));
  assign issue      = hold_valid & ~entry_valid[tail] & ~port_clash & ~level_wait & (hold_root | a_free);

  // Reservations, bit d for the cycle d after the current one
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_busy  <= '0;
      level_busy <= '0;
    end else begin
      leaf_busy  <= {1'b0, leaf_busy[HORIZON:2]} | ({1'b0, leaf_claim[HORIZON:2]} & {HORIZON{issue}});
      level_busy <= {1'b0, level_busy[HORIZON:2]} | ({1'b0, level_claim[HORIZON:2]} & {HORIZON{issue}});
    end
  end

  // ====================================================================
  // A phase: eight cycles of reads and element commands
  // ====================================================================

  logic                  a_start;
  logic                  a_clk;
  lin_kind_e             a_kind;
  logic [5:0]            a_ctx_base;
  logic [3:0]            a_round;
  logic                  a_from_leaf;
  logic                  a_src_bank;
  logic [7:0]            a_src_addr;
  logic [INDEX_BITS-1:0] a_index;

  assign a_start = issue & ~hold_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_busy  <= 1'b0;
      a_count <= '0;
    end else if (a_start) begin
      a_busy  <= 1'b1;
      a_count <= '0;
    end else if (a_busy) begin
      a_busy  <= a_count != 3'd7;
      a_count <= a_count + 1'b1;
    end
  end

  mhe_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (a_start | rst),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  // The first pass takes the constants of round 0
  always_ff @(posedge a_clk) begin
    a_kind      <= hold_op.kind;
    a_ctx_base  <= hold_op.ctx_base;
    a_round     <= hold_first ? 4'd0 : hold_op.round;
    a_from_leaf <= hold_op.from_leaf;
    a_src_bank  <= hold_op.src_bank;
    a_src_addr  <= hold_op.src_addr;
    a_index     <= tail;
  end

  // Reads: children at counts 0 and 4, context entries at even counts
  logic       a_child_read;
  logic       a_ctx_read;
  logic [7:0] a_child_addr;

  assign a_child_read = a_busy & (a_kind == OP_FIRST) & (a_count[1:0] == 2'd0);
  assign a_ctx_read   = a_busy & (a_kind != OP_FIRST) & ~a_count[0];
  assign a_child_addr = a_src_addr + {7'd0, a_count[2]};

  // Element commands, delayed to meet the read data
  logic [2:0]            command_valid;
  logic [2:0][2:0]       command_element;
  lin_kind_e             command_kind [3];
  logic [2:0][3:0]       command_round;
  logic [2:0][INDEX_BITS-1:0] command_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= '0;
    end else begin
      command_valid <= {command_valid[1:0], a_busy};
    end
  end

  always_ff @(posedge clk) begin
    command_element <= {command_element[1:0], a_count};
    command_round   <= {command_round[1:0], a_round};
    command_index   <= {command_index[1:0], a_index};
    command_kind[0] <= a_kind;
    command_kind[1] <= command_kind[0];
    command_kind[2] <= command_kind[1];
  end

  // ====================================================================
  // Back-end requests on the leaf and level ports
  // ====================================================================

  // Re-read of the children by OP_LAST, left then right
  logic                  reread_left;
  logic                  reread_right;
  logic [INDEX_BITS-1:0] reread_index;
  logic [INDEX_BITS-1:0] reread_left_index;
  entry_t                reread_op;

  // Parent write by OP_LAST
  logic                  parent_write;
  logic [INDEX_BITS-1:0] parent_index;

  assign reread_op = entry_op[reread_right ? reread_index : reread_left_index];

  // ROOT reads, now or from the wait line. Entry j of the line drives the
  // level port j cycles from now.
  logic                                       root_now;
  logic [ROOT_CHOICES-1:1]                    root_wait;
  logic [ROOT_CHOICES-1:1][8:0]               root_wait_word;
  logic [ROOT_CHOICES-1:1][INDEX_BITS-1:0]    root_wait_index;
  logic                                       root_read;
  logic [8:0]                                 root_read_word;
  logic [INDEX_BITS-1:0]                      root_read_index;

  assign root_now        = issue & hold_root & (root_delay == 3'd1);
  assign root_read       = root_now | root_wait[1];
  assign root_read_word  = root_now ? {hold_op.dst_bank, hold_op.dst_addr} : root_wait_word[1];
  assign root_read_index = root_now ? tail : root_wait_index[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      root_wait <= '0;
    end else begin
      for (int j = 1; j < ROOT_CHOICES; j++) begin
        if (issue && hold_root && root_delay == 3'(j + 1)) begin
          root_wait[j] <= 1'b1;
        end else if (j < ROOT_CHOICES - 1) begin
          root_wait[j] <= root_wait[j + 1];
        end else begin
          root_wait[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 1; j < ROOT_CHOICES; j++) begin
      if (issue && hold_root && root_delay == 3'(j + 1)) begin
        root_wait_word[j]  <= {hold_op.dst_bank, hold_op.dst_addr};
        root_wait_index[j] <= tail;
      end else if (j < ROOT_CHOICES - 1) begin
        root_wait_word[j]  <= root_wait_word[j + 1];
        root_wait_index[j] <= root_wait_index[j + 1];
      end
    end
  end

  // ====================================================================
  // Leaf and level ports
  // ====================================================================

  logic                  leaf_child;
  logic                  leaf_reread;
  logic                  level_child;
  logic                  level_reread;
  logic [1:0]            leaf_to;
  logic [1:0]            level_to;
  logic [INDEX_BITS-1:0] level_index;

  assign leaf_child   = a_child_read & a_from_leaf;
  assign leaf_reread  = (reread_left | reread_right) & reread_op.from_leaf;
  assign level_child  = a_child_read & ~a_from_leaf;
  assign level_reread = (reread_left | reread_right) & ~reread_op.from_leaf;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_rd_en <= 1'b0;
      level_en   <= 1'b0;
      level_we   <= 1'b0;
      ctx_rd_en  <= 1'b0;
    end else begin
      leaf_rd_en <= leaf_child | leaf_reread;
      level_en   <= level_child | level_reread | root_read | parent_write;
      level_we   <= parent_write;
      ctx_rd_en  <= a_ctx_read;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_child) begin
      leaf_rd_bank <= a_src_bank;
      leaf_rd_addr <= a_child_addr;
      leaf_to      <= TO_SOURCE;
    end else begin
      leaf_rd_bank <= reread_op.src_bank;
      leaf_rd_addr <= reread_op.src_addr + {7'd0, reread_right};
      leaf_to      <= reread_right ? TO_RIGHT : TO_LEFT;
    end

    if (level_child) begin
      level_bank <= a_src_bank;
      level_addr <= a_child_addr;
      level_to   <= TO_SOURCE;
    end else if (level_reread) begin
      level_bank <= reread_op.src_bank;
      level_addr <= reread_op.src_addr + {7'd0, reread_right};
      level_to   <= reread_right ? TO_RIGHT : TO_LEFT;
    end else if (root_read) begin
      level_bank <= root_read_word[8];
      level_addr <= root_read_word[7:0];
      level_to   <= TO_ROOT;
    end else begin
      level_bank <= entry_op[parent_index].dst_bank;
      level_addr <= entry_op[parent_index].dst_addr;
      level_to   <= TO_ROOT;
    end

    level_index <= root_read_index;
    ctx_rd_addr <= a_ctx_base + {4'd0, a_count[2:1]};
  end

  // ====================================================================
  // Read data, registered in the cycle after the read
  // ====================================================================

  logic                  leaf_return;
  logic                  level_return;
  logic                  ctx_return;
  logic [1:0]            leaf_return_to;
  logic [1:0]            level_return_to;
  logic [INDEX_BITS-1:0] root_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_return  <= 1'b0;
      level_return <= 1'b0;
      ctx_return   <= 1'b0;
    end else begin
      leaf_return  <= leaf_rd_en;
      level_return <= level_en & ~level_we;
      ctx_return   <= ctx_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    leaf_return_to  <= leaf_to;
    level_return_to <= level_to;
    root_index      <= level_index;
  end

  logic source_load;
  logic left_load;
  logic right_load;
  logic root_load;
  logic left_from_leaf;
  logic right_from_leaf;
  logic source_from_leaf;

  assign source_from_leaf = leaf_return & (leaf_return_to == TO_SOURCE);
  assign left_from_leaf   = leaf_return & (leaf_return_to == TO_LEFT);
  assign right_from_leaf  = leaf_return & (leaf_return_to == TO_RIGHT);
  assign source_load      = source_from_leaf | ctx_return | (level_return & (level_return_to == TO_SOURCE));
  assign left_load        = left_from_leaf | (level_return & (level_return_to == TO_LEFT));
  assign right_load       = right_from_leaf | (level_return & (level_return_to == TO_RIGHT));
  assign root_load        = level_return & (level_return_to == TO_ROOT);

  logic         source_clk;
  logic         left_clk;
  logic         right_clk;
  logic         root_clk;
  logic [123:0] source_word;
  logic [123:0] left_word;
  logic [123:0] right_word;
  logic [123:0] root_word;

  mhe_clock_gate u_gate_source (
    .clk       (clk),
    .enable    (source_load | rst),
    .scan_en   (scan_en),
    .gated_clk (source_clk)
  );

  mhe_clock_gate u_gate_left (
    .clk       (clk),
    .enable    (left_load | rst),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  mhe_clock_gate u_gate_right (
    .clk       (clk),
    .enable    (right_load | rst),
    .scan_en   (scan_en),
    .gated_clk (right_clk)
  );

  mhe_clock_gate u_gate_root (
    .clk       (clk),
    .enable    (root_load | rst),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // A context entry fills the low 62 bits of the source word
  always_ff @(posedge source_clk) begin
    if (ctx_return) begin
      source_word[61:0] <= ctx_rd_data[61:0];
    end else if (source_from_leaf) begin
      source_word <= leaf_rd_data[123:0];
    end else begin
      source_word <= level_rdata[123:0];
    end
  end

  always_ff @(posedge left_clk) begin
    left_word <= left_from_leaf ? leaf_rd_data[123:0] : level_rdata[123:0];
  end

  always_ff @(posedge right_clk) begin
    right_word <= right_from_leaf ? leaf_rd_data[123:0] : level_rdata[123:0];
  end

  always_ff @(posedge root_clk) begin
    root_word <= level_rdata[123:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= root_load;
    end
  end

  assign root_data = {4'b0000, root_word};

  // ====================================================================
  // Element select and round constant
  // ====================================================================

  // OP_FIRST sends x0..x3 from the left child, then y0..y3 from the
  // right child. The context passes send x_i, y_i of each entry.
  logic                  select_first;
  logic [2:0]            select_element;
  logic [1:0]            select_column;
  logic                  select_y;
  logic [30:0]           select_value;
  logic [30:0]           select_constant;

  assign select_first   = command_kind[2] == OP_FIRST;
  assign select_element = command_element[2];
  assign select_column  = select_first ? select_element[1:0] : select_element[2:1];
  assign select_y       = select_first ? select_element[2] : select_element[0];

  always_comb begin
    if (select_first) begin
      select_value = source_word[31 * select_element[1:0] +: 31];
    end else if (select_element[0]) begin
      select_value = source_word[61:31];
    end else begin
      select_value = source_word[30:0];
    end
  end

  assign select_constant = (command_kind[2] == OP_LAST) ? 31'd0
                         : round_constant(command_round[2], select_column, select_y);

  logic                  element_valid;
  logic [30:0]           element_value;
  logic [30:0]           element_constant;
  logic                  element_convert;
  logic [2:0]            element_slot;
  lin_kind_e             element_kind;
  logic [INDEX_BITS-1:0] element_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= command_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    element_value    <= select_value;
    element_constant <= select_constant;
    element_convert  <= select_first;
    element_slot     <= {select_y, select_column};
    element_kind     <= command_kind[2];
    element_index    <= command_index[2];
  end

  // ====================================================================
  // Conversion, constant and fold
  // ====================================================================

  logic [30:0] input_result;

  mhe_linear_input u_input (
    .clk      (clk),
    .element  (element_value),
    .constant (element_constant),
    .convert  (element_convert),
    .result   (input_result)
  );

  logic [1:0]                 input_valid;
  logic [1:0][2:0]            input_slot;
  lin_kind_e                  input_kind [2];
  logic [1:0][INDEX_BITS-1:0] input_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= {input_valid[0], element_valid};
    end
  end

  always_ff @(posedge clk) begin
    input_slot    <= {input_slot[0], element_slot};
    input_index   <= {input_index[0], element_index};
    input_kind[0] <= element_kind;
    input_kind[1] <= input_kind[0];
  end

  // ====================================================================
  // Element registers
  // ====================================================================

  // Slots 0..3 hold x0..x3 and 4..6 hold y0..y2. y3 comes last and goes
  // with the other seven straight into the row registers, which frees
  // the slots for the next op.
  logic [6:0][30:0] slot_value;
  logic             transfer;

  assign transfer = input_valid[1] & (input_slot[1] == 3'd7);

  for (genvar s = 0; s < 7; s++) begin : g_slot
    logic        slot_clk;
    logic [30:0] stored;

    mhe_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    ((input_valid[1] & (input_slot[1] == 3'(s))) | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= input_result;
    end

    assign slot_value[s] = stored;
  end

  logic             row_clk;
  logic [3:0][30:0] row_x;
  logic [3:0][30:0] row_y;

  mhe_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (transfer | rst),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_x <= slot_value[3:0];
    row_y <= {input_result, slot_value[6:4]};
  end

  // ====================================================================
  // Rows: M rot(y)_i, then (M x)_i, for i = 0..3
  // ====================================================================

  logic                  row_busy;
  logic [2:0]            row_count;
  logic [3:0][2:0]       row_copy;
  lin_kind_e             row_kind;
  logic [INDEX_BITS-1:0] row_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_busy  <= 1'b0;
      row_count <= '0;
    end else if (transfer) begin
      row_busy  <= 1'b1;
      row_count <= '0;
    end else if (row_busy) begin
      row_busy  <= row_count != 3'd7;
      row_count <= row_count + 1'b1;
    end
  end

  // Copies of the count, one per operand of the row unit
  for (genvar j = 0; j < 4; j++) begin : g_row_copy
    always_ff @(posedge clk) begin
      if (rst || transfer) begin
        row_copy[j] <= '0;
      end else if (row_busy) begin
        row_copy[j] <= row_copy[j] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      row_kind  <= input_kind[1];
      row_index <= input_index[1];
    end
  end

  logic [30:0] row_result;

  mhe_linear_row u_row (
    .clk    (clk),
    .x      (row_x),
    .y      (row_y),
    .count  (row_copy),
    .result (row_result)
  );

  logic [2:0]                 rows_valid;
  logic [2:0][2:0]            rows_count;
  lin_kind_e                  rows_kind [3];
  logic [2:0][INDEX_BITS-1:0] rows_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= '0;
    end else begin
      rows_valid <= {rows_valid[1:0], row_busy};
    end
  end

  always_ff @(posedge clk) begin
    rows_count   <= {rows_count[1:0], row_count};
    rows_index   <= {rows_index[1:0], row_index};
    rows_kind[0] <= row_kind;
    rows_kind[1] <= rows_kind[0];
    rows_kind[2] <= rows_kind[1];
  end

  // ====================================================================
  // Mix and context write
  // ====================================================================

  logic                  mix_valid;
  logic [1:0]            mix_column;
  lin_kind_e             mix_kind;
  logic [INDEX_BITS-1:0] mix_index;
  logic [30:0]           y_row_value;
  logic [30:0]           x_mixed;
  logic [30:0]           y_mixed;
  logic [30:0]           mix_x;
  logic [30:0]           mix_y;

  assign mix_valid  = rows_valid[2] & rows_count[2][0];
  assign mix_column = rows_count[2][2:1];
  assign mix_kind   = rows_kind[2];
  assign mix_index  = rows_index[2];

  always_ff @(posedge clk) begin
    y_row_value <= row_result;
  end

  mhe_linear_mix u_mix (
    .x_row   (row_result),
    .y_row   (y_row_value),
    .x_mixed (x_mixed),
    .y_mixed (y_mixed)
  );

  always_ff @(posedge clk) begin
    mix_x       <= x_mixed;
    mix_y       <= y_mixed;
    ctx_wr_addr <= entry_op[mix_index].ctx_base + {4'd0, mix_column};
  end

  assign ctx_wr_data = {2'b00, mix_y, mix_x};

  logic mix_to_ctx;

  assign mix_to_ctx = mix_valid & (mix_kind != OP_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_wr_en <= 1'b0;
    end else begin
      ctx_wr_en <= mix_to_ctx;
    end
  end

  // ====================================================================
  // OP_LAST: X + Y out of Montgomery form, plus both children
  // ====================================================================

  logic                  mix_to_jive;
  logic                  mixed_valid;
  logic [1:0]            mixed_column;
  logic [INDEX_BITS-1:0] mixed_index;
  logic                  sum_valid;
  logic [1:0]            sum_column;
  logic [INDEX_BITS-1:0] sum_index;
  logic [31:0]           sum_value;

  assign mix_to_jive = mix_valid & (mix_kind == OP_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      mixed_valid  <= 1'b0;
      sum_valid    <= 1'b0;
      reread_right <= 1'b0;
    end else begin
      mixed_valid  <= mix_to_jive;
      sum_valid    <= mixed_valid;
      reread_right <= reread_left;
    end
  end

  always_ff @(posedge clk) begin
    mixed_column <= mix_column;
    mixed_index  <= mix_index;
    sum_column   <= mixed_column;
    sum_index    <= mixed_index;
    sum_value    <= 32'(mix_x) + 32'(mix_y);
    reread_index <= reread_left_index;
  end

  // The children are read again while column 0 is mixed
  assign reread_left       = mix_to_jive & (mix_column == 2'd0);
  assign reread_left_index = mix_index;

  logic [30:0] plain_value;

  mhe_linear_from_mont u_from_mont (
    .clk    (clk),
    .value  (sum_value),
    .result (plain_value)
  );

  logic [1:0]                 plain_valid;
  logic [1:0][1:0]            plain_column;
  logic [1:0][INDEX_BITS-1:0] plain_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      plain_valid <= '0;
    end else begin
      plain_valid <= {plain_valid[0], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    plain_column <= {plain_column[0], sum_column};
    plain_index  <= {plain_index[0], sum_index};
  end

  logic                  jive_valid;
  logic [1:0]            jive_column;
  logic [INDEX_BITS-1:0] jive_index;
  logic [34:0]           jive_sum;
  logic [30:0]           jive_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      jive_valid <= 1'b0;
    end else begin
      jive_valid <= plain_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    jive_column <= plain_column[1];
    jive_index  <= plain_index[1];
    jive_sum    <= 35'(plain_value)
                 + 35'(left_word[31 * plain_column[1] +: 31])
                 + 35'(right_word[31 * plain_column[1] +: 31]);
  end

  mhe_linear_reduce u_jive_reduce (
    .value  (jive_sum),
    .result (jive_result)
  );

  logic [3:0][30:0] parent;

  for (genvar c = 0; c < 4; c++) begin : g_parent
    logic        parent_clk;
    logic [30:0] stored;

    mhe_clock_gate u_gate_parent (
      .clk       (clk),
      .enable    ((jive_valid & (jive_column == 2'(c))) | rst),
      .scan_en   (scan_en),
      .gated_clk (parent_clk)
    );

    always_ff @(posedge parent_clk) begin
      stored <= jive_result;
    end

    assign parent[c] = stored;
  end

  assign parent_write = jive_valid & (jive_column == 2'd3);
  assign parent_index = jive_index;
  assign level_wdata  = {4'b0000, parent};

  // ====================================================================
  // Completion
  // ====================================================================

  // FIRST and MIDDLE complete with their last context write, LAST with
  // its parent write and ROOT with its word on root_data
  always_comb begin
    entry_set = '0;
    if (mix_to_ctx && mix_column == 2'd3) begin
      entry_set[mix_index] = 1'b1;
    end
    if (parent_write) begin
      entry_set[parent_index] = 1'b1;
    end
    if (root_load) begin
      entry_set[root_index] = 1'b1;
    end
  end

endmodule
