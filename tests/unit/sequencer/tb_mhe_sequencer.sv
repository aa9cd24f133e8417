// ----------------------------------------------------------------------
// tb_mhe_sequencer.sv    Unit testbench of the sequencer
// ----------------------------------------------------------------------

module tb_mhe_sequencer;
  import mhe_pkg::*;

  localparam int SLOT_COUNT = 4 * LANES;

  // ====================================================================
  // Clock, reset and ports
  // ====================================================================

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   run = 1'b0;
  logic [3:0]             size = 4'd8;

  logic                   leaf_accept;
  logic                   leaf_bank;
  logic [7:0]             leaf_addr;
  logic                   leaf_written;
  logic                   leaf_held = 1'b0;
  logic                   port_ready = 1'b0;
  logic [2:0]             leaf_limit;

  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0]       lane_group;
  logic [LANES-1:0][1:0]  lane_hashes;

  logic                   op_valid;
  logic                   op_ready = 1'b0;
  lin_op_t                op;

  logic                   done_valid = 1'b0;
  logic [TAG_BITS-1:0]    done_tag = '0;

  logic                   root_taken = 1'b0;
  logic                   busy;

  logic                   source_valid = 1'b0;
  logic                   leaf_valid = 1'b0;
  logic                   write_ready = 1'b0;

  always #1 clk = !clk;

  assign leaf_written = leaf_accept && leaf_valid && write_ready;

  mhe_sequencer u_dut (.*);

  // ====================================================================
  // Reporting
  // ====================================================================

  int      errors = 0;
  longint  cycle = -1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // ====================================================================
  // Reference hash
  // ====================================================================

  // A stand-in for the compression: it follows which children meet in
  // which parent, not the field arithmetic of the linear layer and lanes.

  function automatic longint unsigned mix(input longint unsigned value);
    longint unsigned x;
    x = value;
    x = x ^ (x >> 31);
    x = x * 64'h7fb5d329728ea185;
    x = x ^ (x >> 27);
    x = x * 64'h81dadef4bc2dd44d;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic longint unsigned compress(input longint unsigned left, input longint unsigned right);
    return mix(left ^ mix(right + 64'h9e3779b97f4a7c15));
  endfunction

  function automatic longint unsigned tree_root(input longint unsigned values [$]);
    longint unsigned layer [$];
    longint unsigned upper [$];
    layer = values;
    while (layer.size() > 1) begin
      upper = {};
      for (int i = 0; i < layer.size(); i += 2) begin
        upper.push_back(compress(layer[i], layer[i + 1]));
      end
      layer = upper;
    end
    return layer[0];
  endfunction

  function automatic longint node_key(input int fill_id, input int level, input int index);
    return longint'(fill_id) * 4096 + longint'(level) * 256 + longint'(index);
  endfunction

  // ====================================================================
  // Model state
  // ====================================================================

  typedef struct {
    bit               written;
    int               fill_id;
    int               level;
    int               index;
    longint unsigned  value;
  } entry_t;

  typedef struct {
    bit  active;
    bit  closed;
    bit  sticky;
    int  size;
    int  leaves;
    int  subtrees;
    int  roots_taken;
    int  fill_id;
  } fill_t;

  typedef struct {
    bit               busy;
    int               fill_id;
    int               level;
    int               index;
    longint unsigned  left;
    longint unsigned  right;
    int               linear_rounds;
    int               flystel;
    bit               input_fresh;
    longint           input_cycle;
    bit               result_fresh;
    longint           result_cycle;
  } hash_t;

  typedef struct {
    longint unsigned  value;
    int               fill_id;
    int               subtree;
  } root_t;

  bit               reset_seen;

  entry_t           leaf_memory  [2][256];
  entry_t           level_memory [2][256];
  fill_t            fills [2];
  int               load_slot;
  bit [1:0]         retire_next;
  int               sampled_size;
  bit               run_seen;
  int               next_fill_id = 0;
  int               case_first_fill = 0;
  bit               case_open = 1'b0;
  int               roots_before = 0;

  bit               model_accept;
  int               model_target;
  int               model_addr;
  bit               model_new;

  int               fill_slot_of  [int];
  int               fill_size_of  [int];
  int               nodes_done    [int];
  int               next_issue    [longint];
  bit               node_issued   [longint];
  bit               node_done     [longint];

  longint unsigned  subtree_values [$];
  root_t            expected_for_op [$];
  root_t            expected_for_dout [$];

  hash_t            hashes [SLOT_COUNT];

  longint           leaf_sequence = 0;
  int               leaves_to_send = 0;
  int               source_rate = 1000;
  int               write_percent = 100;

  // Input port
  localparam int    NO_LIMIT = 1 << 20;

  int               port_words = 0;
  bit               port_pop_last = 1'b0;
  int               port_drop_percent = 0;
  bit               port_idle_now;
  bit               port_held_now;
  int               expected_limit = 0;
  longint           run_change_cycle = 0;
  int               limit_checks = 0;

  // Linear layer
  lin_op_t          op_queue [$];
  bit               linear_busy;
  int               linear_left;
  lin_op_t          linear_op;
  root_t            linear_result;
  int               linear_level;
  int               linear_index;
  int               linear_bank;
  int               linear_addr;
  int               occupancy_min = 1;
  int               occupancy_max = 20;
  int               linear_depth = 1;
  int               ready_percent = 100;
  int               ops_accepted = 0;

  // Root output
  root_t            dout_queue [$];
  int               roots_out = 0;
  bit               take_enable = 1'b1;
  int               take_percent = 100;
  longint           root_cycles [$];
  int               root_starts [$];
  int               roots_total = 0;

  // Lanes
  bit               phase_known;
  longint           phase;
  int               group_offset;
  int               starts = 0;
  bit               strict_boundary = 1'b1;

  // ====================================================================
  // Fill rules
  // ====================================================================

  function automatic bit fill_open(input int slot);
    return fills[slot].active && !fills[slot].closed;
  endfunction

  // A fill stopped by RUN closes once the port is shut and empty
  function automatic bit fill_end(input int slot, input bit run_now, input bit port_idle);
    int n;
    n = 1 << fills[slot].size;
    return fill_open(slot) && (fills[slot].leaves == 256
           || (fills[slot].leaves % n == 0 && (fills[slot].sticky || !run_now) && port_idle));
  endfunction

  // A word held at the port starts the next fill even with run low
  task automatic predict_accept(input bit port_held);
    int target;
    if (fill_open(load_slot) && fills[load_slot].leaves != 256) begin
      model_accept = 1'b1;
      model_target = load_slot;
      model_addr   = fills[load_slot].leaves;
      model_new    = 1'b0;
    end else begin
      target       = fill_open(load_slot) ? 1 - load_slot : load_slot;
      model_accept = (run_seen || port_held) && !fills[target].active;
      model_target = target;
      model_addr   = 0;
      model_new    = 1'b1;
    end
  endtask

  // Leaves the core still takes before loading stops
  function automatic int model_room(input bit run_last, input bit run_now);
    int slot;
    int n;
    int rest;
    slot = load_slot;
    if (fill_open(slot)) begin
      n    = 1 << fills[slot].size;
      rest = fills[slot].leaves % n;
      if (fills[slot].sticky || !run_last || !run_now) begin
        return rest == 0 ? 0 : n - rest;
      end
      if (fills[1 - slot].active) begin
        return 256 - fills[slot].leaves;
      end
      return NO_LIMIT;
    end
    return run_now && !fills[slot].active ? NO_LIMIT : 0;
  endfunction

  task automatic clear_model();
    for (int b = 0; b < 2; b++) begin
      fills[b] = '{default: 0};
      for (int a = 0; a < 256; a++) begin
        leaf_memory[b][a]  = '{default: 0};
        level_memory[b][a] = '{default: 0};
      end
    end
    for (int s = 0; s < SLOT_COUNT; s++) begin
      hashes[s] = '{default: 0};
    end
    load_slot    = 0;
    retire_next  = '0;
    sampled_size = SIZE_RESET;
    run_seen     = 1'b0;
    model_accept = 1'b0;
    subtree_values.delete();
    expected_for_op.delete();
    expected_for_dout.delete();
    op_queue.delete();
    dout_queue.delete();
    linear_busy    = 1'b0;
    roots_out      = 0;
    leaves_to_send = 0;
    phase_known    = 1'b0;
    port_words     = 0;
    port_pop_last  = 1'b0;
    expected_limit = 0;
    port_ready    <= 1'b0;
    leaf_valid    <= 1'b0;
    leaf_held     <= 1'b0;
  endtask

  task automatic retire_fill(input int slot);
    int fill_id;
    int expected;
    fill_id  = fills[slot].fill_id;
    expected = fills[slot].subtrees * ((1 << fills[slot].size) - 1);
    if (nodes_done[fill_id] != expected) begin
      fail($sformatf("fill %0d retired with %0d of %0d nodes done", fill_id, nodes_done[fill_id], expected));
    end
    fills[slot].active = 1'b0;
  endtask

  task automatic write_leaf();
    int               slot;
    int               n;
    longint unsigned  value;
    entry_t           entry;

    if (leaf_bank != 1'(model_target) || int'(leaf_addr) != model_addr) begin
      fail($sformatf("leaf to bank %0d address %0d, expected %0d/%0d", leaf_bank, leaf_addr,
                     model_target, model_addr));
    end

    slot = model_target;
    if (model_new) begin
      fills[slot]            = '{default: 0};
      fills[slot].active     = 1'b1;
      fills[slot].size       = sampled_size;
      fills[slot].fill_id    = next_fill_id;
      fill_slot_of[next_fill_id] = slot;
      fill_size_of[next_fill_id] = sampled_size;
      nodes_done[next_fill_id]   = 0;
      next_fill_id++;
      subtree_values.delete();
    end

    value = mix(64'(leaf_sequence) ^ 64'h5151_0000_0000_0000);
    leaf_sequence++;

    entry = leaf_memory[slot][model_addr];
    if (entry.written) begin
      fail($sformatf("leaf bank %0d address %0d overwritten before its last read", slot, model_addr));
    end
    leaf_memory[slot][model_addr] = '{1'b1, fills[slot].fill_id, 0, model_addr, value};

    fills[slot].leaves++;
    subtree_values.push_back(value);
    n = 1 << fills[slot].size;
    if (fills[slot].leaves % n == 0) begin
      expected_for_op.push_back('{tree_root(subtree_values), fills[slot].fill_id, fills[slot].subtrees});
      expected_for_dout.push_back('{tree_root(subtree_values), fills[slot].fill_id, fills[slot].subtrees});
      fills[slot].subtrees++;
      subtree_values.delete();
    end
  endtask

  task automatic step_fill();
    bit  open_now;
    bit  end_now;
    int  slot;

    if (leaf_accept !== model_accept) begin
      fail($sformatf("leaf_accept %0b, expected %0b", leaf_accept, model_accept));
    end

    slot     = load_slot;
    open_now = fill_open(slot);
    end_now  = fill_end(slot, run_seen, port_idle_now);

    // A drained fill leaves flight one cycle later
    for (int b = 0; b < 2; b++) begin
      if (retire_next[b]) begin
        retire_fill(b);
        retire_next[b] = 1'b0;
      end else begin
        retire_next[b] = fills[b].active && fills[b].closed && fills[b].roots_taken == fills[b].subtrees;
      end
    end

    if (leaf_written) begin
      write_leaf();
    end

    if (end_now) begin
      fills[slot].closed = 1'b1;
      load_slot = 1 - slot;
    end else if (open_now && !run_seen) begin
      fills[slot].sticky = 1'b1;
    end

    if (run && !run_seen) begin
      sampled_size = size;
    end
    if (run != run_seen) begin
      run_change_cycle = cycle;
    end
    run_seen = run;
  endtask

  // ====================================================================
  // Lanes
  // ====================================================================

  function automatic bit op_pending(input int slot);
    if (op_valid && op.kind != OP_ROOT && int'(op.ctx_base[5:2]) == slot) begin
      return 1'b1;
    end
    if (linear_busy && linear_op.kind != OP_ROOT && int'(linear_op.ctx_base[5:2]) == slot) begin
      return 1'b1;
    end
    foreach (op_queue[i]) begin
      if (op_queue[i].kind != OP_ROOT && int'(op_queue[i].ctx_base[5:2]) == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic step_lanes();
    longint  offset;
    longint  frame;
    int      group;
    int      slot;

    for (int k = 0; k < LANES; k++) begin
      if (lane_start[k] && !phase_known) begin
        phase_known  = 1'b1;
        phase        = (cycle - LANE_OFFSET * k) % FRAME;
        group_offset = (int'(lane_group[k]) + int'(((cycle - LANE_OFFSET * k - phase) / FRAME) % 2)) % 2;
      end
    end
    if (!phase_known) begin
      return;
    end

    for (int k = 0; k < LANES; k++) begin
      offset = cycle - LANE_OFFSET * k - phase;
      if (offset % FRAME != 0) begin
        if (lane_start[k]) begin
          fail($sformatf("lane %0d started off its boundary", k));
        end
        continue;
      end
      frame = offset / FRAME;
      group = int'((frame + group_offset) % 2);

      if (lane_start[k]) begin
        if (int'(lane_group[k]) != group) begin
          fail($sformatf("lane %0d started group %0d in a frame of group %0d", k, lane_group[k], group));
        end
        if (lane_hashes[k] == 2'b00) begin
          fail($sformatf("lane %0d started with no hashes", k));
        end
      end

      for (int h = 0; h < 2; h++) begin
        slot = 4 * k + 2 * group + h;
        if (lane_start[k] && lane_hashes[k][h]) begin
          starts++;
          if (!hashes[slot].busy || !hashes[slot].input_fresh || hashes[slot].input_cycle > cycle) begin
            fail($sformatf("slot %0d started without a finished linear op", slot));
          end else if (hashes[slot].linear_rounds != hashes[slot].flystel) begin
            fail($sformatf("slot %0d ran Flystel twice without a linear op", slot));
          end
          hashes[slot].flystel++;
          hashes[slot].input_fresh  = 1'b0;
          hashes[slot].result_fresh = 1'b1;
          hashes[slot].result_cycle = cycle + FRAME + RESULT_READY;
          if (hashes[slot].flystel > ROUNDS) begin
            fail($sformatf("slot %0d ran Flystel %0d times", slot, hashes[slot].flystel));
          end
        end else if (strict_boundary && (hashes[slot].busy || op_pending(slot))) begin
          fail($sformatf("slot %0d not started at the boundary of lane %0d", slot, k));
        end
      end
    end
  endtask

  // ====================================================================
  // Linear layer
  // ====================================================================

  function automatic int op_slot(input lin_op_t item);
    if (item.ctx_base[1:0] != 2'b00 || int'(item.ctx_base[5:2]) >= SLOT_COUNT) begin
      fail($sformatf("bad ctx_base %0h", item.ctx_base));
      return 0;
    end
    return int'(item.ctx_base[5:2]);
  endfunction

  task automatic start_first(input lin_op_t item);
    int      slot;
    entry_t  left;
    entry_t  right;
    int      level;
    int      index;
    int      fill_id;
    int      fill_slot;
    longint  key;

    slot = op_slot(item);
    if (item.round != 4'd0) begin
      fail($sformatf("FIRST with round %0d", item.round));
    end
    if (hashes[slot].busy) begin
      fail($sformatf("FIRST into busy slot %0d", slot));
    end
    if (item.src_addr[0]) begin
      fail("FIRST with an odd child address");
    end

    if (item.from_leaf) begin
      left  = leaf_memory[item.src_bank][item.src_addr];
      right = leaf_memory[item.src_bank][item.src_addr + 8'd1];
    end else begin
      left  = level_memory[item.src_bank][item.src_addr];
      right = level_memory[item.src_bank][item.src_addr + 8'd1];
    end
    if (!left.written || !right.written) begin
      fail($sformatf("FIRST reads a child before its write (leaf %0b bank %0d address %0d)",
                     item.from_leaf, item.src_bank, item.src_addr));
      return;
    end
    if (left.fill_id != right.fill_id || left.level != right.level || left.index % 2 != 0
        || right.index != left.index + 1) begin
      fail("FIRST children are not a pair");
      return;
    end

    level     = left.level + 1;
    index     = left.index / 2;
    fill_id   = left.fill_id;
    fill_slot = fill_slot_of[fill_id];

    if (item.from_leaf != (level == 1)) begin
      fail("FIRST source kind");
    end
    if (level == 1) begin
      if (int'(item.src_bank) != fill_slot || int'(item.src_addr) != 2 * index) begin
        fail("FIRST leaf address");
      end
    end else begin
      if (int'(item.src_bank) != 1 - (level - 1) % 2 || int'(item.src_addr) != fill_slot * 128 + 2 * index) begin
        fail("FIRST child address");
      end
    end
    if (int'(item.dst_bank) != 1 - level % 2 || int'(item.dst_addr) != fill_slot * 128 + index) begin
      fail("FIRST parent address");
    end
    if (level > fill_size_of[fill_id]) begin
      fail($sformatf("FIRST of a level %0d node in a fill of size %0d", level, fill_size_of[fill_id]));
    end

    key = node_key(fill_id, level, index);
    if (node_issued.exists(key)) begin
      fail($sformatf("node %0d/%0d/%0d issued twice", fill_id, level, index));
    end
    node_issued[key] = 1'b1;
    if (!next_issue.exists(node_key(fill_id, level, 0))) begin
      next_issue[node_key(fill_id, level, 0)] = 0;
    end
    if (next_issue[node_key(fill_id, level, 0)] != index) begin
      fail($sformatf("level %0d node %0d issued out of order", level, index));
    end
    next_issue[node_key(fill_id, level, 0)] = index + 1;
    if (level > 1) begin
      for (int m = 0; m <= 2 * index + 1; m++) begin
        if (!node_done.exists(node_key(fill_id, level - 1, m))) begin
          fail($sformatf("node %0d/%0d issued before level %0d node %0d finished", level, index, level - 1, m));
          break;
        end
      end
    end

    hashes[slot]               = '{default: 0};
    hashes[slot].busy          = 1'b1;
    hashes[slot].fill_id       = fill_id;
    hashes[slot].level         = level;
    hashes[slot].index         = index;
    hashes[slot].left          = left.value;
    hashes[slot].right         = right.value;
    hashes[slot].linear_rounds = -1;
  endtask

  task automatic start_middle(input lin_op_t item, input longint now);
    int slot;
    slot = op_slot(item);
    if (!hashes[slot].busy) begin
      fail($sformatf("MIDDLE on free slot %0d", slot));
      return;
    end
    if (item.round < 4'd1 || item.round >= 4'(ROUNDS) || int'(item.round) != hashes[slot].flystel
        || hashes[slot].linear_rounds != int'(item.round) - 1) begin
      fail($sformatf("MIDDLE round %0d on slot %0d after %0d Flystel frames", item.round, slot,
                     hashes[slot].flystel));
    end
    if (!hashes[slot].result_fresh || now < hashes[slot].result_cycle) begin
      fail($sformatf("MIDDLE reads results of slot %0d before they are written", slot));
    end
    hashes[slot].result_fresh = 1'b0;
  endtask

  task automatic start_last(input lin_op_t item, input longint now);
    int      slot;
    int      level;
    int      index;
    int      fill_slot;
    entry_t  left;
    entry_t  right;

    slot = op_slot(item);
    if (!hashes[slot].busy) begin
      fail($sformatf("LAST on free slot %0d", slot));
      return;
    end
    if (hashes[slot].flystel != ROUNDS || hashes[slot].linear_rounds != ROUNDS - 1) begin
      fail($sformatf("LAST on slot %0d after %0d Flystel frames", slot, hashes[slot].flystel));
    end
    if (!hashes[slot].result_fresh || now < hashes[slot].result_cycle) begin
      fail($sformatf("LAST reads results of slot %0d before they are written", slot));
    end

    level     = hashes[slot].level;
    index     = hashes[slot].index;
    fill_slot = fill_slot_of[hashes[slot].fill_id];
    if (item.from_leaf != (level == 1)
        || (level == 1 && (int'(item.src_bank) != fill_slot || int'(item.src_addr) != 2 * index))
        || (level > 1 && (int'(item.src_bank) != 1 - (level - 1) % 2
                          || int'(item.src_addr) != fill_slot * 128 + 2 * index))
        || int'(item.dst_bank) != 1 - level % 2 || int'(item.dst_addr) != fill_slot * 128 + index) begin
      fail($sformatf("LAST addresses of node %0d/%0d", level, index));
    end

    if (item.from_leaf) begin
      left  = leaf_memory[item.src_bank][item.src_addr];
      right = leaf_memory[item.src_bank][item.src_addr + 8'd1];
    end else begin
      left  = level_memory[item.src_bank][item.src_addr];
      right = level_memory[item.src_bank][item.src_addr + 8'd1];
    end
    if (!left.written || !right.written || left.value != hashes[slot].left || right.value != hashes[slot].right) begin
      fail($sformatf("children of node %0d/%0d changed before its LAST", level, index));
    end
    if (item.from_leaf) begin
      leaf_memory[item.src_bank][item.src_addr].written        = 1'b0;
      leaf_memory[item.src_bank][item.src_addr + 8'd1].written = 1'b0;
    end else begin
      level_memory[item.src_bank][item.src_addr].written        = 1'b0;
      level_memory[item.src_bank][item.src_addr + 8'd1].written = 1'b0;
    end

    linear_result = '{compress(hashes[slot].left, hashes[slot].right), hashes[slot].fill_id, index};
    linear_bank   = 1 - level % 2;
    linear_addr   = fill_slot * 128 + index;
    linear_level  = level;
    linear_index  = index;
    hashes[slot].busy         = 1'b0;
    hashes[slot].result_fresh = 1'b0;
  endtask

  task automatic start_root(input lin_op_t item);
    entry_t  entry;
    root_t   expected;

    entry = level_memory[item.dst_bank][item.dst_addr];
    if (!entry.written) begin
      fail($sformatf("ROOT reads bank %0d address %0d before its write", item.dst_bank, item.dst_addr));
      return;
    end
    if (expected_for_op.size() == 0) begin
      fail("ROOT with no subtree complete");
      return;
    end
    expected = expected_for_op.pop_front();
    if (entry.level != fill_size_of[entry.fill_id] || entry.fill_id != expected.fill_id
        || entry.index != expected.subtree || entry.value != expected.value) begin
      fail($sformatf("ROOT of fill %0d level %0d node %0d, expected fill %0d subtree %0d",
                     entry.fill_id, entry.level, entry.index, expected.fill_id, expected.subtree));
    end
    level_memory[item.dst_bank][item.dst_addr].written = 1'b0;
    linear_result = '{entry.value, entry.fill_id, entry.index};
  endtask

  task automatic start_op(input lin_op_t item);
    linear_op = item;
    unique case (item.kind)
      OP_FIRST:  start_first(item);
      OP_MIDDLE: start_middle(item, cycle + 1);
      OP_LAST:   start_last(item, cycle + 1);
      default:   start_root(item);
    endcase
    if (item.kind == OP_ROOT) begin
      linear_left = $urandom_range(1, 4);
    end else begin
      linear_left = $urandom_range(occupancy_min, occupancy_max);
    end
    linear_busy = 1'b1;
  endtask

  task automatic finish_op();
    int      slot;
    int      level;
    int      index;
    entry_t  entry;

    slot = int'(linear_op.ctx_base[5:2]);
    unique case (linear_op.kind)
      OP_FIRST: begin
        hashes[slot].linear_rounds = 0;
        hashes[slot].input_fresh   = 1'b1;
        hashes[slot].input_cycle   = cycle + 1;
      end
      OP_MIDDLE: begin
        hashes[slot].linear_rounds = int'(linear_op.round);
        hashes[slot].input_fresh   = 1'b1;
        hashes[slot].input_cycle   = cycle + 1;
      end
      OP_LAST: begin
        level = linear_level;
        index = linear_index;
        entry = level_memory[linear_bank][linear_addr];
        if (entry.written) begin
          fail($sformatf("level bank %0d address %0d overwritten before its read", linear_bank, linear_addr));
        end
        level_memory[linear_bank][linear_addr] = '{1'b1, linear_result.fill_id, level, index, linear_result.value};
        node_done[node_key(linear_result.fill_id, level, index)] = 1'b1;
        nodes_done[linear_result.fill_id]++;
      end
      default: begin
        dout_queue.push_back(linear_result);
      end
    endcase
    done_valid <= 1'b1;
    done_tag   <= linear_op.tag;
    linear_busy = 1'b0;
  endtask

  task automatic step_linear();
    lin_op_t head;

    done_valid <= 1'b0;

    if (op_valid && op_ready) begin
      op_queue.push_back(op);
      ops_accepted++;
      if (op.kind == OP_ROOT) begin
        roots_out++;
        if (roots_out > 3) begin
          fail("more than three roots issued and not taken");
        end
      end
    end

    if (linear_busy) begin
      linear_left--;
      if (linear_left == 0) begin
        finish_op();
      end
    end
    if (!linear_busy && op_queue.size() != 0) begin
      head = op_queue.pop_front();
      start_op(head);
    end

    op_ready <= op_queue.size() + int'(linear_busy) < linear_depth && $urandom_range(0, 99) < ready_percent;
  endtask

  // ====================================================================
  // Root output and leaf source
  // ====================================================================

  task automatic step_dout();
    root_t  taken;
    root_t  expected;

    if (root_taken) begin
      taken = dout_queue.pop_front();
      roots_out--;
      roots_total++;
      root_cycles.push_back(cycle);
      root_starts.push_back(starts);
      if (expected_for_dout.size() == 0) begin
        fail("root with no subtree complete");
      end else begin
        expected = expected_for_dout.pop_front();
        if (taken.value != expected.value || taken.fill_id != expected.fill_id || taken.subtree != expected.subtree) begin
          fail($sformatf("root of fill %0d subtree %0d, expected fill %0d subtree %0d", taken.fill_id,
                         taken.subtree, expected.fill_id, expected.subtree));
        end
      end
      fills[fill_slot_of[taken.fill_id]].roots_taken++;
    end

    root_taken <= take_enable && dout_queue.size() > 0 && $urandom_range(0, 99) < take_percent;
  endtask

  task automatic step_source();
    source_valid <= leaves_to_send > 0 && $urandom_range(0, 999) < source_rate;
    write_ready  <= $urandom_range(0, 99) < write_percent;
  endtask

  // The limit is registered from the state of the cycle before
  task automatic check_limit();
    if (int'(leaf_limit) != expected_limit) begin
      fail($sformatf("leaf_limit %0d, expected %0d", leaf_limit, expected_limit));
    end
    expected_limit = model_room(run_seen, run);
    if (expected_limit > 7) begin
      expected_limit = 7;
    end
  endtask

  task automatic check_busy();
    if ((subtree_values.size() != 0 || expected_for_dout.size() != 0) && !busy) begin
      fail("busy low with a subtree or root in flight");
    end
  endtask

  // Port as the digest input port behaves: a word taken at an edge can
  // be written from the next cycle, and ready counts words held, a word
  // possibly being taken and the last write against the limit.
  task automatic step_port();
    bit  take;
    int  room;
    take = source_valid && port_ready;
    if (take) begin
      leaves_to_send--;
    end
    port_ready <= port_words + int'(port_ready) + int'(port_pop_last) < int'(leaf_limit)
                  && port_words + int'(port_ready) - int'(leaf_written) < 3
                  && $urandom_range(0, 99) >= port_drop_percent;
    port_words    = port_words + int'(take) - int'(leaf_written);
    port_pop_last = leaf_written;
    leaf_valid   <= port_words - int'(take) > 0;
    leaf_held    <= port_words > 0;

    // Once run is settled every word taken fits in what the core takes
    if (take && cycle - run_change_cycle >= 4) begin
      room = model_room(run_seen, run);
      limit_checks++;
      if (port_words > room) begin
        fail($sformatf("%0d words held at the port with room for %0d", port_words, room));
      end
    end
  endtask

  // ====================================================================
  // Cycle step
  // ====================================================================

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (reset_seen && (leaf_accept || op_valid || |lane_start || busy)) begin
        fail("outputs active during reset");
      end
      reset_seen = 1'b1;
      clear_model();
      source_valid <= 1'b0;
      op_ready     <= 1'b0;
      done_valid   <= 1'b0;
      root_taken   <= 1'b0;
    end else begin
      reset_seen = 1'b0;
      check_limit();
      check_busy();
      port_idle_now = !port_ready && port_words == 0;
      port_held_now = port_words != 0;
      step_lanes();
      step_fill();
      step_dout();
      step_linear();
      step_port();
      step_source();
      predict_accept(port_held_now);
    end
  end

  // ====================================================================
  // Scenarios
  // ====================================================================

  task automatic reset_core();
    @(negedge clk);
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic set_run(input bit value);
    @(negedge clk);
    run = value;
  endtask

  task automatic set_size(input int value);
    @(negedge clk);
    size = 4'(value);
  endtask

  task automatic send_leaves(input int count);
    @(negedge clk);
    leaves_to_send += count;
  endtask

  task automatic wait_leaves_sent(input longint limit);
    longint start;
    start = cycle;
    while (leaves_to_send != 0 || port_words != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("leaves not taken after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_roots(input longint limit);
    longint start;
    start = cycle;
    while (leaves_to_send != 0 || port_words != 0 || expected_for_dout.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d roots missing after %0d cycles", expected_for_dout.size(), limit));
        return;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic end_case();
    longint start;
    case_open = 1'b0;
    set_run(1'b0);
    start = cycle;
    while (busy || expected_for_dout.size() != 0) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail("busy still high with every root out and run low");
        return;
      end
    end
  endtask

  task automatic defaults();
    occupancy_min  = 1;
    occupancy_max  = 20;
    linear_depth   = 1;
    ready_percent  = 100;
    source_rate    = 1000;
    write_percent  = 100;
    take_enable    = 1'b1;
    take_percent   = 100;
    port_drop_percent = 0;
  endtask

  task automatic begin_case(input string name);
    if (case_open) begin
      end_case();
    end
    case_open = 1'b1;
    $display("case %s", name);
    defaults();
    set_run(1'b0);
    reset_core();
    root_cycles.delete();
    root_starts.delete();
    case_first_fill = next_fill_id;
    roots_before    = roots_total;
  endtask

  task automatic report_rate(input string name, input int leaves_per_subtree, input int limit);
    longint  cycles;
    int      compressions;
    real     rate;
    real     occupancy;
    if (root_cycles.size() < 2) begin
      fail($sformatf("%s: too few roots to measure", name));
      return;
    end
    cycles       = root_cycles[root_cycles.size() - 1] - root_cycles[0];
    compressions = (root_cycles.size() - 1) * (leaves_per_subtree - 1);
    rate         = real'(cycles) / real'(compressions);
    occupancy    = 100.0 * real'(root_starts[root_starts.size() - 1] - root_starts[0])
                   / (real'(cycles) / real'(FRAME) * 2.0 * real'(LANES));
    $display("rate %-32s lanes %0d  %0d cycles / %0d compressions = %.1f cycles per compression, lanes %.1f%% busy",
             name, LANES, cycles, compressions, rate, occupancy);
    if (limit > 0 && rate > real'(limit)) begin
      fail($sformatf("%s: %.1f cycles per compression, limit %0d", name, rate, limit));
    end
  endtask

  task automatic case_rate(input string name, input int log_size, input int leaves, input int limit,
                           input int slow_min);
    begin_case(name);
    occupancy_min = slow_min;
    set_size(log_size);
    set_run(1'b1);
    send_leaves(leaves);
    wait_roots(longint'(leaves) * 2400 / LANES + 200000);
    report_rate(name, 1 << log_size, limit);
  endtask

  task automatic case_four_alone();
    begin_case("4-leaf subtree, no further input");
    set_size(2);
    set_run(1'b1);
    send_leaves(4);
    wait_roots(40000);
    if (roots_total - roots_before != 1) begin
      fail("no root for a lone 4-leaf subtree");
    end
  endtask

  task automatic case_busy_open_fill();
    begin_case("busy with a fill open between subtrees");
    set_size(2);
    set_run(1'b1);
    send_leaves(8);
    wait_roots(40000);
    repeat (20) @(negedge clk);
    if (!fill_open(load_slot) || fills[load_slot].leaves != 8) begin
      fail("fill not open after two subtrees");
    end
    if (busy) begin
      fail("busy high with the fill open and every root taken");
    end

    // Half a subtree keeps busy high until the rest arrives
    send_leaves(2);
    wait_leaves_sent(2000);
    repeat (2000) @(negedge clk);
    if (!busy) begin
      fail("busy low with a subtree partly loaded");
    end
    send_leaves(2);
    wait_roots(40000);
    repeat (20) @(negedge clk);
    if (!fill_open(load_slot)) begin
      fail("fill not open after three subtrees");
    end
    if (busy) begin
      fail("busy high after the third subtree with the fill open");
    end
  endtask

  // Run falls at random points around subtree boundaries with the port
  // full, so that words taken before the stop arrives start one more
  // subtree of the same fill.
  task automatic case_run_races();
    begin_case("run falls near subtree boundaries");
    take_percent = 50;
    for (int round = 0; round < 60; round++) begin
      set_size($urandom_range(1, 3));
      set_run(1'b1);
      send_leaves($urandom_range(2, 40));
      repeat ($urandom_range(0, 40)) @(negedge clk);
      set_run(1'b0);
      repeat ($urandom_range(1, 60)) @(negedge clk);
      if (round % 8 == 7) begin
        set_run(1'b1);
        wait_leaves_sent(40000);
        while (subtree_values.size() != 0) begin
          send_leaves(1);
          wait_leaves_sent(40000);
        end
        wait_roots(400000);
      end
    end
    set_run(1'b1);
    wait_leaves_sent(40000);
    while (subtree_values.size() != 0) begin
      send_leaves(1);
      wait_leaves_sent(40000);
    end
    wait_roots(400000);
  endtask

  // Run falls as a fill is a few leaves short of 256, with the port
  // full and the other fill slot free. Words beyond the 256th then start
  // the next fill with run low.
  task automatic case_run_falls_at_full();
    begin_case("run falls as a fill reaches 256 leaves");
    for (int distance = 0; distance < 8; distance++) begin
      set_size(2);
      set_run(1'b1);
      send_leaves(256 + 12);
      while (!fill_open(load_slot) || fills[load_slot].leaves < 256 - distance) begin
        @(negedge clk);
      end
      run = 1'b0;
      repeat (3000) @(negedge clk);
      set_run(1'b1);
      wait_leaves_sent(400000);
      while (subtree_values.size() != 0) begin
        send_leaves(1);
        wait_leaves_sent(400000);
      end
      wait_roots(400000);
      set_run(1'b0);
      repeat (100) @(negedge clk);
      if (fill_open(load_slot)) begin
        fail("fill still open with run low at a subtree boundary");
      end
    end
  endtask

  task automatic case_five_64();
    begin_case("five 64-leaf subtrees");
    set_size(6);
    set_run(1'b1);
    send_leaves(320);
    wait_roots(600000);
  endtask

  task automatic case_roots_held(input bit run_between);
    longint root_wait_start;
    begin_case(run_between ? "256, 4, 4 leaves with run pulses, roots held"
                           : "256, 4, 4 leaves, roots held");
    take_enable = 1'b0;
    set_size(8);
    set_run(1'b1);
    send_leaves(256);
    wait_leaves_sent(2000);
    set_run(1'b0);
    set_size(2);
    set_run(1'b1);
    send_leaves(4);
    wait_leaves_sent(2000);
    if (run_between) begin
      repeat (4) @(negedge clk);
      set_run(1'b0);
      repeat (4) @(negedge clk);
      set_run(1'b1);
    end
    send_leaves(4);
    root_wait_start = cycle;

    // Hold the output well past the first root
    while (dout_queue.size() == 0 && cycle < 400000 + root_wait_start) begin
      @(negedge clk);
    end
    repeat (60000) @(negedge clk);
    if (run_between && leaves_to_send != 4) begin
      fail("third fill loaded while the first still holds its root");
    end
    take_enable = 1'b1;
    wait_roots(200000);
  endtask

  task automatic case_size_change();
    begin_case("run falls and rises in a subtree, size changes");
    set_size(3);
    set_run(1'b1);
    source_rate    = 500;
    send_leaves(12);
    wait_leaves_sent(2000);
    set_run(1'b0);
    send_leaves(2);
    wait_leaves_sent(2000);
    set_size(4);
    set_run(1'b1);
    send_leaves(2 + 32);
    wait_roots(200000);
    if (fill_size_of[next_fill_id - 1] != 4 || next_fill_id - case_first_fill != 2) begin
      fail("size change did not take effect at the next fill");
    end
  endtask

  task automatic case_run_low_at_boundary();
    begin_case("run low at a subtree boundary");
    set_size(1);
    set_run(1'b1);
    send_leaves(264);

    // The size input can move while run is still high behind its synchronizer
    while (leaves_to_send > 16) begin
      @(negedge clk);
    end
    size = 4'd2;
    wait_leaves_sent(2000);
    if (fill_size_of[next_fill_id - 1] != 1) begin
      fail("fill took a size that was not sampled");
    end
    set_run(1'b0);
    send_leaves(8);
    repeat (500) @(negedge clk);
    if (leaves_to_send != 8) begin
      fail("leaves accepted at a boundary with run low");
    end
    set_run(1'b1);
    wait_roots(200000);
  endtask

  task automatic case_reset_in_traffic();
    begin_case("core reset in traffic");
    set_size(8);
    set_run(1'b1);
    source_rate    = 700;
    take_percent   = 50;
    send_leaves(600);
    repeat (30000) @(negedge clk);

    // Size changed under reset with run held, so it is sampled as the reset ends
    @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    size = 4'd3;
    repeat (8) @(negedge clk);
    roots_before = roots_total;
    rst = 1'b0;
    send_leaves(64);
    wait_roots(400000);
    if (roots_total - roots_before != 8) begin
      fail("work did not resume after reset");
    end
  endtask

  task automatic case_trickle();
    begin_case("slow leaf source, linear layer at its budget");
    occupancy_min  = 20;
    source_rate    = 3;
    set_size(1);
    set_run(1'b1);
    send_leaves(1024);
    wait_roots(800000);
  endtask

  task automatic case_overload();
    begin_case("linear layer over its budget");
    $assertoff(0, u_dut);
    strict_boundary = 1'b0;
    occupancy_min   = 30;
    occupancy_max   = 45;
    set_size(5);
    set_run(1'b1);
    send_leaves(128);
    wait_roots(800000);
    end_case();
    strict_boundary = 1'b1;
    $asserton(0, u_dut);
  endtask

  task automatic case_random(input int phases);
    int count;
    begin_case("random sizes, run pulses and back-pressure");
    linear_depth   = 2;
    ready_percent  = 70;
    source_rate    = 400;
    write_percent  = 80;
    take_percent   = 30;
    port_drop_percent = 10;
    for (int p = 0; p < phases; p++) begin
      set_run(1'b0);
      repeat ($urandom_range(1, 30)) @(negedge clk);
      set_size($urandom_range(1, 8));
      repeat ($urandom_range(1, 3)) @(negedge clk);
      set_run(1'b1);
      count = $urandom_range(1, 300);
      send_leaves(count);
      repeat ($urandom_range(10, 3000)) @(negedge clk);
      if (p % 4 == 3) begin
        take_enable = 1'b0;
        repeat ($urandom_range(100, 20000)) @(negedge clk);
        take_enable = 1'b1;
      end
    end
    set_run(1'b1);
    wait_leaves_sent(4000000);
    while (subtree_values.size() != 0) begin
      send_leaves(1);
      wait_leaves_sent(400000);
    end
    wait_roots(2000000);
  endtask

  // ====================================================================
  // Test list
  // ====================================================================

  int rate_256_limit;

  initial begin
    string  only;

    if (!$value$plusargs("only=%s", only)) begin
      only = "all";
    end

    rate_256_limit = LANES == 4 ? 615 : LANES == 3 ? 820 : 0;

    if (only == "all" || only == "directed") begin
      case_four_alone();
      case_busy_open_fill();
      case_run_races();
      case_run_falls_at_full();
      case_five_64();
      case_roots_held(1'b0);
      case_roots_held(1'b1);
      case_size_change();
      case_run_low_at_boundary();
      case_reset_in_traffic();
      case_trickle();
    end
    if (only == "all" || only == "overload") begin
      case_overload();
    end
    if (only == "all" || only == "random") begin
      case_random(12);
    end
    if (only == "all" || only == "rate") begin
      case_rate("256-leaf subtrees", 8, 768, rate_256_limit, 1);
      case_rate("256-leaf subtrees, slow linear", 8, 768, rate_256_limit, 20);
      case_rate("32-leaf subtrees", 5, 768, 0, 1);
      case_rate("2-leaf subtrees", 1, 768, 0, 1);
    end

    if (case_open) begin
      end_case();
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    if (limit_checks == 0 || (only == "all" && limit_checks < 1000)) begin
      $fatal(1, "FAIL: only %0d port transfers checked against the limit", limit_checks);
    end
    $display("PASS: %0d ops, %0d Flystel starts, %0d roots, %0d transfers checked against the limit",
             ops_accepted, starts, roots_total, limit_checks);
    $finish;
  end

endmodule
