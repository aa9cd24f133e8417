// ----------------------------------------------------------------------
// mhe_linear_tb.sv    Unit testbench of mhe_linear and mhe_ctx
// ----------------------------------------------------------------------

module mhe_linear_tb;
  import mhe_pkg::*;
  import mhe_round_constants::*;

  // ====================================================================
  // Field and reference arithmetic
  // ====================================================================

  localparam longint unsigned PRIME     = 64'd2013265921;
  localparam longint unsigned R_INVERSE = 64'd943718400;
  localparam longint unsigned GEN       = 64'd31;
  localparam longint unsigned GEN_INV   = 64'd64944062;
  localparam longint unsigned INV_EXP   = 64'd1725656503;

  localparam int MATRIX [4][4] = '{
    '{5, 7, 1, 3},
    '{4, 6, 1, 1},
    '{1, 3, 5, 7},
    '{1, 1, 4, 6}
  };

  // Budgets of the op contract
  localparam int BUDGET_PASS    = 20;
  localparam int BUDGET_ROOT    = 4;
  localparam int BUDGET_LATENCY = 48;

  typedef logic [3:0][30:0] elements_t;

  typedef struct packed {
    elements_t x;
    elements_t y;
  } state_t;

  function automatic longint unsigned mul_mod(longint unsigned a, longint unsigned b);
    return (a * b) % PRIME;
  endfunction

  function automatic longint unsigned pow_mod(longint unsigned base, longint unsigned exponent);
    longint unsigned result = 1;
    longint unsigned square = base % PRIME;
    while (exponent != 0) begin
      if (exponent[0]) begin
        result = mul_mod(result, square);
      end
      square   = mul_mod(square, square);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic longint unsigned to_mont(longint unsigned a);
    return (a << 32) % PRIME;
  endfunction

  function automatic longint unsigned from_mont(longint unsigned a);
    return mul_mod(a, R_INVERSE);
  endfunction

  function automatic state_t linear_mix(state_t state);
    state_t          result;
    longint unsigned rotated [4];
    longint unsigned mx [4];
    longint unsigned my [4];
    for (int i = 0; i < 4; i++) begin
      rotated[i] = 64'(state.y[(i + 1) % 4]);
    end
    for (int i = 0; i < 4; i++) begin
      mx[i] = 0;
      my[i] = 0;
      for (int j = 0; j < 4; j++) begin
        mx[i] += 64'(MATRIX[i][j]) * 64'(state.x[j]);
        my[i] += 64'(MATRIX[i][j]) * rotated[j];
      end
      mx[i] = mx[i] % PRIME;
      my[i] = (my[i] % PRIME + mx[i]) % PRIME;
      result.y[i] = 31'(my[i]);
      result.x[i] = 31'((mx[i] + my[i]) % PRIME);
    end
    return result;
  endfunction

  function automatic state_t add_constants(state_t state, int round);
    for (int i = 0; i < 4; i++) begin
      state.x[i] = 31'((64'(state.x[i]) + 64'(C_MONT[round][i])) % PRIME);
      state.y[i] = 31'((64'(state.y[i]) + 64'(D_MONT[round][i])) % PRIME);
    end
    return state;
  endfunction

  function automatic state_t first_pass(elements_t left, elements_t right);
    state_t state;
    for (int i = 0; i < 4; i++) begin
      state.x[i] = 31'(to_mont(64'(left[i])));
      state.y[i] = 31'(to_mont(64'(right[i])));
    end
    return linear_mix(add_constants(state, 0));
  endfunction

  function automatic elements_t last_pass(state_t state, elements_t left, elements_t right);
    elements_t parent;
    state = linear_mix(state);
    for (int i = 0; i < 4; i++) begin
      parent[i] = 31'((from_mont(64'(state.x[i])) + from_mont(64'(state.y[i]))
                     + 64'(left[i]) + 64'(right[i])) % PRIME);
    end
    return parent;
  endfunction

  // Open Flystel on one column, in and out of Montgomery form
  function automatic logic [61:0] flystel(logic [61:0] column);
    longint unsigned x = from_mont(64'(column[30:0]));
    longint unsigned y = from_mont(64'(column[61:31]));
    x = (x + 2 * PRIME - (GEN * mul_mod(y, y)) % PRIME - GEN_INV) % PRIME;
    y = (y + PRIME - pow_mod(x, INV_EXP)) % PRIME;
    x = (x + (GEN * mul_mod(y, y)) % PRIME) % PRIME;
    return {31'(to_mont(y)), 31'(to_mont(x))};
  endfunction

  // Plain-form compression, written straight from the definition
  function automatic elements_t compress(elements_t left, elements_t right);
    state_t    state;
    elements_t parent;
    state.x = left;
    state.y = right;
    for (int r = 0; r < ROUNDS; r++) begin
      for (int i = 0; i < 4; i++) begin
        state.x[i] = 31'((64'(state.x[i]) + from_mont(64'(C_MONT[r][i]))) % PRIME);
        state.y[i] = 31'((64'(state.y[i]) + from_mont(64'(D_MONT[r][i]))) % PRIME);
      end
      state = linear_mix(state);
      for (int i = 0; i < 4; i++) begin
        logic [61:0] column;
        column     = flystel({31'(to_mont(64'(state.y[i]))), 31'(to_mont(64'(state.x[i])))});
        state.x[i] = 31'(from_mont(64'(column[30:0])));
        state.y[i] = 31'(from_mont(64'(column[61:31])));
      end
    end
    state = linear_mix(state);
    for (int i = 0; i < 4; i++) begin
      parent[i] = 31'((64'(state.x[i]) + 64'(state.y[i]) + 64'(left[i]) + 64'(right[i])) % PRIME);
    end
    return parent;
  endfunction

  function automatic logic [30:0] random_element();
    logic [30:0] value;
    case ($urandom_range(0, 9))
      0:       value = 31'(PRIME - 1);
      1:       value = 31'($urandom_range(0, 3));
      2:       value = 31'(PRIME - 64'($urandom_range(1, 4)));
      default: value = 31'(64'($urandom) % PRIME);
    endcase
    return value;
  endfunction

  function automatic logic [127:0] random_digest();
    elements_t elements;
    for (int i = 0; i < 4; i++) begin
      elements[i] = random_element();
    end
    return {4'b0000, elements};
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ====================================================================
  // Clock, reset and the units under test
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                           op_valid = 1'b0;
  logic                           op_ready;
  lin_op_t                        op;
  logic                           done_valid;
  logic [TAG_BITS-1:0]            done_tag;
  logic                           ctx_rd_en;
  logic [5:0]                     ctx_rd_addr;
  logic [63:0]                    ctx_rd_data;
  logic                           ctx_wr_en;
  logic [5:0]                     ctx_wr_addr;
  logic [63:0]                    ctx_wr_data;
  logic                           leaf_rd_en;
  logic                           leaf_rd_bank;
  logic [7:0]                     leaf_rd_addr;
  logic [127:0]                   leaf_rd_data;
  logic                           level_en;
  logic                           level_we;
  logic                           level_bank;
  logic [7:0]                     level_addr;
  logic [127:0]                   level_wdata;
  logic [127:0]                   level_rdata;
  logic                           root_valid;
  logic [127:0]                   root_data;

  logic [LANES-1:0]               lane_rd_en = '0;
  logic [LANES-1:0][5:0]          lane_rd_addr;
  logic [63:0]                    lane_rd_data;
  logic [LANES-1:0]               lane_wr_en = '0;
  logic [LANES-1:0][5:0]          lane_wr_addr;
  logic [LANES-1:0][63:0]         lane_wr_data;

  mhe_linear u_linear (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op           (op),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .ctx_rd_en    (ctx_rd_en),
    .ctx_rd_addr  (ctx_rd_addr),
    .ctx_rd_data  (ctx_rd_data),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .leaf_rd_en   (leaf_rd_en),
    .leaf_rd_bank (leaf_rd_bank),
    .leaf_rd_addr (leaf_rd_addr),
    .leaf_rd_data (leaf_rd_data),
    .level_en     (level_en),
    .level_we     (level_we),
    .level_bank   (level_bank),
    .level_addr   (level_addr),
    .level_wdata  (level_wdata),
    .level_rdata  (level_rdata),
    .root_valid   (root_valid),
    .root_data    (root_data)
  );

  mhe_ctx u_ctx (
    .clk          (clk),
    .rst          (rst),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data),
    .lane_wr_en   (lane_wr_en),
    .lane_wr_addr (lane_wr_addr),
    .lane_wr_data (lane_wr_data),
    .lin_rd_en    (ctx_rd_en),
    .lin_rd_addr  (ctx_rd_addr),
    .lin_rd_data  (ctx_rd_data),
    .lin_wr_en    (ctx_wr_en),
    .lin_wr_addr  (ctx_wr_addr),
    .lin_wr_data  (ctx_wr_data)
  );

  // ====================================================================
  // Leaf and level buffers
  // ====================================================================

  // Read data holds a random word in every cycle but the one after a read
  logic [127:0] leaf_memory  [2][256];
  logic [127:0] level_memory [2][256];

  always @(posedge clk) begin
    if (leaf_rd_en) begin
      leaf_rd_data <= leaf_memory[leaf_rd_bank][leaf_rd_addr];
    end else begin
      leaf_rd_data <= random_word();
    end

    if (level_en && level_we) begin
      level_memory[level_bank][level_addr] <= level_wdata;
    end
    if (level_en && !level_we) begin
      level_rdata <= level_memory[level_bank][level_addr];
    end else begin
      level_rdata <= random_word();
    end
  end

  // Idle lanes show random addresses and data, which mhe_ctx must mask
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rd_en[lane]) begin
        lane_rd_addr[lane] <= 6'($urandom);
      end
      if (!lane_wr_en[lane]) begin
        lane_wr_addr[lane] <= 6'($urandom);
        lane_wr_data[lane] <= {$urandom, $urandom};
      end
    end
  end

  // ====================================================================
  // Architectural state and expectations, in op order
  // ====================================================================

  logic [127:0] level_state  [2][256];
  logic [63:0]  result_state [64];

  typedef struct {
    logic [5:0]  addr;
    logic [63:0] data;
    lin_op_t     item;
  } ctx_write_t;

  typedef struct {
    logic         bank;
    logic [7:0]   addr;
    logic [127:0] data;
    lin_op_t      item;
  } level_write_t;

  typedef struct {
    logic [TAG_BITS-1:0] tag;
    lin_kind_e           kind;
    int                  accepted;
    bit                  waits;
  } pending_t;

  ctx_write_t   expect_ctx   [$];
  level_write_t expect_level [$];
  logic [127:0] expect_root  [$];
  pending_t     expect_done  [$];

  int  errors = 0;
  int  cycle_limit = 1000000;
  bit  done_seen [1 << TAG_BITS];
  bit  checking_budget = 1'b1;

  // Level words that LASTs in flight will write, by bank and address
  int  level_pending [2][256];

  // Per kind: ops, worst gap to the next accept, worst latency
  int  kind_count    [4];
  int  gap_worst     [4];
  int  latency_worst [4];
  int  latency_best  [4];
  int  budget_checked;
  int  waiting_ops;

  int          last_accept = -1;
  lin_kind_e   last_kind;
  bit          last_waits;
  int          presented = -1;

  function automatic elements_t child(logic from_leaf, logic bank, logic [7:0] addr);
    logic [127:0] word;
    word = from_leaf ? leaf_memory[bank][addr] : level_state[bank][addr];
    return word[123:0];
  endfunction

  function automatic state_t context_state(logic [5:0] base);
    state_t state;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] entry;
      entry      = result_state[6'(base + 6'(i))];
      state.x[i] = entry[30:0];
      state.y[i] = entry[61:31];
    end
    return state;
  endfunction

  function automatic void push_columns(lin_op_t item, state_t state);
    for (int i = 0; i < 4; i++) begin
      ctx_write_t write;
      write.item = item;
      write.addr = 6'(item.ctx_base + 6'(i));
      write.data = {2'b00, state.y[i], state.x[i]};
      expect_ctx.push_back(write);
    end
  endfunction

  function automatic bit waits_on_level(lin_op_t item);
    if (item.kind == OP_ROOT) begin
      return level_pending[item.dst_bank][item.dst_addr] != 0;
    end
    if (item.kind == OP_FIRST && !item.from_leaf) begin
      return level_pending[item.src_bank][item.src_addr] != 0
          || level_pending[item.src_bank][8'(item.src_addr + 8'd1)] != 0;
    end
    return 1'b0;
  endfunction

  // Expected results of an op, computed from the state when it is accepted
  function automatic void expect_op(lin_op_t item);
    elements_t    left;
    elements_t    right;
    pending_t     pending;
    level_write_t write;

    pending.tag      = item.tag;
    pending.kind     = item.kind;
    pending.accepted = cycle;
    pending.waits    = waits_on_level(item);

    left  = child(item.from_leaf, item.src_bank, item.src_addr);
    right = child(item.from_leaf, item.src_bank, 8'(item.src_addr + 8'd1));

    case (item.kind)
      OP_FIRST: begin
        push_columns(item, first_pass(left, right));
      end
      OP_MIDDLE: begin
        push_columns(item, linear_mix(add_constants(context_state(item.ctx_base), int'(item.round))));
      end
      OP_LAST: begin
        write.item = item;
        write.bank = item.dst_bank;
        write.addr = item.dst_addr;
        write.data = {4'b0000, last_pass(context_state(item.ctx_base), left, right)};
        expect_level.push_back(write);
        level_state[item.dst_bank][item.dst_addr] = write.data;
        level_pending[item.dst_bank][item.dst_addr]++;
      end
      default: begin
        expect_root.push_back(level_state[item.dst_bank][item.dst_addr]);
      end
    endcase

    expect_done.push_back(pending);
  endfunction

  // ====================================================================
  // Monitors
  // ====================================================================

  always @(posedge clk) begin
    if (!rst) begin
      if (op_valid && op_ready) begin
        kind_count[item_kind(op)]++;
        if (last_accept >= 0 && presented <= last_accept + 1 && !last_waits && checking_budget) begin
          int gap;
          gap = cycle - last_accept;
          budget_checked++;
          if (gap > gap_worst[last_kind]) begin
            gap_worst[last_kind] = gap;
          end
          if (gap > (last_kind == OP_ROOT ? BUDGET_ROOT : BUDGET_PASS)) begin
            $display("ERROR cycle %0d: %s op took %0d cycles before the next accept, %0d ops in flight",
                     cycle, last_kind.name(), gap, expect_done.size());
            errors++;
          end
        end
        last_waits  = waits_on_level(op);
        if (last_waits) begin
          waiting_ops++;
        end
        last_accept = cycle;
        last_kind   = op.kind;
        expect_op(op);
      end

      if (ctx_wr_en) begin
        if (expect_ctx.size() == 0) begin
          $display("ERROR cycle %0d: unexpected context write to %0d", cycle, ctx_wr_addr);
          errors++;
        end else begin
          ctx_write_t write;
          write = expect_ctx.pop_front();
          if (write.addr !== ctx_wr_addr || write.data !== ctx_wr_data) begin
            $display("ERROR cycle %0d: context write %0d %h, expected %0d %h for %s tag %0d",
                     cycle, ctx_wr_addr, ctx_wr_data, write.addr, write.data, write.item.kind.name(), write.item.tag);
            errors++;
          end
        end
      end

      if (level_en && level_we) begin
        if (expect_level.size() == 0) begin
          $display("ERROR cycle %0d: unexpected level write", cycle);
          errors++;
        end else begin
          level_write_t write;
          write = expect_level.pop_front();
          if (write.bank !== level_bank || write.addr !== level_addr || write.data !== level_wdata) begin
            $display("ERROR cycle %0d: level write %0d:%0d %h, expected %0d:%0d %h for tag %0d",
                     cycle, level_bank, level_addr, level_wdata, write.bank, write.addr, write.data, write.item.tag);
            errors++;
          end
          level_pending[write.bank][write.addr]--;
        end
      end

      if (root_valid) begin
        if (expect_root.size() == 0) begin
          $display("ERROR cycle %0d: unexpected root", cycle);
          errors++;
        end else begin
          logic [127:0] word;
          word = expect_root.pop_front();
          if (word !== root_data) begin
            $display("ERROR cycle %0d: root %h, expected %h", cycle, root_data, word);
            errors++;
          end
        end
      end

      if (done_valid) begin
        if (expect_done.size() == 0) begin
          $display("ERROR cycle %0d: unexpected done %0d", cycle, done_tag);
          errors++;
        end else begin
          pending_t pending;
          int       latency;
          pending = expect_done.pop_front();
          latency = cycle - pending.accepted;
          if (pending.tag !== done_tag) begin
            $display("ERROR cycle %0d: done tag %0d, expected %0d", cycle, done_tag, pending.tag);
            errors++;
          end
          if (latency < latency_best[pending.kind]) begin
            latency_best[pending.kind] = latency;
          end
          if (!pending.waits && latency > latency_worst[pending.kind]) begin
            latency_worst[pending.kind] = latency;
          end
          if (!pending.waits && latency > BUDGET_LATENCY) begin
            $display("ERROR cycle %0d: done of tag %0d after %0d cycles", cycle, done_tag, latency);
            errors++;
          end
          done_seen[done_tag] = 1'b1;
        end
      end
    end
  end

  // Watchdog: an op that never completes or a stalled driver ends the run
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (done_valid || expect_done.size() == 0) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
    if (quiet_cycles > 1000) begin
      $display("0 passed, 1 failed");
      $fatal(1, "no done for 1000 cycles with %0d ops in flight", expect_done.size());
    end
    if (cycle > cycle_limit) begin
      $display("0 passed, 1 failed");
      $fatal(1, "run not finished after %0d cycles", cycle_limit);
    end
  end

  function automatic int item_kind(lin_op_t item);
    return int'(item.kind);
  endfunction

  // Context results written by the lanes, in the cycle of the write
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_wr_en[lane]) begin
        result_state[lane_wr_addr[lane]] = lane_wr_data[lane];
      end
    end
  end

  // ====================================================================
  // Sequencer side
  // ====================================================================

  bit                  op_port_busy   = 1'b0;
  bit                  lane_port_busy = 1'b0;
  logic [TAG_BITS-1:0] next_tag       = '0;
  int                  slot_users [16];

  task automatic claim_op_port();
    while (op_port_busy) begin
      @(negedge clk);
    end
    op_port_busy = 1'b1;
  endtask

  // Called at a falling edge: offers an op and returns at the falling edge
  // after its accept, with op_valid still high, so that the next op is
  // chosen after the monitors have seen the accept and can follow back to
  // back.
  task automatic send(input lin_op_t item);
    op        = item;
    op_valid  = 1'b1;
    presented = cycle;
    forever begin
      @(posedge clk);
      if (op_ready) begin
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic pause();
    op_valid = 1'b0;
    @(negedge clk);
  endtask

  function automatic lin_op_t make_op(lin_kind_e kind, logic [5:0] base);
    lin_op_t item;
    item.kind      = kind;
    item.ctx_base  = base;
    item.round     = 4'($urandom_range(1, ROUNDS - 1));
    item.from_leaf = 1'($urandom);
    item.src_bank  = 1'($urandom);
    item.src_addr  = {7'($urandom), 1'b0};
    item.dst_bank  = 1'($urandom);
    item.dst_addr  = 8'($urandom);
    item.tag       = next_tag;
    next_tag       = next_tag + 1'b1;
    done_seen[item.tag] = 1'b0;
    return item;
  endfunction

  task automatic wait_done(logic [TAG_BITS-1:0] tag);
    while (!done_seen[tag]) begin
      @(negedge clk);
    end
  endtask

  // ====================================================================
  // Lane side
  // ====================================================================

  task automatic claim_lane_port();
    while (lane_port_busy) begin
      @(negedge clk);
    end
    lane_port_busy = 1'b1;
  endtask

  task automatic lane_write(int lane, logic [5:0] addr, logic [63:0] data);
    @(negedge clk);
    lane_wr_en[lane]   = 1'b1;
    lane_wr_addr[lane] = addr;
    lane_wr_data[lane] = data;
    @(negedge clk);
    lane_wr_en[lane] = 1'b0;
  endtask

  task automatic lane_read(int lane, logic [5:0] addr, output logic [63:0] data);
    @(negedge clk);
    lane_rd_en[lane]   = 1'b1;
    lane_rd_addr[lane] = addr;
    @(negedge clk);
    lane_rd_en[lane] = 1'b0;
    data = lane_rd_data;
  endtask

  // One Flystel round on the four columns of a hash, as a lane would
  task automatic lane_round(int lane, logic [5:0] base);
    logic [63:0] column [4];
    claim_lane_port();
    for (int i = 0; i < 4; i++) begin
      lane_read(lane, 6'(base + 6'(i)), column[i]);
    end
    for (int i = 0; i < 4; i++) begin
      lane_write(lane, 6'(base + 6'(i)), {2'b00, flystel(column[i][61:0])});
    end
    lane_port_busy = 1'b0;
  endtask

  // ====================================================================
  // Full compressions
  // ====================================================================

  logic [127:0] kat_left   [$];
  logic [127:0] kat_right  [$];
  logic [127:0] kat_parent [$];

  task automatic read_kat(string path);
    int    file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      logic [127:0] left;
      logic [127:0] right;
      logic [127:0] parent;
      if (line.len() == 0 || line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", left, right, parent) != 3) begin
        $display("ERROR: unparsed line in %s: %s", path, line);
        errors++;
        continue;
      end
      kat_left.push_back(left);
      kat_right.push_back(right);
      kat_parent.push_back(parent);
    end
    $fclose(file);
  endtask

  // One hash on its own context slot: children at leaf 2 index, 2 index + 1
  // of bank 0, parent at level bank 1, address index
  task automatic compress_one(int index, int slot);
    lin_op_t     item;
    logic [5:0]  base;
    int          lane;
    elements_t   parent;
    logic [127:0] word;

    base = 6'(slot * 4);
    lane = slot / 4;

    item           = make_op(OP_FIRST, base);
    item.from_leaf = 1'b1;
    item.src_bank  = 1'b0;
    item.src_addr  = 8'(2 * index);
    claim_op_port();
    send(item);
    pause();
    op_port_busy = 1'b0;
    wait_done(item.tag);

    for (int round = 0; round < ROUNDS; round++) begin
      lane_round(lane, base);
      item = make_op(round + 1 < ROUNDS ? OP_MIDDLE : OP_LAST, base);
      item.round     = 4'(round + 1);
      item.from_leaf = 1'b1;
      item.src_bank  = 1'b0;
      item.src_addr  = 8'(2 * index);
      item.dst_bank  = 1'b1;
      item.dst_addr  = 8'(index);
      claim_op_port();
      send(item);
      pause();
      op_port_busy = 1'b0;
      wait_done(item.tag);
    end

    word   = level_memory[1][index];
    parent = compress(kat_left[index][123:0], kat_right[index][123:0]);
    if (word !== kat_parent[index]) begin
      $display("ERROR: compression %0d gives %h, known answer %h", index, word, kat_parent[index]);
      errors++;
    end
    if (word[123:0] !== parent) begin
      $display("ERROR: compression %0d gives %h, reference %h", index, word, parent);
      errors++;
    end
  endtask

  int hashes_running = 0;

  task automatic run_compressions();
    int count;
    count = kat_left.size();
    for (int index = 0; index < count; index++) begin
      leaf_memory[0][2 * index]     = kat_left[index];
      leaf_memory[0][2 * index + 1] = kat_right[index];
    end
    for (int batch = 0; batch < count; batch += 8) begin
      for (int hash = 0; hash < 8 && batch + hash < count; hash++) begin
        hashes_running++;
        fork
          automatic int index = batch + hash;
          automatic int slot  = 2 * hash + (index % 2);
          begin
            compress_one(index, slot);
            hashes_running--;
          end
        join_none
      end
      while (hashes_running != 0) begin
        @(negedge clk);
      end
    end
    if (count == 0) begin
      $display("ERROR: no known answers were read");
      errors++;
    end
    $display("compressions: %0d against the known answers", count);
  endtask

  // ====================================================================
  // Random op mixes
  // ====================================================================

  // Level reads of ops that must wait for a LAST in flight are sent only
  // when hazards are wanted. A LAST never re-reads a word still in flight,
  // since its FIRST has read the same children. Like the sequencer, at
  // most three roots are in flight, the room in the output queue.
  int roots_in_flight = 0;

  function automatic bit allowed(lin_op_t item, bit hazards);
    if (item.kind == OP_ROOT && roots_in_flight >= 3) begin
      return 1'b0;
    end
    if (item.kind == OP_LAST && !item.from_leaf
        && (level_pending[item.src_bank][item.src_addr] != 0
         || level_pending[item.src_bank][8'(item.src_addr + 8'd1)] != 0)) begin
      return 1'b0;
    end
    return hazards || !waits_on_level(item);
  endfunction

  // Recently written level words, so that FIRST and ROOT read them back
  logic [8:0] written [$];

  function automatic lin_op_t random_op(bit hazards);
    lin_op_t item;
    int      choice;
    int      slot;
    choice = $urandom_range(0, 99);
    slot   = $urandom_range(0, 15);
    if (choice < 30) begin
      item = make_op(OP_FIRST, 6'(slot * 4));
    end else if (choice < 60) begin
      item = make_op(OP_MIDDLE, 6'(slot * 4));
    end else if (choice < 85) begin
      item = make_op(OP_LAST, 6'(slot * 4));
    end else begin
      item = make_op(OP_ROOT, 6'(slot * 4));
    end
    if (written.size() != 0 && $urandom_range(0, 2) == 0) begin
      logic [8:0] word;
      word = written[$urandom_range(0, written.size() - 1)];
      if (item.kind == OP_ROOT) begin
        item.dst_bank = word[8];
        item.dst_addr = word[7:0];
      end else if (item.kind == OP_FIRST) begin
        item.from_leaf = 1'b0;
        item.src_bank  = word[8];
        item.src_addr  = {word[7:1], 1'b0};
      end
    end
    return item;
  endfunction

  // The lanes rewrite a hash slot between the ops that read it
  task automatic refresh_slot(int slot);
    claim_lane_port();
    for (int i = 0; i < 4; i++) begin
      lane_write(slot / 4, 6'(slot * 4 + i), {2'b00, random_element(), random_element()});
    end
    lane_port_busy = 1'b0;
  endtask

  int refresh_count;
  bit lanes_running;

  task automatic random_lanes();
    while (lanes_running) begin
      int slot;
      slot = $urandom_range(0, 15);
      if (slot_users[slot] == 0) begin
        slot_users[slot] = -1;
        refresh_slot(slot);
        slot_users[slot] = 0;
        refresh_count++;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  function automatic void release_op(int slot, lin_kind_e kind);
    if (slot >= 0) begin
      slot_users[slot]--;
    end
    if (kind == OP_ROOT) begin
      roots_in_flight--;
    end
  endfunction

  task automatic random_ops(int count, bit hazards, int idle_percent);
    logic [TAG_BITS-1:0] tags  [$];
    int                  slots [$];
    lin_kind_e           kinds [$];

    lanes_running = 1'b1;
    fork
      random_lanes();
    join_none

    claim_op_port();
    for (int n = 0; n < count; n++) begin
      lin_op_t item;
      int      slot;

      // Retire the bookkeeping of finished ops
      while (tags.size() != 0 && done_seen[tags[0]]) begin
        void'(tags.pop_front());
        release_op(slots.pop_front(), kinds.pop_front());
      end

      do begin
        item = random_op(hazards);
      end while (!allowed(item, hazards));

      // A slot the lanes are rewriting is left alone until they finish
      slot = (item.kind == OP_MIDDLE || item.kind == OP_LAST) ? int'(item.ctx_base) / 4 : -1;
      if (item.kind == OP_ROOT) begin
        roots_in_flight++;
      end
      while (slot >= 0 && slot_users[slot] < 0) begin
        pause();
      end
      if (slot >= 0) begin
        slot_users[slot]++;
      end

      if ($urandom_range(0, 99) < idle_percent) begin
        pause();
        repeat ($urandom_range(0, 12)) begin
          @(negedge clk);
        end
      end

      send(item);
      tags.push_back(item.tag);
      slots.push_back(slot);
      kinds.push_back(item.kind);
      if (item.kind == OP_LAST) begin
        written.push_back({item.dst_bank, item.dst_addr});
        if (written.size() > 8) begin
          void'(written.pop_front());
        end
      end
    end
    pause();
    op_port_busy = 1'b0;

    while (tags.size() != 0) begin
      wait_done(tags.pop_front());
      release_op(slots.pop_front(), kinds.pop_front());
    end
    lanes_running = 1'b0;
    repeat (16) @(negedge clk);
  endtask

  // ====================================================================
  // Test sequence
  // ====================================================================

  initial begin
    string kat_path;
    int    seed;
    int    ops;

    if (!$value$plusargs("kat=%s", kat_path)) begin
      kat_path = "tests/cases/compress_kat.txt";
    end
    if (!$value$plusargs("ops=%d", ops)) begin
      ops = 4000;
    end
    cycle_limit = 200000 + 60 * ops;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int bank = 0; bank < 2; bank++) begin
      for (int addr = 0; addr < 256; addr++) begin
        leaf_memory[bank][addr]  = random_digest();
        level_memory[bank][addr] = random_digest();
        level_state[bank][addr]  = level_memory[bank][addr];
        level_pending[bank][addr] = 0;
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      kind_count[kind]    = 0;
      gap_worst[kind]     = 0;
      latency_worst[kind] = 0;
      latency_best[kind]  = 1000;
    end
    budget_checked = 0;
    waiting_ops    = 0;
    refresh_count  = 0;
    for (int slot = 0; slot < 16; slot++) begin
      slot_users[slot] = 0;
    end

    read_kat(kat_path);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // The context memories start unknown; every slot is written first
    for (int slot = 0; slot < 16; slot++) begin
      refresh_slot(slot);
    end

    run_compressions();

    $display("random ops: %0d as the sequencer issues them", ops);
    random_ops(ops, 1'b0, 10);

    $display("random ops: %0d back to back", ops);
    random_ops(ops, 1'b0, 0);

    checking_budget = 1'b0;
    $display("random ops: %0d with level hazards", ops / 2);
    random_ops(ops / 2, 1'b1, 5);

    repeat (64) @(negedge clk);

    if (expect_ctx.size() != 0 || expect_level.size() != 0 || expect_root.size() != 0 || expect_done.size() != 0) begin
      $display("ERROR: results still expected: %0d context, %0d level, %0d root, %0d done",
               expect_ctx.size(), expect_level.size(), expect_root.size(), expect_done.size());
      errors++;
    end
    if (budget_checked == 0) begin
      $display("ERROR: no gap between accepts was checked");
      errors++;
    end
    if (waiting_ops == 0) begin
      $display("ERROR: no op had to wait for a level write in flight");
      errors++;
    end

    $display("lane rewrites of a slot: %0d", refresh_count);
    $display("budget gaps checked: %0d", budget_checked);
    $display("ops that waited for a level write: %0d", waiting_ops);
    for (int kind = 0; kind < 4; kind++) begin
      lin_kind_e name;
      name = lin_kind_e'(kind);
      $display("%-9s  ops %6d  worst gap to next accept %3d  latency %3d to %3d",
               name.name(), kind_count[kind], gap_worst[kind], latency_best[kind], latency_worst[kind]);
    end
    if (errors == 0) begin
      $display("PASS");
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
