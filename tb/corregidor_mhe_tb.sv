// ----------------------------------------------------------------------
// corregidor_mhe_tb.sv    Self-checking top-level testbench of the core
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module corregidor_mhe_tb;

  import mhe_ref_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam real RING_PERIOD_NS    = 4.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;

  // The bench stands for three further nodes of the ring
  localparam int  RING_NODES        = 4;

  // Longest time an event takes to show on the far side of a crossing
  localparam real CROSS_NS          = 60.0;

  localparam logic [1:0]  REG_CONTROL = 2'd0;
  localparam logic [1:0]  REG_CONFIG  = 2'd1;
  localparam logic [1:0]  REG_STATUS  = 2'd2;
  localparam logic [1:0]  REG_INFO    = 2'd3;
  localparam logic [15:0] VERSION     = 16'h0100;

  localparam int STATUS_CONFIG_ERROR = 16;
  localparam int STATUS_RANGE_ERROR  = 17;
  localparam int STATUS_PAD_ERROR    = 18;
  localparam int STATUS_BUSY         = 31;

  localparam int RNG_TEST   = 0;
  localparam int RNG_SOURCE = 1;
  localparam int RNG_SINK   = 2;
  localparam int RNG_RING   = 3;
  localparam int RNG_DATA   = 4;

  localparam string COMPRESS_KAT = "tests/cases/compress_kat.txt";
  localparam string TREE_KAT     = "tests/cases/tree_kat.txt";

  typedef enum int {SINK_READY, SINK_RANDOM, SINK_HOLD, SINK_ONCE} sink_mode_e;

  typedef struct {
    logic [40:0] word;
    int          tag;
    longint      at_edge;
  } ring_item_t;

  typedef struct {
    bit          valid;
    bit          maybe;
    bit          status;
    bit          info;
    logic [40:0] word;
    logic [40:0] mask;
    int          tag;
    realtime     at_ns;
  } ring_expect_t;

  typedef struct {
    logic [40:0] word;
    int          tag;
  } ring_result_t;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         din_valid;
  logic [127:0] din_data;
  logic         din_ready;
  logic         dout_valid;
  logic [127:0] dout_data;
  logic         dout_ready;
  logic         ring_in_valid;
  logic [40:0]  ring_in_data;
  logic         ring_out_valid;
  logic [40:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  corregidor_mhe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .din_valid      (din_valid),
    .din_data       (din_data),
    .din_ready      (din_ready),
    .dout_valid     (dout_valid),
    .dout_data      (dout_data),
    .dout_ready     (dout_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  // run settings
  string           test_name     = "workload";
  int unsigned     seed          = 1;
  real             clk_period_ns = 0.889;
  real             clk_high_ns   = 0.444;
  real             clk_low_ns    = 0.445;
  real             ring_phase_ns = 0.0;
  real             watchdog_ns   = 0.0;
  bit              failed        = 1'b0;
  bit              verbose       = 1'b0;
  int              failures      = 0;
  int              max_failures  = 1;
  longint unsigned rng_state [5];

  // clk side
  longint          cycle              = 0;
  int              core_low_edges     = 0;
  bit              core_judging       = 1'b0;
  bit              dout_waiting       = 1'b0;
  digest_t         dout_waiting_data  = '0;
  int              source_gap_permille = 0;
  digest_t         source_queue [$];
  sink_mode_e      sink_mode          = SINK_HOLD;
  int              sink_ready_percent = 100;
  longint          progress_cycle     = 0;
  longint          stall_limit        = 400000;

  // core as the bench expects it
  digest_t         subtree_leaves [$];
  digest_t         expected_roots [$];
  int              expected_log2  [$];
  bit              fill_open          = 1'b0;
  int              fill_log2          = 8;
  int              fill_count         = 0;
  bit              fill_run_fell      = 1'b0;
  int              next_log2          = 8;
  int              leaves_accepted    = 0;
  int              roots_checked      = 0;
  realtime         root_ns    [$];
  longint          root_cycle [$];
  realtime         range_event_ns [$];
  realtime         pad_event_ns   [$];
  realtime         outstanding_since_ns = -1.0;
  realtime         run_low_since_ns     = 0.0;

  // ring side
  ring_item_t      ring_tx [$];
  ring_result_t    ring_rx [$];
  ring_expect_t    ring_pipe [2];
  longint          ring_edge          = 0;
  realtime         ring_edge_ns       = 0.0;
  int              ring_low_edges     = 0;
  int              ring_high_edges    = 1000;
  bit              ring_judging       = 1'b0;
  int              ring_in_tag        = 0;
  int              ring_next_tag      = 1;
  bit              ring_poll          = 1'b0;
  logic [31:0]     poll_value         = '0;
  realtime         poll_ns            = -1.0;
  int              polls              = 0;

  // ring registers as the bench expects them
  bit              reg_run            = 1'b0;
  logic [3:0]      reg_config         = 4'd8;
  bit              reg_config_error   = 1'b0;
  int              lanes              = -1;
  realtime         range_clear_lo_ns  = 0.0;
  realtime         range_clear_hi_ns  = 0.0;
  realtime         pad_clear_lo_ns    = 0.0;
  realtime         pad_clear_hi_ns    = 0.0;
  realtime         count_clear_lo_ns  = 0.0;
  realtime         count_clear_hi_ns  = 0.0;

  // ====================================================================
  // Random numbers and failure
  // ====================================================================

  function automatic longint unsigned mix64(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_streams();
    longint unsigned name_hash = 64'hCBF29CE484222325;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = (name_hash ^ longint'(test_name[i])) * 64'h100000001B3;
    for (int s = 0; s < 5; s++)
      rng_state[s] = mix64(name_hash + 64'(seed) * 64'h9E3779B97F4A7C15 + 64'(s)) | 64'd1;
  endfunction

  function automatic int unsigned random_word(int stream);
    longint unsigned s = rng_state[stream];
    s ^= s << 13;
    s ^= s >> 7;
    s ^= s << 17;
    rng_state[stream] = s;
    return s[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_word(stream) % limit);
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (failures <= max_failures)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
    failed = failures >= max_failures;
    if (failed)
      $finish;
  endfunction

  // ====================================================================
  // Core model
  // ====================================================================

  function automatic void update_outstanding();
    bit busy_now = (subtree_leaves.size() > 0) || (expected_roots.size() > 0);
    if (busy_now && outstanding_since_ns < 0.0)
      outstanding_since_ns = $realtime;
    if (!busy_now)
      outstanding_since_ns = -1.0;
  endfunction

  function automatic void leaf_accepted(digest_t word);
    if (has_range_error(word))
      range_event_ns.push_back($realtime);
    if (has_pad_error(word))
      pad_event_ns.push_back($realtime);

    if (!fill_open) begin
      if (!reg_run && $realtime - run_low_since_ns > CROSS_NS) begin
        fail($sformatf("leaf %h accepted at a closed subtree boundary while RUN has been 0 since %0.3f ns",
                       word, run_low_since_ns));
        return;
      end
      fill_open     = 1'b1;
      fill_log2     = next_log2;
      fill_count    = 0;
      fill_run_fell = 1'b0;
    end

    if (verbose)
      $display("%0.3f ns: leaf %0d %h", $realtime, leaves_accepted, word);
    subtree_leaves.push_back(canonical(word));
    fill_count++;
    leaves_accepted++;

    if (subtree_leaves.size() == (1 << fill_log2)) begin
      if (expected_roots.size() == 0)
        progress_cycle = cycle;
      expected_roots.push_back(tree_root(subtree_leaves));
      expected_log2.push_back(fill_log2);
      subtree_leaves.delete();
      if (fill_count == 256 || fill_run_fell)
        fill_open = 1'b0;
    end
    update_outstanding();
  endfunction

  function automatic void root_seen(digest_t word);
    digest_t expected;
    int      leaves;
    root_ns.push_back($realtime);
    root_cycle.push_back(cycle);
    progress_cycle = cycle;
    if (expected_roots.size() == 0) begin
      fail($sformatf("root %h left on dout with no complete subtree outstanding (%0d roots checked so far)",
                     word, roots_checked));
      return;
    end
    expected = expected_roots.pop_front();
    leaves   = 1 << expected_log2.pop_front();
    update_outstanding();
    if (verbose)
      $display("%0.3f ns: root %0d of %0d leaves %h, expected %h", $realtime, roots_checked, leaves, word, expected);
    if (word !== expected)
      fail($sformatf("root %0d (%0d leaves) is %h, expected %h", roots_checked, leaves, word, expected));
    roots_checked++;
  endfunction

  // A fill closes at its next subtree boundary once RUN has fallen
  function automatic void run_fell();
    run_low_since_ns = $realtime;
    if (fill_open) begin
      if (subtree_leaves.size() == 0)
        fill_open = 1'b0;
      else
        fill_run_fell = 1'b1;
    end
  endfunction

  function automatic void core_discard();
    subtree_leaves.delete();
    expected_roots.delete();
    expected_log2.delete();
    fill_open = 1'b0;
    update_outstanding();
  endfunction

  function automatic void core_reset_released();
    if (reg_run)
      next_log2 = reg_config;
  endfunction

  // ====================================================================
  // Clock domain of the core
  // ====================================================================

  always @(posedge clk) begin : clk_side
    bit din_take;
    bit dout_take;

    cycle++;
    din_take  = (din_valid === 1'b1) && (din_ready === 1'b1);
    dout_take = (dout_valid === 1'b1) && (dout_ready === 1'b1);

    // core reset as seen at this edge
    if (rst_n === 1'b0) begin
      core_low_edges++;
    end else begin
      if (core_low_edges > 0)
        core_reset_released();
      core_low_edges = 0;
    end
    if (core_low_edges >= 4)
      core_judging = 1'b1;

    // port checks and scoreboard
    if (core_judging) begin
      if ($isunknown(din_ready) || $isunknown(dout_valid))
        fail($sformatf("control output unknown: din_ready %b dout_valid %b", din_ready, dout_valid));
      if (core_low_edges >= 4 && (din_ready !== 1'b0 || dout_valid !== 1'b0))
        fail($sformatf("din_ready %b dout_valid %b at the %0d. clk edge of a core reset",
                       din_ready, dout_valid, core_low_edges));
      if (dout_waiting && core_low_edges == 0) begin
        if (dout_valid !== 1'b1)
          fail("dout_valid fell before the root was taken");
        else if (dout_data !== dout_waiting_data)
          fail($sformatf("dout_data changed from %h to %h before it was taken", dout_waiting_data, dout_data));
      end
      if (din_take)
        leaf_accepted(din_data);
      if (dout_take)
        root_seen(dout_data);
      dout_waiting      = (dout_valid === 1'b1) && (dout_ready !== 1'b1);
      dout_waiting_data = dout_data;

      if (sink_mode == SINK_HOLD || expected_roots.size() == 0)
        progress_cycle = cycle;
      else if (cycle - progress_cycle > stall_limit)
        fail($sformatf("no root for %0d clk cycles with %0d subtrees complete and outstanding",
                       cycle - progress_cycle, expected_roots.size()));
    end
    if (core_low_edges == 4)
      core_discard();

    // digest source
    if (din_take && source_queue.size() > 0)
      void'(source_queue.pop_front());
    if (!(din_valid === 1'b1 && !din_take)) begin
      if (source_queue.size() > 0 && random_below(RNG_SOURCE, 1000) >= source_gap_permille) begin
        din_valid <= 1'b1;
        din_data  <= source_queue[0];
      end else begin
        din_valid <= 1'b0;
        din_data  <= {random_word(RNG_SOURCE), random_word(RNG_SOURCE), random_word(RNG_SOURCE), random_word(RNG_SOURCE)};
      end
    end

    // root sink
    case (sink_mode)
      SINK_READY:  dout_ready <= 1'b1;
      SINK_RANDOM: dout_ready <= random_below(RNG_SINK, 100) < sink_ready_percent;
      SINK_ONCE: begin
        dout_ready <= 1'b1;
        sink_mode = SINK_HOLD;
      end
      default:     dout_ready <= 1'b0;
    endcase
  end

  // ====================================================================
  // Ring
  // ====================================================================

  function automatic int roots_after(realtime t);
    int low  = 0;
    int high = root_ns.size();
    int middle;
    while (low < high) begin
      middle = (low + high) / 2;
      if (root_ns[middle] > t)
        high = middle;
      else
        low = middle + 1;
    end
    return root_ns.size() - low;
  endfunction

  function automatic void sticky_check(string name, logic value, realtime events [$],
                                       realtime clear_lo, realtime clear_hi, realtime at);
    bit near = 1'b0;
    bit sure = 1'b0;
    foreach (events[i]) begin
      if (events[i] > clear_lo - CROSS_NS)
        near = 1'b1;
      if (events[i] > clear_hi && events[i] <= at - CROSS_NS)
        sure = 1'b1;
    end
    if (value === 1'b1 && !near)
      fail($sformatf("STATUS.%s read as 1 with no cause since it was cleared", name));
    if (value !== 1'b1 && sure)
      fail($sformatf("STATUS.%s read as %b after an offending leaf", name, value));
  endfunction

  function automatic void check_status(logic [31:0] value, realtime at);
    int sure_count;
    int most_count;
    int counted;

    sticky_check("RANGE_ERROR", value[STATUS_RANGE_ERROR], range_event_ns, range_clear_lo_ns, range_clear_hi_ns, at);
    sticky_check("PAD_ERROR", value[STATUS_PAD_ERROR], pad_event_ns, pad_clear_lo_ns, pad_clear_hi_ns, at);

    // SUBTREES against the roots seen since the last ring reset
    sure_count = roots_after(count_clear_hi_ns + CROSS_NS) - roots_after(at - CROSS_NS);
    most_count = roots_after(count_clear_lo_ns - CROSS_NS) - roots_after(at);
    if (sure_count < 0)
      sure_count = 0;
    counted = int'(value[15:0]);
    if (counted < sure_count || counted > most_count)
      fail($sformatf("STATUS.SUBTREES read as %0d, expected %0d to %0d", counted, sure_count, most_count));

    // BUSY = 0 promises a final count
    if (value[STATUS_BUSY] === 1'b0) begin
      sure_count = roots_after(count_clear_hi_ns + CROSS_NS) - roots_after(at);
      if (counted < sure_count)
        fail($sformatf("STATUS.BUSY read as 0 with SUBTREES %0d short of %0d", counted, sure_count));
      if (outstanding_since_ns >= 0.0 && outstanding_since_ns < at - CROSS_NS)
        fail($sformatf("STATUS.BUSY read as 0 with %0d roots and %0d leaves outstanding since %0.3f ns",
                       expected_roots.size(), subtree_leaves.size(), outstanding_since_ns));
    end
  endfunction

  function automatic ring_expect_t node_step(logic [40:0] word, int tag, bit maybe);
    ring_expect_t due;
    logic         write;
    logic [1:0]   register;
    logic [31:0]  data;
    logic [31:0]  result;
    bit           was_running;

    due.valid  = 1'b1;
    due.maybe  = maybe;
    due.status = 1'b0;
    due.info   = 1'b0;
    due.mask   = '1;
    due.tag    = tag;
    due.at_ns  = $realtime;
    due.word   = word;

    // words for other nodes
    if (word[40])
      return due;
    if (word[38:34] != 5'd0) begin
      due.word[38:34] = word[38:34] - 5'd1;
      return due;
    end

    // words for this node
    write    = word[39];
    register = word[33:32];
    data     = word[31:0];
    case (register)
      REG_CONTROL: begin
        if (write) begin
          was_running = reg_run;
          reg_run     = data[0];
          if (!was_running && reg_run)
            next_log2 = reg_config;
          if (was_running && !reg_run)
            run_fell();
        end
        result = {31'd0, reg_run};
      end
      REG_CONFIG: begin
        if (write) begin
          if (reg_run || data < 32'd1 || data > 32'd8)
            reg_config_error = 1'b1;
          else
            reg_config = data[3:0];
        end
        result = {28'd0, reg_config};
      end
      REG_STATUS: begin
        if (write) begin
          if (data[STATUS_CONFIG_ERROR])
            reg_config_error = 1'b0;
          if (data[STATUS_RANGE_ERROR]) begin
            range_clear_lo_ns = $realtime;
            range_clear_hi_ns = $realtime;
          end
          if (data[STATUS_PAD_ERROR]) begin
            pad_clear_lo_ns = $realtime;
            pad_clear_hi_ns = $realtime;
          end
        end
        result = '0;
        result[STATUS_CONFIG_ERROR] = reg_config_error;
        due.status = 1'b1;
        due.mask[STATUS_BUSY] = 1'b0;
        due.mask[STATUS_PAD_ERROR] = 1'b0;
        due.mask[STATUS_RANGE_ERROR] = 1'b0;
        due.mask[15:0] = '0;
      end
      default: begin
        result = {VERSION, 12'd0, 4'(lanes)};
        due.info = 1'b1;
        if (lanes < 0)
          due.mask[3:0] = '0;
      end
    endcase
    due.word = {1'b1, write, 5'd0, register, result};
    return due;
  endfunction

  function automatic void ring_reset_acted();
    if (reg_run)
      run_fell();
    reg_run           = 1'b0;
    reg_config        = 4'd8;
    reg_config_error  = 1'b0;
    range_clear_lo_ns = $realtime - 2.0 * RING_PERIOD_NS;
    range_clear_hi_ns = 1.0e18;
    pad_clear_lo_ns   = range_clear_lo_ns;
    pad_clear_hi_ns   = range_clear_hi_ns;
    count_clear_lo_ns = range_clear_lo_ns;
    count_clear_hi_ns = range_clear_hi_ns;
  endfunction

  function automatic void ring_reset_ended();
    range_clear_hi_ns = $realtime;
    pad_clear_hi_ns   = $realtime;
    count_clear_hi_ns = $realtime;
  endfunction

  function automatic void ring_delivered(ring_expect_t due, logic [40:0] word);
    if (due.status)
      check_status(word[31:0], due.at_ns);
    if (due.info && lanes < 0) begin
      lanes = int'(word[3:0]);
      if (lanes < 2 || lanes > 4)
        fail($sformatf("INFO.LANES reads %0d, outside 2 to 4", lanes));
    end
    if (due.tag > 0)
      ring_rx.push_back(ring_result_t'{word, due.tag});
    if (due.tag < 0) begin
      poll_value = word[31:0];
      poll_ns    = due.at_ns;
      polls++;
    end
  endfunction

  always @(posedge ring_clk) begin : ring_side
    ring_expect_t due;
    bit           in_reset;

    ring_edge++;
    ring_edge_ns = $realtime;

    // ring reset as seen at this edge
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000)
        ring_high_edges++;
    end
    in_reset = (ring_low_edges >= 2) || (ring_high_edges >= 1 && ring_high_edges <= 2);
    if (ring_low_edges == 2)
      ring_reset_acted();
    if (ring_low_edges == 3)
      ring_judging = 1'b1;
    if (ring_high_edges == 3)
      ring_reset_ended();

    // output of the word seen two edges ago
    if (ring_judging) begin
      due = ring_pipe[1];
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (due.valid && ring_out_valid === 1'b1) begin
        if ((ring_out_data & due.mask) !== (due.word & due.mask))
          fail($sformatf("ring_out_data %h, expected %h (mask %h)", ring_out_data, due.word, due.mask));
        else
          ring_delivered(due, ring_out_data);
      end else if (due.valid && !due.maybe)
        fail($sformatf("ring word %h seen two ring_clk edges ago did not come out", due.word));
      else if (!due.valid && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid with no word due (ring_out_data %h)", ring_out_data));
    end

    ring_pipe[1]       = ring_pipe[0];
    ring_pipe[0].valid = 1'b0;
    if (ring_judging && ring_in_valid === 1'b1 && !in_reset)
      ring_pipe[0] = node_step(ring_in_data, ring_in_tag, ring_low_edges == 1);

    // next word into the node
    if (ring_tx.size() > 0 && ring_tx[0].at_edge != 0 && ring_tx[0].at_edge <= ring_edge)
      fail("bench: a ring word was scheduled for an edge already past");
    if (ring_tx.size() > 0 && (ring_tx[0].at_edge == 0 || ring_tx[0].at_edge == ring_edge + 1)) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_tx[0].word;
      ring_in_tag   <= ring_tx[0].tag;
      void'(ring_tx.pop_front());
    end else if (ring_poll) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= {1'b0, 1'b0, 5'd0, REG_STATUS, random_word(RNG_RING)};
      ring_in_tag   <= -1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= {random_word(RNG_RING), random_word(RNG_RING)};
      ring_in_tag   <= 0;
    end
  end

  // ====================================================================
  // Waits
  // ====================================================================

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #0.5;
  endtask

  // Time of a future ring_clk edge by its number
  function automatic realtime ring_edge_time(longint edge_number);
    return ring_edge_ns + real'(edge_number - ring_edge) * RING_PERIOD_NS;
  endfunction

  // ====================================================================
  // Register access through the ring
  // ====================================================================

  function automatic int ring_send(logic [40:0] word, longint at_edge);
    int tag = ring_next_tag++;
    ring_tx.push_back(ring_item_t'{word, tag, at_edge});
    return tag;
  endfunction

  task automatic ring_wait(int tag, output logic [40:0] word);
    int waited = 0;
    forever begin
      ring_cycles(1);
      foreach (ring_rx[i])
        if (ring_rx[i].tag == tag) begin
          word = ring_rx[i].word;
          ring_rx.delete(i);
          return;
        end
      waited++;
      if (waited > 64 + 2 * ring_tx.size()) begin
        fail($sformatf("ring word %0d never came back", tag));
        return;
      end
    end
  endtask

  // Passes round the ring until the hops run out at this node
  task automatic ring_access(bit write, logic [1:0] register, logic [31:0] data, int laps,
                             output logic [31:0] result);
    logic [40:0] word;
    word = {1'b0, write, 5'(laps * RING_NODES), register, data};
    forever begin
      ring_wait(ring_send(word, 0), word);
      if (failed || word[40])
        break;
      word[38:34] = word[38:34] - 5'(RING_NODES - 1);
    end
    result = word[31:0];
  endtask

  task automatic ring_write(logic [1:0] register, logic [31:0] data);
    logic [31:0] result;
    ring_access(1'b1, register, data, 0, result);
  endtask

  task automatic ring_read(logic [1:0] register, output logic [31:0] result);
    ring_access(1'b0, register, 32'd0, 0, result);
  endtask

  task automatic set_size(int log2);
    ring_write(REG_CONTROL, 32'd0);
    ring_write(REG_CONFIG, 32'(log2));
    if (reg_config != 4'(log2))
      fail($sformatf("bench: CONFIG %0d was not taken", log2));
    ring_write(REG_CONTROL, 32'd1);
    #(CROSS_NS);
  endtask

  task automatic set_run(bit run);
    ring_write(REG_CONTROL, {31'd0, run});
    #(CROSS_NS);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic core_reset_at(realtime start_ns);
    #(start_ns - $realtime);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period_ns);
    rst_n = 1'b1;
  endtask

  function automatic real ring_reset_ns();
    real ring_low = RING_RESET_CYCLES * RING_PERIOD_NS;
    real core_low = CORE_RESET_CYCLES * clk_period_ns;
    return (ring_low > core_low) ? ring_low : core_low;
  endfunction

  // A start on a ring_clk edge is moved off it, so that the bench and the node see the same edge
  task automatic ring_reset_at(realtime start_ns);
    real phase = (start_ns - ring_edge_ns) - RING_PERIOD_NS * $floor((start_ns - ring_edge_ns) / RING_PERIOD_NS);
    if (phase < 0.1 || phase > RING_PERIOD_NS - 0.1)
      start_ns += 0.2;
    #(start_ns - $realtime);
    ring_rst_n = 1'b0;
    #(ring_reset_ns());
    ring_rst_n = 1'b1;
  endtask

  // Both kinds side by side; kind 0 core, 1 ring, 2 both
  task automatic resets_at(int kind, realtime start_ns);
    fork
      if (kind != 1)
        core_reset_at(start_ns);
      if (kind != 0)
        ring_reset_at(start_ns);
    join
  endtask

  // ====================================================================
  // Streams
  // ====================================================================

  // Drawn one by one, since simulators order function arguments differently
  function automatic digest_t random_leaf();
    elem_t e [4];
    for (int i = 0; i < 4; i++)
      e[i] = random_word(RNG_DATA) % P;
    return pack(e[0], e[1], e[2], e[3]);
  endfunction

  function automatic void push_leaves(int count);
    for (int i = 0; i < count; i++)
      source_queue.push_back(random_leaf());
  endfunction

  task automatic wait_source_empty(int limit_cycles);
    longint start = cycle;
    while (source_queue.size() > 0 || din_valid === 1'b1) begin
      clk_cycles(1);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d leaves still unaccepted after %0d clk cycles", source_queue.size(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_roots(int limit_cycles, string what);
    longint start = cycle;
    while (source_queue.size() > 0 || din_valid === 1'b1 || subtree_leaves.size() > 0 || expected_roots.size() > 0) begin
      clk_cycles(16);
      if (failed)
        return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d roots, %0d leaves of a subtree and %0d queued leaves outstanding after %0d clk cycles",
                       what, expected_roots.size(), subtree_leaves.size(), source_queue.size(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_dout_valid(int limit_cycles, string what);
    longint start = cycle;
    while (dout_valid !== 1'b1) begin
      clk_cycles(1);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: no root offered within %0d clk cycles", what, limit_cycles));
        return;
      end
    end
  endtask

  // Leaves that bring the open subtree to its boundary
  function automatic void complete_subtree();
    int size    = 1 << (fill_open ? fill_log2 : next_log2);
    int pending = subtree_leaves.size() + source_queue.size();
    push_leaves((size - pending % size) % size);
  endfunction

  function automatic int ceil_div(longint numerator, longint denominator);
    return int'((numerator + denominator - 1) / denominator);
  endfunction

  // ====================================================================
  // Start and end of every run
  // ====================================================================

  task automatic bring_up();
    logic [31:0] value;
    realtime     core_release_ns;
    realtime     ring_release_ns;
    int          ring_edges;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    din_valid     = 1'b0;
    din_data      = '0;
    dout_ready    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // The design's own assertions are held off until the reset
    // synchronizers have taken the first reset in, since from a random
    // start state their disable condition is itself random
    $assertoff;

    // both resets at their minimum length from the random start
    core_release_ns = CORE_RESET_CYCLES * clk_period_ns + 0.1 + real'(random_below(RNG_TEST, 300)) / 1000.0;
    ring_edges = 3;
    while (ring_phase_ns + ring_edges * RING_PERIOD_NS + 0.5 < ring_reset_ns())
      ring_edges++;
    ring_release_ns = ring_phase_ns + ring_edges * RING_PERIOD_NS + 0.5 + real'(random_below(RNG_TEST, 2500)) / 1000.0;
    fork
      begin
        clk_cycles(6);
        $asserton;
      end
      begin
        #(core_release_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_release_ns);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(8);
    clk_cycles(24);

    ring_read(REG_INFO, value);
    ring_read(REG_CONTROL, value);
    ring_read(REG_CONFIG, value);
    ring_read(REG_STATUS, value);
    $display("run %s: seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns, LANES %0d",
             test_name, seed, clk_period_ns, ring_phase_ns, lanes);
  endtask

  task automatic check_known_answers();
    int      file;
    int      fields;
    int      count = 0;
    int      index;
    string   line;
    string   kind;
    digest_t left;
    digest_t right;
    digest_t parent;
    digest_t leaves [$];
    digest_t first [$];

    file = $fopen(COMPRESS_KAT, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", COMPRESS_KAT));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h %h", left, right, parent);
      if (fields != 3) begin
        fail($sformatf("unread line in %s: %s", COMPRESS_KAT, line));
        return;
      end
      if (compress(left, right) !== parent) begin
        fail($sformatf("reference disagrees with %s: H(%h, %h) = %h, file %h",
                       COMPRESS_KAT, left, right, compress(left, right), parent));
        return;
      end
      count++;
    end
    $fclose(file);

    file = $fopen(TREE_KAT, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", TREE_KAT));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%s %d %h", kind, index, parent);
      if (fields != 3) begin
        fail($sformatf("unread line in %s: %s", TREE_KAT, line));
        return;
      end
      if (kind == "leaf") begin
        leaves.push_back(parent);
      end else begin
        first = leaves[0:(1 << index) - 1];
        if (tree_root(first) !== parent) begin
          fail($sformatf("reference disagrees with %s on the root of %0d leaves", TREE_KAT, 1 << index));
          return;
        end
        count++;
      end
    end
    $fclose(file);

    if (count < 8) begin
      fail($sformatf("only %0d known answers found", count));
      return;
    end
    $display("run %s: reference agrees with %0d known answers", test_name, count);
  endtask

  // Quiet ports, then the registers against everything seen
  task automatic end_checks();
    logic [31:0] value;
    int          sure_count;

    if (subtree_leaves.size() > 0 || source_queue.size() > 0)
      fail("bench: a run ended with an incomplete subtree");
    wait_roots(400000, "end of run");
    sink_mode = SINK_READY;
    clk_cycles(300);
    #(CROSS_NS + 20.0 * clk_period_ns);
    ring_read(REG_STATUS, value);
    sure_count = roots_after(count_clear_hi_ns + CROSS_NS);
    if (value[STATUS_BUSY] !== 1'b0)
      fail($sformatf("STATUS.BUSY still 1 with nothing in flight (STATUS %h)", value));
    if (int'(value[15:0]) != (sure_count & 16'hFFFF))
      fail($sformatf("STATUS.SUBTREES %0d at the end, %0d roots since the ring reset", value[15:0], sure_count));
    $display("run %s: %0d leaves, %0d roots checked, STATUS %h", test_name, leaves_accepted, roots_checked, value);
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  // Steady state over back-to-back 256-leaf subtrees
  task automatic run_workload();
    int first;
    set_size(8);
    sink_mode           = SINK_READY;
    source_gap_permille = 0;
    first               = root_cycle.size();
    push_leaves(3 * 256);
    wait_roots(3000000, "workload");
    if (failures > 0)
      return;
    $display("FIGURE cycles_per_compression %0d",
             ceil_div(root_cycle[first + 2] - root_cycle[first], 2 * 255));
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic measure_small(int log2, int subtrees, string figure);
    int first;
    set_size(log2);
    first = root_cycle.size();
    push_leaves(subtrees << log2);
    wait_roots(3000000, figure);
    if (failures > 0)
      return;
    $display("FIGURE %s %0d", figure,
             ceil_div(root_cycle[first + subtrees - 1] - root_cycle[first], (subtrees - 1) * ((1 << log2) - 1)));
  endtask

  task automatic run_small();
    sink_mode           = SINK_READY;
    source_gap_permille = 0;
    measure_small(1, 128, "cycles_per_compression_2");
    measure_small(5, 8, "cycles_per_compression_32");
  endtask

  task automatic run_sizes();
    sink_mode           = SINK_RANDOM;
    sink_ready_percent  = 80;
    source_gap_permille = 100;

    // one subtree of every size, size changed between subtrees
    for (int log2 = 1; log2 <= 8; log2++) begin
      set_size(log2);
      push_leaves(1 << log2);
      wait_source_empty(400000);
    end

    // RUN falls inside a 16-leaf subtree and the subtree still completes
    set_size(4);
    push_leaves(8);
    wait_source_empty(400000);
    set_run(1'b0);
    push_leaves(8);
    wait_source_empty(20000);
    push_leaves(1);
    clk_cycles(600);
    if (source_queue.size() != 1 || fill_open)
      fail("a leaf was taken at a subtree boundary while RUN was 0");
    ring_write(REG_CONFIG, 32'd2);
    set_run(1'b1);
    push_leaves(3);

    // RUN=0, CONFIG, RUN=1 inside an 8-leaf subtree
    wait_source_empty(400000);
    set_size(3);
    push_leaves(4);
    wait_source_empty(400000);
    set_size(1);
    push_leaves(4);
    wait_source_empty(20000);
    push_leaves(2 * 2);
    wait_roots(3000000, "sizes");
  endtask

  task automatic run_backpressure();
    set_size(1);
    source_gap_permille = 500;
    sink_mode           = SINK_RANDOM;
    push_leaves(48 * 2);
    for (int phase = 0; phase < 40 && (source_queue.size() > 0 || expected_roots.size() > 0 || subtree_leaves.size() > 0); phase++) begin
      sink_ready_percent = (phase % 3 == 0) ? 5 : (phase % 3 == 1) ? 50 : 95;
      clk_cycles(2000);
    end
    wait_roots(400000, "2-leaf subtrees under back-pressure");

    set_size(3);
    source_gap_permille = 800;
    sink_ready_percent  = 30;
    push_leaves(6 * 8);
    wait_roots(400000, "8-leaf subtrees under back-pressure");
  endtask

  task automatic run_drain();
    // a 256-leaf fill, then two 4-leaf fills, while the first root waits
    sink_mode           = SINK_HOLD;
    source_gap_permille = 0;
    set_size(8);
    push_leaves(256);
    wait_source_empty(10000);
    set_size(2);
    push_leaves(4);
    wait_source_empty(400000);
    set_run(1'b0);
    set_run(1'b1);
    push_leaves(4);
    wait_dout_valid(600000, "first root of the drain");
    clk_cycles(3000);
    sink_mode = SINK_READY;
    wait_roots(200000, "4-leaf fills behind a 256-leaf fill");

    // a lone 4-leaf subtree in an open fill
    push_leaves(4);
    wait_roots(60000, "lone 4-leaf subtree");

    // five 64-leaf subtrees across two fills
    set_size(6);
    push_leaves(5 * 64);
    wait_roots(600000, "five 64-leaf subtrees");
  endtask

  task automatic run_errors();
    logic [31:0] value;
    logic [40:0] word;
    digest_t     leaf;
    int          register;
    int          tags [$];
    logic [31:0] config_values [7] = '{0, 9, 15, 5, 12, 8, 1};

    set_size(1);
    sink_mode = SINK_READY;
    push_leaves(2);
    wait_roots(100000, "clean subtree");
    ring_read(REG_STATUS, value);

    // elements at and above p
    leaf = random_leaf();
    leaf[30:0] = P[30:0];
    source_queue.push_back(leaf);
    leaf = random_leaf();
    leaf[61:31] = 31'h7FFF_FFFF;
    leaf[123:93] = P[30:0] + 31'd1;
    source_queue.push_back(leaf);
    wait_roots(100000, "subtree with elements out of range");
    #(CROSS_NS);
    ring_read(REG_STATUS, value);
    if (value[STATUS_RANGE_ERROR] !== 1'b1 || value[STATUS_PAD_ERROR] !== 1'b0)
      fail($sformatf("STATUS %h after out-of-range elements only", value));

    // the bounds in every element position: p - 1 stays, p becomes 0
    leaf = {4'b0000, {4{P[30:0] - 31'd1}}};
    source_queue.push_back(leaf);
    leaf = {4'b0000, {4{P[30:0]}}};
    source_queue.push_back(leaf);
    wait_roots(100000, "subtree with elements at p - 1 and p");

    // Each position alone, since p and 0 hash alike: only RANGE_ERROR
    // shows a comparator that misses p, and p - 1 must leave it clear
    for (int position = 0; position < 4; position++) begin
      ring_access(1'b1, REG_STATUS, 32'h0002_0000, 0, value);
      leaf = random_leaf();
      leaf[31*position +: 31] = P[30:0] - 31'd1;
      source_queue.push_back(leaf);
      push_leaves(1);
      wait_roots(100000, "subtree with one element at p - 1");
      #(CROSS_NS);
      ring_read(REG_STATUS, value);
      if (value[STATUS_RANGE_ERROR] !== 1'b0)
        fail($sformatf("RANGE_ERROR set by an element at p - 1 in position %0d", position));
      leaf = random_leaf();
      leaf[31*position +: 31] = P[30:0];
      source_queue.push_back(leaf);
      push_leaves(1);
      wait_roots(100000, "subtree with one element at p");
      #(CROSS_NS);
      ring_read(REG_STATUS, value);
      if (value[STATUS_RANGE_ERROR] !== 1'b1)
        fail($sformatf("RANGE_ERROR clear after an element at p in position %0d", position));
    end

    // non-zero pad bits, then both faults in one leaf
    leaf = random_leaf();
    leaf[127:124] = 4'b1000;
    source_queue.push_back(leaf);
    leaf = random_leaf();
    leaf[127:124] = 4'b0001;
    leaf[92:62] = 31'h7FFF_FFFF;
    source_queue.push_back(leaf);
    leaf = random_leaf();
    leaf[127:124] = 4'b1111;
    source_queue.push_back(leaf);
    leaf = random_leaf();
    leaf[30:0] = P[30:0] + 31'(random_below(RNG_DATA, (1 << 27) - 1));
    source_queue.push_back(leaf);
    wait_roots(100000, "subtrees with pad bits set");
    #(CROSS_NS);

    // write 1 to clear, one bit at a time
    ring_access(1'b1, REG_STATUS, 32'h0000_0000, 0, value);
    ring_access(1'b1, REG_STATUS, 32'hFFF8_FFFF, 0, value);
    ring_access(1'b1, REG_STATUS, 32'h0004_0000, 0, value);
    if (value[STATUS_RANGE_ERROR] !== 1'b1 || value[STATUS_PAD_ERROR] !== 1'b0)
      fail($sformatf("STATUS %h after clearing PAD_ERROR alone", value));
    ring_access(1'b1, REG_STATUS, 32'h0002_0000, 0, value);
    if (value[18:16] !== 3'b000)
      fail($sformatf("STATUS %h after clearing RANGE_ERROR", value));

    // CONFIG while RUN=1, and values outside 1 to 8
    ring_access(1'b1, REG_CONFIG, 32'd3, 0, value);
    ring_read(REG_STATUS, value);
    if (value[STATUS_CONFIG_ERROR] !== 1'b1)
      fail("a CONFIG write while RUN=1 did not set CONFIG_ERROR");
    ring_access(1'b1, REG_STATUS, 32'h0001_0000, 0, value);
    set_run(1'b0);
    foreach (config_values[i]) begin
      ring_access(1'b1, REG_CONFIG, config_values[i], 0, value);
      ring_read(REG_STATUS, value);
      ring_access(1'b1, REG_STATUS, 32'h0001_0000, 0, value);
    end

    // read-only INFO and unused CONTROL bits
    ring_access(1'b1, REG_INFO, random_word(RNG_TEST), 0, value);
    ring_access(1'b1, REG_CONTROL, 32'hFFFF_FFFE, 0, value);
    ring_access(1'b1, REG_CONTROL, 32'h8000_0001, 0, value);
    ring_access(1'b1, REG_CONTROL, 32'h0000_0000, 0, value);

    // every register through the ring, with hops on the way
    for (int laps = 1; laps <= 7; laps++) begin
      register = random_below(RNG_TEST, 4);
      ring_access(1'b0, 2'(register), random_word(RNG_TEST), laps, value);
      ring_access(1'b1, 2'(register), (register == 1) ? 32'(1 + random_below(RNG_TEST, 8)) :
                  (register == 0) ? 32'd0 : random_word(RNG_TEST) & 32'h0006_FFFF, laps, value);
    end
    for (int r = 0; r < 4; r++) begin
      ring_access(1'b0, 2'(r), 32'd0, 1 + random_below(RNG_TEST, 7), value);
      ring_access(1'b1, 2'(r), (r == 1) ? 32'd2 : 32'd0, 1 + random_below(RNG_TEST, 7), value);
    end

    // back-to-back words, for this node and passing through
    for (int i = 0; i < 24; i++) begin
      case (random_below(RNG_TEST, 4))
        0: begin
          word     = 41'({random_word(RNG_TEST), random_word(RNG_TEST)});
          word[40] = 1'b1;
        end
        1:       word = {1'b0, 1'(random_below(RNG_TEST, 2)), 5'(1 + random_below(RNG_TEST, 31)),
                         2'(random_below(RNG_TEST, 4)), random_word(RNG_TEST)};
        2:       word = {1'b0, 1'b0, 5'd0, 2'(random_below(RNG_TEST, 4)), random_word(RNG_TEST)};
        default: word = {1'b0, 1'b1, 5'd0, REG_CONFIG, 32'(1 + random_below(RNG_TEST, 8))};
      endcase
      tags.push_back(ring_send(word, 0));
    end
    foreach (tags[i])
      ring_wait(tags[i], word);

    // the sticky bits set again in traffic
    set_size(2);
    for (int i = 0; i < 8; i++) begin
      leaf = random_leaf();
      if (i == 3)
        leaf[127:124] = 4'b0100;
      if (i == 6)
        leaf[61:31] = P[30:0] + 31'd5;
      source_queue.push_back(leaf);
    end
    wait_roots(100000, "errors in traffic");
    #(CROSS_NS);
    ring_read(REG_STATUS, value);
    if (value[18:16] !== 3'b110)
      fail($sformatf("STATUS %h after errors in traffic", value));
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    realtime     start_ns;
    longint      released;
    int          waited;

    set_size(2);
    source_gap_permille = 996;
    sink_mode           = SINK_RANDOM;
    sink_ready_percent  = 70;
    push_leaves(400);

    for (int round = 0; round < 4 && !failed; round++) begin
      case (round)
        0:       clk_cycles(5000 + random_below(RNG_TEST, 2000));
        1:       clk_cycles(3000);
        2:       clk_cycles(1000);
        default: clk_cycles(4000 + random_below(RNG_TEST, 2000));
      endcase
      ring_poll = 1'b1;
      ring_cycles(10);
      waited = 0;
      while (round == 1 && !(din_valid === 1'b1 && din_ready === 1'b1) && waited < 40000) begin
        clk_cycles(1);
        waited++;
      end
      while (round == 2 && !(dout_valid === 1'b1 && dout_ready === 1'b1) && waited < 40000) begin
        clk_cycles(1);
        waited++;
      end
      if (waited >= 40000)
        fail($sformatf("no %s transfer within 40000 clk cycles", (round == 1) ? "din" : "dout"));

      // a transfer is due at the next edge in rounds 1 and 2
      if (round == 1 || round == 2)
        start_ns = $realtime - 0.1 + clk_period_ns - 0.3;
      else
        start_ns = $realtime + 0.2 + real'(random_below(RNG_TEST, 500)) / 1000.0;

      // the source offers a leaf throughout, so one is due at the first edge after the release
      source_gap_permille = 0;
      core_reset_at(start_ns);
      released = cycle;
      @(posedge clk);
      if (din_valid !== 1'b1)
        fail("bench: no din transfer attempted in the first cycle after rst_n rose");
      #0.1;
      source_gap_permille = 996;
      while (din_ready !== 1'b1 && cycle - released < 8)
        clk_cycles(1);
      if (din_ready !== 1'b1)
        fail("din_ready not back within 8 clk cycles of the core reset");
      ring_poll = 1'b0;
      ring_cycles(4);
      ring_read(REG_CONTROL, value);
      ring_read(REG_CONFIG, value);
      ring_read(REG_STATUS, value);
    end

    while (source_queue.size() > 1)
      void'(source_queue.pop_back());
    complete_subtree();
    wait_roots(400000, "traffic after core resets");

    // reset bypass: with test_mode at 1 the raw reset acts at the next edge
    clk_cycles(4);
    test_mode = 1'b1;
    clk_cycles(2);
    rst_n = 1'b0;
    clk_cycles(1);
    if (din_ready !== 1'b0)
      fail("din_ready still high one clk edge into a core reset with test_mode at 1");
    clk_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    clk_cycles(1);
    if (din_ready !== 1'b0)
      fail("din_ready high at the first clk edge after a bypassed core reset");
    test_mode = 1'b0;
    clk_cycles(8);
    push_leaves(1 << next_log2);
    wait_roots(400000, "traffic after a bypassed core reset");
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    longint      edge_number;
    realtime     start_ns;
    digest_t     leaf;

    set_size(2);
    source_gap_permille = 996;
    sink_mode           = SINK_RANDOM;
    sink_ready_percent  = 80;
    push_leaves(160);
    clk_cycles(24000);

    // errors to be cleared
    ring_access(1'b1, REG_CONFIG, 32'd5, 0, value);
    leaf = random_leaf();
    leaf[127:124] = 4'b0010;
    source_queue.insert(1, leaf);
    clk_cycles(3000);
    ring_read(REG_STATUS, value);
    if (value[18:16] !== 3'b101)
      fail($sformatf("STATUS %h before the ring reset", value));

    // hold the roots back so that the count is settled
    sink_mode = SINK_HOLD;
    clk_cycles(200);
    ring_cycles(1);
    edge_number = ring_edge;
    start_ns = ring_edge_ns + 0.3 * RING_PERIOD_NS + real'(random_below(RNG_TEST, 1600)) / 1000.0;

    // words at edges 2 to 6 after the fall are lost, those from edge 7 on are taken
    for (int k = 2; k <= 6; k++)
      void'(ring_send({1'b0, 1'b1, 5'd0, (k % 2) ? REG_CONTROL : REG_CONFIG, (k % 2) ? 32'd1 : 32'd3}, edge_number + k));
    void'(ring_send({1'b0, 1'b0, 5'd0, REG_CONTROL, 32'd0}, edge_number + 7));
    void'(ring_send({1'b0, 1'b0, 5'd0, REG_CONFIG, 32'd0}, edge_number + 8));
    void'(ring_send({1'b0, 1'b0, 5'd0, REG_STATUS, 32'd0}, edge_number + 9));
    void'(ring_send({1'b0, 1'b0, 5'd0, REG_INFO, 32'd0}, edge_number + 10));
    ring_reset_at(start_ns);
    if (ring_edge > edge_number + 4 || ring_rst_n !== 1'b1)
      fail("bench: ring reset did not end between the planned edges");
    ring_cycles(12);
    if (reg_run || reg_config != 4'd8)
      fail("bench: words sent in the ring reset were taken");

    // the core stops at the next subtree boundary
    ring_read(REG_STATUS, value);
    if (value[18:16] !== 3'b000 || value[15:0] !== 16'd0)
      fail($sformatf("STATUS %h after the ring reset", value));
    sink_mode = SINK_READY;
    clk_cycles(40000);
    if (fill_open)
      fail("the subtree open at the ring reset was not completed by the source");
    if (source_queue.size() == 0)
      fail("bench: the source ran dry before the ring reset could stop it");

    ring_access(1'b1, REG_CONFIG, 32'd2, 0, value);
    set_run(1'b1);
    source_gap_permille = 300;
    complete_subtree();
    wait_roots(400000, "traffic after the ring reset");
  endtask

  // One root waits on dout; reset near its handshake, then near RUN rising
  task automatic sweep_step(int kind, int count_shift, int run_shift);
    realtime handshake_ns;
    realtime start_ns;
    longint  edge_number;
    int      tag;
    logic [31:0] value;

    // core to ring: SUBTREES steps at the handshake
    clk_cycles(1);
    handshake_ns = $realtime - 0.1 + 5.0 * clk_period_ns;
    start_ns     = handshake_ns + (real'(count_shift) + 0.35) * clk_period_ns;
    fork
      resets_at(kind, start_ns);
      begin
        clk_cycles(3);
        sink_mode = SINK_ONCE;
      end
    join
    ring_cycles(6);
    clk_cycles(40);
    ring_read(REG_STATUS, value);

    // ring to core: RUN rises with CONFIG at 1
    if (kind == 0)
      set_run(1'b0);
    ring_write(REG_CONFIG, 32'd1);
    ring_cycles(1);
    edge_number = ring_edge + 3;
    start_ns = ring_edge_time(edge_number) + (real'(run_shift) + 0.35) * clk_period_ns;
    tag      = ring_send({1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1}, edge_number);
    resets_at(kind, start_ns);
    ring_cycles(6);
    clk_cycles(40);
    if (!reg_run) begin
      ring_write(REG_CONFIG, 32'd1);
      set_run(1'b1);
    end
    ring_read(REG_CONTROL, value);
    ring_read(REG_CONFIG, value);
    ring_read(REG_STATUS, value);
    for (int i = ring_rx.size() - 1; i >= 0; i--)
      if (ring_rx[i].tag == tag)
        ring_rx.delete(i);

    // recovery: a fresh subtree with its root held on dout
    push_leaves(2);
    wait_dout_valid(60000, $sformatf("reset kind %0d, shifts %0d and %0d clk cycles", kind, count_shift, run_shift));
  endtask

  task automatic run_reset_sweep();
    set_size(1);
    sink_mode           = SINK_HOLD;
    source_gap_permille = 0;
    push_leaves(2);
    wait_dout_valid(60000, "first root of the sweep");
    // SUBTREES takes up to two ring_clk cycles to cross, RUN about three clk cycles
    for (int step = 0; step < 36 && !failed; step++)
      sweep_step(step % 3, step / 3 - 3, (step / 3) % 8 - 2);
    sink_mode = SINK_READY;
    wait_roots(100000, "reset sweep");
  endtask

  task automatic run_status_poll();
    realtime last_root_ns;
    set_size(2);
    ring_poll           = 1'b1;
    source_gap_permille = 200;
    for (int batch = 0; batch < 4 && !failed; batch++) begin
      sink_mode          = SINK_RANDOM;
      sink_ready_percent = 30 + 20 * batch;
      push_leaves(4 * (batch + 2));
      wait_roots(200000, "batch of 4-leaf subtrees");
      last_root_ns = root_ns[root_ns.size() - 1];

      // BUSY falls once the count is final
      while (!failed && !(poll_ns > last_root_ns && poll_value[STATUS_BUSY] === 1'b0)) begin
        ring_cycles(1);
        if ($realtime - last_root_ns > 16.0 * clk_period_ns + 2.0 * CROSS_NS + 200.0)
          fail($sformatf("STATUS.BUSY still 1 at %0.1f ns after the last root (STATUS %h)",
                         $realtime - last_root_ns, poll_value));
      end
      ring_cycles(8);
    end
    ring_poll = 1'b0;
    $display("run %s: %0d STATUS polls", test_name, polls);
  endtask

  task automatic run_four_state();
    set_size(1);
    sink_mode = SINK_READY;
    push_leaves(2);
    wait_roots(100000, "four-state subtree");
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    clk        = 1'b0;
    ring_clk   = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_failures=%d", max_failures));
    seed_streams();
    ring_phase_ns = real'(random_below(RNG_TEST, 4000)) / 1000.0;

    // clocks, the high phase rounded down to a picosecond
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns  = clk_period_ns - clk_high_ns;
    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join_none

    // about two and a half times the length of a passing run
    case (test_name)
      "workload":    watchdog_ns = 1.2e6;
      "small":       watchdog_ns = 7.0e5;
      "sizes":       watchdog_ns = 1.0e6;
      "drain":       watchdog_ns = 1.1e6;
      "reset_sweep": watchdog_ns = 8.0e5;
      default:       watchdog_ns = 3.0e5;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
      end
    join_none

    bring_up();
    check_known_answers();

    case (test_name)
      "workload":     run_workload();
      "small":        run_small();
      "sizes":        run_sizes();
      "backpressure": run_backpressure();
      "drain":        run_drain();
      "errors":       run_errors();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "reset_sweep":  run_reset_sweep();
      "status_poll":  run_status_poll();
      "four_state":   run_four_state();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    if (!failed)
      end_checks();
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
