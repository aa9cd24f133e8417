// ----------------------------------------------------------------------
// tb_ring_node.sv    Unit testbench of the ring node and crossings
// ----------------------------------------------------------------------

module tb_ring_node;

  timeunit 1ps;
  timeprecision 1ps;

  import mhe_pkg::*;

  localparam int CLK_LOW     = 444;
  localparam int CLK_HIGH    = 445;
  localparam int RING_HALF   = 2000;
  localparam int RING_PERIOD = 2 * RING_HALF;
  localparam int CYCLES      = 1 << 16;

  // Longest time from an error pulse to its sticky bit: holdoff, toggle
  // register, two synchronizer flops and edge detection, with margin
  localparam longint ERROR_LATENCY = 40000;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_rst;
  logic clk_ring_rst;

  int unsigned ring_phase;

  initial begin
    ring_phase = $urandom_range(RING_PERIOD - 1, 1);
    #(ring_phase);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  initial begin
    forever begin
      #(CLK_LOW)  clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  mhe_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (1'b0),
    .rst         (ring_rst)
  );

  mhe_reset_sync u_ring_rst_core_sync (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (1'b0),
    .rst         (clk_ring_rst)
  );

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        ring_in_valid = 1'b0;
  logic [40:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [40:0] ring_out_data;
  logic        core_run;
  logic [3:0]  core_size;
  logic        core_busy     = 1'b0;
  logic        root_taken    = 1'b0;
  logic        range_error   = 1'b0;
  logic        pad_error     = 1'b0;

  mhe_ring_node u_dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .clk_ring_rst   (clk_ring_rst),
    .test_mode      (1'b0),
    .core_run       (core_run),
    .core_size      (core_size),
    .core_busy      (core_busy),
    .root_taken     (root_taken),
    .range_error    (range_error),
    .pad_error      (pad_error)
  );

  // ====================================================================
  // Bookkeeping
  // ====================================================================

  typedef struct {
    int          id;
    logic [40:0] word;
  } queued_t;

  int          errors    = 0;
  int          ring_edge = 0;
  int          next_id   = 0;
  queued_t     send_queue [$];
  int          capture_of [int];

  // Words by the ring edge at which the node captured them
  logic        sent_valid [CYCLES];
  logic [40:0] sent_data  [CYCLES];
  logic        seen_valid [CYCLES];
  logic [40:0] seen_data  [CYCLES];
  longint      edge_time  [CYCLES];

  // Core-domain history
  int          roots_total = 0;
  int          roots_at_edge [CYCLES];
  longint      root_last   = -1;
  longint      range_last  = -1;
  longint      pad_last    = -1;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic int slot(input int edge_number);
    return (edge_number + CYCLES) % CYCLES;
  endfunction

  function automatic logic [40:0] make_word(input logic done, input logic write, input logic [4:0] hops,
                                            input logic [1:0] register, input logic [31:0] value);
    return {done, write, hops, register, value};
  endfunction

  function automatic int push(input logic [40:0] word);
    queued_t entry;

    entry.id   = next_id;
    entry.word = word;
    next_id    = next_id + 1;
    send_queue.push_back(entry);
    return entry.id;
  endfunction

  // Queue a word just after a rising edge, so that the driver takes it
  // at the next falling edge when the queue is empty
  task automatic send(input logic [40:0] word, output int capture);
    int id;

    @(posedge ring_clk);
    #1;
    id = push(word);
    wait (capture_of.exists(id));
    capture = capture_of[id];
    capture_of.delete(id);
  endtask

  // Ends just after a falling edge, once the monitor has run
  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
    #1;
  endtask

  // Offset from a falling edge of ring_clk that keeps 100 ps from either edge
  function automatic int offset();
    int value;

    value = $urandom_range(RING_PERIOD - 300, 100);
    if (value >= RING_HALF - 100) begin
      value = value + 200;
    end
    return value;
  endfunction

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    edge_time[slot(ring_edge)]     = $time;
    roots_at_edge[slot(ring_edge)] = roots_total;
  end

  always @(posedge clk) begin
    if (root_taken) begin
      roots_total = roots_total + 1;
      root_last   = $time;
    end
    if (range_error) begin
      range_last = $time;
    end
    if (pad_error) begin
      pad_last = $time;
    end
  end

  // core_size must hold while core_run stays high
  logic       run_last  = 1'b0;
  logic [3:0] size_last = '0;

  always @(posedge clk) begin
    if (core_run === 1'b1 && run_last && core_size !== size_last) begin
      fail($sformatf("core_size changed from %0d to %0d under core_run", size_last, core_size));
    end
    run_last  = core_run === 1'b1;
    size_last = core_size;
  end

  // ====================================================================
  // Register model
  // ====================================================================

  logic       model_run;
  logic [3:0] model_size;
  logic [2:0] model_errors;

  function automatic void model_reset();
    model_run    = 1'b0;
    model_size   = SIZE_RESET;
    model_errors = '0;
  endfunction

  // Expected answer; the STATUS fields that cross from clk are zero here
  function automatic logic [40:0] model_word(input logic [40:0] word);
    logic [31:0] value;
    logic [31:0] result;

    value  = word[31:0];
    result = '0;

    if (word[40]) begin
      return word;
    end
    if (word[38:34] != '0) begin
      return {word[40:39], word[38:34] - 5'd1, word[33:0]};
    end

    case (word[33:32])
      REG_CONTROL: begin
        if (word[39]) begin
          model_run = value[0];
        end
        result[0] = model_run;
      end
      REG_CONFIG: begin
        if (word[39]) begin
          if (!model_run && value[3:0] >= 4'd1 && value[3:0] <= 4'd8) begin
            model_size = value[3:0];
          end else begin
            model_errors[0] = 1'b1;
          end
        end
        result[3:0] = model_size;
      end
      REG_STATUS: begin
        if (word[39]) begin
          model_errors = model_errors & ~value[18:16];
        end
        result[18:16] = model_errors;
      end
      default: begin
        result = {VERSION, 12'd0, 4'(LANES)};
      end
    endcase

    return {1'b1, word[39:32], result};
  endfunction

  // ====================================================================
  // Checks on polled STATUS answers
  // ====================================================================

  logic   poll_status = 1'b0;
  logic   poll_errors = 1'b0;
  int     polls       = 0;
  int     busy_clear  = 0;
  longint clear_time [2] = '{0, 0};

  // The answer loaded at edge E holds the count sampled at edge E-2. It
  // must lie between the counts at E-3 and E, and with BUSY clear it
  // must be final. BUSY must be set when sampled within 16 clk cycles
  // of the last count step.
  function automatic void check_subtrees(input logic [40:0] answer);
    logic [15:0] count;
    logic [15:0] low;
    logic [15:0] high;
    longint      sampled;

    polls++;
    sampled = edge_time[slot(ring_edge - 2)];
    if (!answer[31] && sampled > root_last + 400 && sampled < root_last + 16 * (CLK_LOW + CLK_HIGH) - 400) begin
      fail($sformatf("BUSY clear %0t ps after the last count step", sampled - root_last));
    end
    count = answer[15:0];
    low   = 16'(roots_at_edge[slot(ring_edge - 3)]);
    high  = 16'(roots_at_edge[slot(ring_edge)]);
    if (16'(count - low) > 16'(high - low)) begin
      fail($sformatf("SUBTREES %0d outside %0d..%0d", count, low, high));
    end
    if (!answer[31]) begin
      busy_clear++;
      if (count != high) begin
        fail($sformatf("BUSY clear with SUBTREES %0d, %0d roots taken", count, high));
      end
    end
  endfunction

  // An event older than the last clear by more than the latency must be
  // gone, and an event newer than the clear must show within the latency
  function automatic void check_errors(input logic [40:0] answer);
    longint formed;
    longint last_event [2];

    formed        = edge_time[slot(ring_edge)];
    last_event[0] = range_last;
    last_event[1] = pad_last;
    for (int kind = 0; kind < 2; kind++) begin
      if (last_event[kind] > clear_time[kind] && last_event[kind] + ERROR_LATENCY < formed && !answer[17 + kind]) begin
        fail($sformatf("error %0d of %0t ps lost", kind, last_event[kind]));
      end
      if (last_event[kind] + ERROR_LATENCY < clear_time[kind] && answer[17 + kind]) begin
        fail($sformatf("error %0d set, no event since %0t ps", kind, last_event[kind]));
      end
    end
  endfunction

  // ====================================================================
  // Monitor and driver, at the falling edge of ring_clk
  // ====================================================================

  always @(negedge ring_clk) begin
    int      capture;
    queued_t entry;

    capture = slot(ring_edge - 1);
    seen_valid[capture] = ring_out_valid;
    seen_data[capture]  = ring_out_data;

    if (ring_out_valid && ring_out_data[40] && ring_out_data[33:32] == REG_STATUS && sent_valid[capture]) begin
      if (poll_status && sent_data[capture][40:34] == '0) begin
        check_subtrees(ring_out_data);
      end
      if (ring_out_data[39]) begin
        for (int kind = 0; kind < 2; kind++) begin
          if (sent_data[capture][17 + kind]) begin
            clear_time[kind] = edge_time[slot(ring_edge)];
          end
        end
      end else if (poll_errors) begin
        check_errors(ring_out_data);
      end
    end

    if (poll_status && send_queue.size() == 0) begin
      void'(push(make_word(1'b0, 1'b0, 5'd0, REG_STATUS, '0)));
    end

    capture = slot(ring_edge + 1);
    if (send_queue.size() != 0) begin
      entry = send_queue.pop_front();
      ring_in_valid       <= 1'b1;
      ring_in_data        <= entry.word;
      sent_valid[capture] = 1'b1;
      sent_data[capture]  = entry.word;
      capture_of[entry.id] = ring_edge + 1;
    end else begin
      ring_in_valid       <= 1'b0;
      ring_in_data        <= {$urandom(), $urandom()};
      sent_valid[capture] = 1'b0;
    end
  end

  // ====================================================================
  // Access helpers
  // ====================================================================

  // One access executed here; returns the data field and the capture edge
  task automatic access(input logic write, input logic [1:0] register, input logic [31:0] value,
                        output logic [31:0] result, output int capture);
    send(make_word(1'b0, write, 5'd0, register, value), capture);
    wait (ring_edge >= capture + 1);
    wait_ring(1);
    if (!seen_valid[slot(capture)]) begin
      fail($sformatf("no answer to access of register %0d", register));
    end else if (seen_data[slot(capture)][40:32] != {1'b1, write, 5'd0, register}) begin
      fail($sformatf("answer header %h for register %0d", seen_data[slot(capture)][40:32], register));
    end
    result = seen_data[slot(capture)][31:0];
  endtask

  task automatic write_register(input logic [1:0] register, input logic [31:0] value, output logic [31:0] result);
    int capture;

    access(1'b1, register, value, result, capture);
  endtask

  task automatic expect_register(input logic [1:0] register, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] result;
    int          capture;

    access(1'b0, register, '0, result, capture);
    if ((result & mask) != expected) begin
      fail($sformatf("%s: read %h, expected %h under mask %h", what, result, expected, mask));
    end
  endtask

  task automatic clear_errors(input logic [1:0] kinds);
    logic [31:0] result;

    write_register(REG_STATUS, {13'd0, kinds, 17'd0}, result);
  endtask

  task automatic pulse(input logic [1:0] kinds);
    @(negedge clk);
    range_error = kinds[0];
    pad_error   = kinds[1];
    @(negedge clk);
    range_error = 1'b0;
    pad_error   = 1'b0;
  endtask

  task automatic roots(input int count);
    repeat (count) begin
      @(negedge clk);
      root_taken = 1'b1;
      @(negedge clk);
      root_taken = 1'b0;
    end
  endtask

  // ====================================================================
  // Test: protocol and registers, back to back
  // ====================================================================

  task automatic test_protocol();
    int          first;
    int          last;
    logic [40:0] word;
    logic [40:0] expected;
    logic [31:0] result;

    $display("test protocol");
    model_reset();

    @(posedge ring_clk);
    #1;
    first = ring_edge + 1;
    for (int index = 0; index < 3000; index++) begin
      word = make_word(1'($urandom_range(7, 0) == 0), 1'($urandom_range(1, 0)),
                       $urandom_range(3, 0) == 0 ? 5'($urandom_range(31, 1)) : 5'd0,
                       2'($urandom_range(3, 0)), $urandom());
      case ($urandom_range(7, 0))
        0: word[31:0] = 32'($urandom_range(15, 0));
        1: word[31:0] = 32'($urandom_range(8, 1));
        2: word[31:0] = 32'h0007_0000;
        default: ;
      endcase
      void'(push(word));
    end
    wait (send_queue.size() == 0);
    wait_ring(4);
    last = ring_edge - 3;

    // Every word comes out one ring cycle after its capture
    for (int capture = first; capture <= last; capture++) begin
      if (sent_valid[slot(capture)] != seen_valid[slot(capture)]) begin
        fail($sformatf("edge %0d: valid in %b, out %b", capture, sent_valid[slot(capture)],
                       seen_valid[slot(capture)]));
        continue;
      end
      if (!sent_valid[slot(capture)]) begin
        continue;
      end
      expected = model_word(sent_data[slot(capture)]);
      if (seen_data[slot(capture)] != expected) begin
        fail($sformatf("edge %0d: word %h gave %h, expected %h", capture, sent_data[slot(capture)],
                       seen_data[slot(capture)], expected));
      end
    end
    if (last - first < 2900) begin
      fail("protocol words were not sent back to back");
    end

    write_register(REG_CONTROL, 32'd0, result);
    write_register(REG_STATUS, 32'h0007_0000, result);
    model_reset();
  endtask

  // ====================================================================
  // Test: RUN and CONFIG into clk
  // ====================================================================

  task automatic test_run_and_size();
    logic [31:0] result;
    logic [3:0]  size;
    logic        was_low;

    $display("test run and size");

    for (int round = 0; round < 20; round++) begin
      size = 4'($urandom_range(8, 1));
      write_register(REG_CONFIG, {28'd0, size}, result);
      if (result[3:0] != size) begin
        fail($sformatf("CONFIG write of %0d read back %0d", size, result[3:0]));
      end
      write_register(REG_CONTROL, 32'd1, result);
      wait_ring(1);
      if (!core_run) begin
        fail("core_run not set two ring cycles after RUN");
      end
      if (core_size != size) begin
        fail($sformatf("core_size %0d with core_run set, expected %0d", core_size, size));
      end

      // Rejected while RUN is set, and core_size stays frozen
      write_register(REG_CONFIG, {28'd0, 4'($urandom_range(8, 1))}, result);
      if (result[3:0] != size) begin
        fail("CONFIG changed by a write while RUN was set");
      end
      expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "CONFIG_ERROR after a write under RUN");
      write_register(REG_STATUS, 32'h0001_0000, result);
      if (result[16]) begin
        fail("CONFIG_ERROR not cleared by writing 1");
      end
      if (core_size != size) begin
        fail("core_size changed while core_run was set");
      end

      // RUN low for one ring cycle, CONFIG, RUN high, back to back
      size = 4'($urandom_range(8, 1));
      @(posedge ring_clk);
      #1;
      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd0)));
      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONFIG, {28'd0, size})));
      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONTROL, 32'd1)));
      was_low = 1'b0;
      repeat (40) begin
        @(posedge clk);
        if (!core_run) begin
          was_low = 1'b1;
        end
        if (was_low && core_run && core_size != size) begin
          fail($sformatf("core_size %0d at RUN rising, expected %0d", core_size, size));
        end
      end
      if (!was_low) begin
        fail("a one-cycle RUN low was not seen in clk");
      end
      write_register(REG_CONTROL, 32'd0, result);
      wait_ring(2);
      if (core_run) begin
        fail("core_run still set after RUN cleared");
      end
    end

    // Values outside 1..8 are rejected
    for (int value = 0; value < 16; value++) begin
      write_register(REG_CONFIG, 32'd5, result);
      write_register(REG_CONFIG, 32'(value), result);
      if (value >= 1 && value <= 8) begin
        if (result[3:0] != 4'(value)) begin
          fail($sformatf("CONFIG %0d refused", value));
        end
        expect_register(REG_STATUS, 32'h0001_0000, 32'd0, "CONFIG_ERROR after a valid value");
      end else begin
        if (result[3:0] != 4'd5) begin
          fail($sformatf("CONFIG %0d accepted", value));
        end
        expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "CONFIG_ERROR after a value out of range");
      end
      write_register(REG_STATUS, 32'h0001_0000, result);
    end

    // Read-only fields and INFO ignore writes
    write_register(REG_INFO, 32'hffff_ffff, result);
    if (result != {VERSION, 12'd0, 4'(LANES)}) begin
      fail($sformatf("INFO read %h after a write", result));
    end
    write_register(REG_STATUS, 32'hfff8_ffff, result);
    if (result != 32'd0) begin
      fail($sformatf("STATUS read %h after writes to read-only fields", result));
    end
    write_register(REG_CONFIG, 32'd8, result);
  endtask

  // ====================================================================
  // Test: SUBTREES and BUSY
  // ====================================================================

  task automatic test_subtrees();
    int start;
    int count;

    $display("test subtrees and busy");
    start       = roots_total;
    polls       = 0;
    busy_clear  = 0;
    poll_status = 1'b1;

    // Groups of roots with core_busy around them. The last root of a
    // group clears core_busy in the same cycle, as the output port does.
    for (int group = 0; group < 120; group++) begin
      @(negedge clk);
      core_busy = 1'b1;
      repeat ($urandom_range(60, 24)) @(negedge clk);
      count = $urandom_range(12, 1);
      for (int index = 0; index < count; index++) begin
        root_taken = 1'b1;
        if (index == count - 1) begin
          core_busy = 1'b0;
        end
        @(negedge clk);
        root_taken = 1'b0;
        if ($urandom_range(2, 0) == 0) begin
          repeat ($urandom_range(30, 1)) @(negedge clk);
        end
      end
      repeat ($urandom_range(80, 0)) @(negedge clk);
    end

    // A long burst that wraps the low bits many times
    core_busy = 1'b1;
    repeat (24) @(negedge clk);
    repeat (3000) begin
      root_taken = 1'($urandom_range(3, 0) != 0);
      @(negedge clk);
    end
    root_taken = 1'b0;
    core_busy  = 1'b0;
    wait_ring(12);
    poll_status = 1'b0;
    wait_ring(4);

    expect_register(REG_STATUS, 32'h8000_ffff, {16'd0, 16'(roots_total)}, "final SUBTREES with BUSY clear");
    if (busy_clear == 0) begin
      fail("BUSY never read clear while polling");
    end
    $display("  %0d roots, %0d polls, %0d with BUSY clear", roots_total - start, polls, busy_clear);
  endtask

  // ====================================================================
  // Test: error pulses
  // ====================================================================

  task automatic test_errors();
    logic [31:0] result;
    int          capture;

    $display("test error pulses");
    clear_errors(2'b11);
    poll_errors = 1'b1;

    for (int round = 0; round < 400; round++) begin
      case ($urandom_range(4, 0))
        0: begin
          pulse(2'($urandom_range(3, 1)));
        end
        1: begin
          @(negedge clk);
          repeat ($urandom_range(20, 2)) begin
            range_error = 1'($urandom_range(1, 0));
            pad_error   = 1'($urandom_range(1, 0));
            @(negedge clk);
          end
          range_error = 1'b0;
          pad_error   = 1'b0;
        end
        2: begin
          pulse(2'b01);
          repeat ($urandom_range(30, 0)) @(negedge clk);
          clear_errors(2'b01);
          repeat ($urandom_range(6, 0)) @(negedge clk);
          pulse(2'b01);
        end
        3: begin
          pulse(2'b10);
          wait_ring($urandom_range(12, 6));
          clear_errors(2'b10);
          pulse(2'b10);
        end
        default: begin
          wait_ring($urandom_range(14, 10));
          clear_errors(2'($urandom_range(3, 1)));
        end
      endcase

      repeat ($urandom_range(6, 1)) begin
        access(1'b0, REG_STATUS, '0, result, capture);
      end
    end

    wait_ring(12);
    clear_errors(2'b11);
    wait_ring(12);
    expect_register(REG_STATUS, 32'h0006_0000, 32'd0, "sticky errors after clearing both");
    pulse(2'b10);
    wait_ring(12);
    expect_register(REG_STATUS, 32'h0006_0000, 32'h0004_0000, "PAD_ERROR alone");
    poll_errors = 1'b0;
  endtask

  // A clear that lands between two pulses less than a holdoff apart: the
  // second pulse waits as pending and must still set the bit
  task automatic test_error_holdoff();
    longint      execute;
    int          lead;
    logic [31:0] result;

    $display("test error pulse held off across a clear");
    poll_errors = 1'b1;
    for (int round = 0; round < 300; round++) begin
      // Three done words ahead of the clear fix the edge it executes at
      @(posedge ring_clk);
      #1;
      execute = $time - 1 + 5 * RING_PERIOD;
      repeat (3) begin
        void'(push(make_word(1'b1, 1'b0, 5'd0, REG_INFO, '0)));
      end
      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_STATUS, 32'h0002_0000)));
      lead = $urandom_range(13300, 9000);
      #(execute - lead - $time);
      @(negedge clk);
      range_error = 1'b1;
      @(negedge clk);
      range_error = 1'b0;
      #(execute + 1 - $time);
      @(negedge clk);
      range_error = 1'b1;
      @(negedge clk);
      range_error = 1'b0;
      wait_ring(12);
      expect_register(REG_STATUS, 32'h0002_0000, 32'h0002_0000, "RANGE_ERROR after a pulse that followed a clear");
      write_register(REG_STATUS, 32'h0002_0000, result);
      wait_ring(12);
    end
    poll_errors = 1'b0;
  endtask

  // Every pulse must show in exactly one answer of a stream of clears,
  // so an event that arrives with a clear is kept
  task automatic test_clear_collisions();
    int pulses;
    int shown;

    $display("test clears back to back with pulses");
    pulses = 0;
    shown  = 0;
    fork
      begin
        repeat (300) begin
          repeat ($urandom_range(60, 20)) @(negedge clk);
          range_error = 1'b1;
          @(negedge clk);
          range_error = 1'b0;
          pulses++;
        end
        wait_ring(12);
      end
      begin
        logic [40:0] clear;
        clear = make_word(1'b0, 1'b1, 5'd0, REG_STATUS, 32'h0002_0000);
        forever begin
          @(posedge ring_clk);
          #1;
          if (send_queue.size() == 0) begin
            void'(push(clear));
          end
        end
      end
      begin
        forever begin
          @(negedge ring_clk);
          #1;
          if (seen_valid[slot(ring_edge - 1)] && seen_data[slot(ring_edge - 1)][40:32] == 9'h182 &&
              seen_data[slot(ring_edge - 1)][17]) begin
            shown++;
          end
        end
      end
    join_any
    disable fork;
    wait (send_queue.size() == 0);
    wait_ring(4);
    if (shown != pulses) begin
      fail($sformatf("%0d pulses, %0d shown in answers to clears", pulses, shown));
    end
  endtask

  // ====================================================================
  // Test: ring reset alone
  // ====================================================================

  task automatic test_ring_reset(input int rounds);
    int          first;
    int          capture;
    int          fall_edge;
    int          rise_edge;
    longint      low_time;
    logic        lost;
    logic [31:0] result;

    $display("test ring reset");

    for (int round = 0; round < rounds; round++) begin

      // Registers away from their reset values, error toggles and roots
      // in flight, then a reset at the minimum length or longer
      write_register(REG_CONFIG, {28'd0, 4'($urandom_range(7, 1))}, result);
      write_register(REG_CONTROL, 32'd1, result);
      pulse(2'b11);
      roots($urandom_range(3, 1));
      if ($urandom_range(1, 0) == 0) begin
        wait_ring(10);
      end else begin
        repeat ($urandom_range(20, 0)) @(negedge clk);
        pulse(2'($urandom_range(3, 1)));
        roots(1);
      end

      // Done words carry a running number through the reset
      @(posedge ring_clk);
      #1;
      first = ring_edge + 1;
      for (int index = 0; index < 40; index++) begin
        void'(push(make_word(1'b1, 1'($urandom_range(1, 0)), 5'($urandom_range(31, 0)),
                             2'($urandom_range(3, 0)), 32'(index))));
      end
      wait_ring($urandom_range(12, 4));

      low_time = (round % 2 == 0) ? longint'(4 * RING_PERIOD) : longint'($urandom_range(12 * RING_PERIOD, 4 * RING_PERIOD));
      #(offset());
      fall_edge  = ring_edge;
      ring_rst_n = 1'b0;
      #(low_time);
      while ((($time - ring_phase) % RING_HALF) < 100 || (($time - ring_phase) % RING_HALF) > RING_HALF - 100) begin
        #50;
      end
      rise_edge  = ring_edge;
      ring_rst_n = 1'b1;
      model_reset();
      wait (send_queue.size() == 0);
      wait_ring(4);

      // Lost from the second edge after the fall to the second after the
      // rise; the word at the third edge after the rise goes through
      for (int edge_number = first; edge_number < first + 40; edge_number++) begin
        capture = slot(edge_number);
        lost    = edge_number >= fall_edge + 2 && edge_number <= rise_edge + 2;
        if (seen_valid[capture] == lost) begin
          fail($sformatf("edge %0d (fall %0d, rise %0d): out valid %b", edge_number, fall_edge, rise_edge,
                         seen_valid[capture]));
        end else if (!lost && seen_data[capture] != sent_data[capture]) begin
          fail($sformatf("edge %0d: done word changed", edge_number));
        end
      end

      // Reset values, no false error edge, count cleared
      expect_register(REG_CONTROL, 32'hffff_ffff, 32'd0, "CONTROL after ring reset");
      expect_register(REG_CONFIG, 32'hffff_ffff, 32'd8, "CONFIG after ring reset");
      expect_register(REG_STATUS, 32'h7fff_ffff, 32'd0, "STATUS after ring reset");
      if (core_run) begin
        fail("core_run set after ring reset");
      end
      wait_ring(12);
      expect_register(REG_STATUS, 32'hffff_ffff, 32'd0, "STATUS some cycles after ring reset");
      roots_total = 0;
    end
  endtask

  // The first word after a ring reset is taken at the third edge after
  // the rise, here as an executed write
  task automatic test_first_access();
    int rise_edge;

    $display("test first access after ring reset");
    for (int round = 0; round < 20; round++) begin
      @(negedge ring_clk);
      #(offset());
      ring_rst_n = 1'b0;
      #(4 * RING_PERIOD);
      rise_edge  = ring_edge;
      ring_rst_n = 1'b1;
      model_reset();

      @(posedge ring_clk);
      #1;
      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONFIG, 32'd3)));
      void'(push(make_word(1'b0, 1'b1, 5'd0, REG_CONFIG, 32'd2)));
      wait_ring(4);
      if (seen_valid[slot(rise_edge + 2)]) begin
        fail("a word at the second edge after the rise was taken");
      end
      if (!seen_valid[slot(rise_edge + 3)] ||
          seen_data[slot(rise_edge + 3)] != make_word(1'b1, 1'b1, 5'd0, REG_CONFIG, 32'd2)) begin
        fail($sformatf("write at the third edge after the rise gave %b %h", seen_valid[slot(rise_edge + 3)],
                       seen_data[slot(rise_edge + 3)]));
      end
      expect_register(REG_CONFIG, 32'hffff_ffff, 32'd2, "CONFIG written at the third edge");
      expect_register(REG_STATUS, 32'h0001_0000, 32'd0, "CONFIG_ERROR after the first access");
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    $display("ring_clk phase %0d ps", ring_phase);
    model_reset();
    #(20 * RING_PERIOD + offset());
    ring_rst_n = 1'b1;
    wait_ring(4);

    test_protocol();
    test_run_and_size();
    test_subtrees();
    test_errors();
    test_error_holdoff();
    test_clear_collisions();
    test_ring_reset(40);
    test_first_access();
    test_subtrees();

    if (errors == 0) begin
      $display("PASS tb_ring_node");
    end else begin
      $display("FAIL tb_ring_node: %0d errors", errors);
    end
    $finish;
  end

endmodule
