// ----------------------------------------------------------------------
// tb_din.sv    Unit testbench of the digest input port
// ----------------------------------------------------------------------

module tb_din;

  timeunit 1ps;
  timeprecision 1ps;

  import mhe_pkg::*;

  localparam int CLK_LOW   = 444;
  localparam int CLK_HIGH  = 445;
  localparam int CLK_CYCLE = CLK_LOW + CLK_HIGH;

  // ====================================================================
  // Clock and reset staging as in the top level
  // ====================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic port_rst;
  logic core_rst;
  int   clk_edge = 0;

  initial begin
    forever begin
      #(CLK_LOW)  clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
  end

  mhe_reset_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .rst         (port_rst)
  );

  always_ff @(posedge clk) begin
    core_rst <= port_rst;
  end

  // ====================================================================
  // Device under test
  // ====================================================================

  logic         din_valid = 1'b0;
  logic [127:0] din_data  = '0;
  logic         din_ready;
  logic         leaf_valid;
  logic         leaf_ready = 1'b0;
  logic [127:0] leaf_data;
  logic [2:0]   leaf_limit = '0;
  logic         range_error;
  logic         pad_error;
  logic         buffered;

  mhe_din u_dut (
    .clk         (clk),
    .rst         (core_rst),
    .port_rst    (port_rst),
    .din_valid   (din_valid),
    .din_data    (din_data),
    .din_ready   (din_ready),
    .leaf_valid  (leaf_valid),
    .leaf_ready  (leaf_ready),
    .leaf_data   (leaf_data),
    .leaf_limit  (leaf_limit),
    .range_error (range_error),
    .pad_error   (pad_error),
    .buffered    (buffered)
  );

  // ====================================================================
  // Scoreboard
  // ====================================================================

  int           errors       = 0;
  int           accepted     = 0;
  int           delivered    = 0;
  int           discarded    = 0;
  int           range_words  = 0;
  int           pad_words    = 0;
  int           range_pulses = 0;
  int           pad_pulses   = 0;
  logic [127:0] expected [$];
  logic         expect_range [$];
  logic         expect_pad [$];

  // Traffic controls
  int           valid_percent = 70;
  int           ready_percent = 60;
  logic         traffic       = 1'b0;

  // Leaves the core still takes, and the edge of the last change that
  // was not a leaf write
  localparam int NO_LIMIT = 1 << 20;

  int           leaves_left  = NO_LIMIT;
  int           limit_edge   = 0;
  logic         limit_random = 1'b0;
  int           limit_checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic logic [127:0] canonical(input logic [127:0] word);
    logic [127:0] result;

    result = '0;
    for (int index = 0; index < 4; index++) begin
      result[31*index +: 31] = word[31*index +: 31] >= P ? word[31*index +: 31] - P : word[31*index +: 31];
    end
    return result;
  endfunction

  function automatic logic out_of_range(input logic [127:0] word);
    for (int index = 0; index < 4; index++) begin
      if (word[31*index +: 31] >= P) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Elements near p and the top of the range, and stray pad bits
  function automatic logic [127:0] random_word();
    logic [127:0] word;

    word = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int index = 0; index < 4; index++) begin
      case ($urandom_range(9, 0))
        0: word[31*index +: 31] = P;
        1: word[31*index +: 31] = P - 31'd1;
        2: word[31*index +: 31] = 31'h7fff_ffff;
        3: word[31*index +: 31] = 31'd0;
        4, 5, 6: word[31*index +: 31] = 31'($urandom_range(P - 1, 0));
        default: ;
      endcase
    end
    if ($urandom_range(3, 0) != 0) begin
      word[127:124] = '0;
    end
    return word;
  endfunction

  // Sampled at every rising edge, before the design updates
  always @(posedge clk) begin
    logic taken;

    taken = din_valid && din_ready && clk_edge > 4;
    if (taken) begin
      if (core_rst) begin
        fail("transfer on din while the logic behind it is in reset");
      end
      accepted++;
      expected.push_back(canonical(din_data));
      expect_range.push_back(out_of_range(din_data));
      expect_pad.push_back(din_data[127:124] != '0);
    end

    if (leaf_valid && leaf_ready && !core_rst && clk_edge > 4) begin
      if (expected.size() == 0) begin
        fail("leaf with nothing accepted");
      end else begin
        if (leaf_data != expected[0]) begin
          fail($sformatf("leaf %h, expected %h", leaf_data, expected[0]));
        end
        void'(expected.pop_front());
        if (expect_range.pop_front()) begin
          range_words++;
        end
        if (expect_pad.pop_front()) begin
          pad_words++;
        end
        delivered++;
      end
    end

    if (!core_rst && clk_edge > 4) begin
      range_pulses += int'(range_error);
      pad_pulses   += int'(pad_error);
    end

    // Limit register as the sequencer drives it, from the cycle before
    leaf_limit <= core_rst ? 3'd0 : leaves_left >= 7 ? 3'd7 : 3'(leaves_left);
    if (core_rst) begin
      leaves_left = NO_LIMIT;
    end else if (leaf_valid && leaf_ready && leaves_left != NO_LIMIT && leaves_left > 0) begin
      leaves_left--;
    end

    // Two edges after a change the port must hold no more than the limit
    if (taken && !core_rst && leaves_left != NO_LIMIT && clk_edge > limit_edge + 2) begin
      limit_checks++;
      if (expected.size() > leaves_left) begin
        fail($sformatf("%0d words held with %0d leaves left", expected.size(), leaves_left));
      end
    end
  end

  // Called between edges. A limit below the words held is allowed, as
  // when RUN falls, and the port then waits for the writes.
  function automatic void set_limit(input int value);
    leaves_left = value;
    limit_edge  = clk_edge;
  endfunction

  always @(negedge clk) begin
    if (limit_random && $urandom_range(99, 0) < 2) begin
      set_limit($urandom_range(1, 0) == 0 ? NO_LIMIT : $urandom_range(8, 0));
    end
  end

  // A core reset drops every buffered word; its error pulses may or may
  // not have been given, so the counts restart from what was delivered
  always @(posedge clk) begin
    if (core_rst && expected.size() != 0) begin
      discarded += expected.size();
      expected.delete();
      expect_range.delete();
      expect_pad.delete();
    end
    if (core_rst) begin
      range_pulses = range_words;
      pad_pulses   = pad_words;
    end
  end

  // ====================================================================
  // Drivers
  // ====================================================================

  // din_valid is drawn without looking at din_ready; a word is held
  // until it is taken or the valid drops
  always @(negedge clk) begin
    if (traffic) begin
      if (!din_valid || din_ready) begin
        din_data <= random_word();
      end
      din_valid <= $urandom_range(99, 0) < valid_percent;
      leaf_ready <= $urandom_range(99, 0) < ready_percent;
    end else begin
      din_valid  <= 1'b0;
      leaf_ready <= 1'b1;
    end
  end

  // ====================================================================
  // Reset checks
  // ====================================================================

  // Offset from a falling edge of clk that keeps 100 ps from either edge
  function automatic int offset();
    int value;

    value = $urandom_range(CLK_CYCLE - 300, 100);
    if (value >= CLK_HIGH - 100) begin
      value = value + 200;
    end
    return value;
  endfunction

  // Core reset of the given length at a random point of the traffic.
  // din_ready must be low after the third edge that follows the fall,
  // and must rise within eight cycles after the rise.
  task automatic core_reset(input int cycles);
    int     fall_edge;
    int     rise_edge;
    longint fall_time;
    logic   was_ready;

    @(negedge clk);
    #(offset());
    fall_edge = clk_edge;
    fall_time = $time;
    rst_n     = 1'b0;
    wait (clk_edge == fall_edge + 3);
    #1;
    if (din_ready) begin
      fail("din_ready high after the third edge of a core reset");
    end
    #(fall_time + cycles * CLK_CYCLE - $time);
    rise_edge = clk_edge;
    rst_n     = 1'b1;
    was_ready = 1'b0;
    while (clk_edge < rise_edge + 8) begin
      @(posedge clk);
      #1;
      was_ready = was_ready | din_ready;
    end
    if (!was_ready) begin
      fail("din_ready not high within eight cycles after a core reset");
    end
  endtask

  always @(posedge clk) begin
    if ((port_rst || core_rst) && din_ready && clk_edge > 2) begin
      // ready may still be high at the first edge of the port reset only
      if (core_rst) begin
        fail("din_ready high during the core reset");
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  // Assertions in the design wait until the reset synchronizer has
  // settled, since the start state is random
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  initial begin
    #(20 * CLK_CYCLE + offset());
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    if (!din_ready) begin
      fail("din_ready low after the first reset");
    end

    // Random traffic, with limits that change in mid-traffic
    $display("test random traffic");
    traffic      = 1'b1;
    limit_random = 1'b1;
    repeat (20000) @(posedge clk);
    limit_random = 1'b0;
    @(negedge clk);
    set_limit(NO_LIMIT);

    // Exact limits from an empty port
    $display("test exact limit");
    for (int round = 0; round < 300; round++) begin
      int limit;
      int start_count;

      traffic = 1'b0;
      set_limit(0);
      repeat (3) @(negedge clk);
      while (expected.size() != 0 || din_ready) begin
        @(negedge clk);
      end
      limit = $urandom_range(12, 0);
      set_limit(limit);
      start_count   = accepted;
      valid_percent = $urandom_range(100, 50);
      ready_percent = $urandom_range(100, 30);
      traffic       = 1'b1;
      repeat (100 + 10 * limit) @(negedge clk);
      if (accepted - start_count != limit) begin
        fail($sformatf("%0d words accepted with a limit of %0d", accepted - start_count, limit));
      end
    end
    traffic = 1'b0;
    @(negedge clk);
    set_limit(NO_LIMIT);

    // Full rate with an always-ready consumer
    $display("test full rate");
    valid_percent = 100;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    repeat (2000) begin
      @(posedge clk);
      #1;
      if (!din_ready) begin
        fail("din_ready dropped at full rate");
      end
    end

    // Stalled consumer, then release
    $display("test stalls");
    for (int round = 0; round < 200; round++) begin
      valid_percent = $urandom_range(100, 30);
      ready_percent = $urandom_range(1, 0) == 0 ? 0 : $urandom_range(100, 10);
      repeat ($urandom_range(40, 1)) @(posedge clk);
    end

    // Core resets in the middle of traffic, at the minimum length and longer
    $display("test core reset");
    for (int round = 0; round < 300; round++) begin
      valid_percent = $urandom_range(100, 50);
      ready_percent = $urandom_range(100, 0);
      repeat ($urandom_range(30, 0)) @(posedge clk);
      core_reset(round % 2 == 0 ? 16 : $urandom_range(40, 16));
    end

    // Drain
    valid_percent = 100;
    ready_percent = 100;
    traffic = 1'b0;
    repeat (20) @(posedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d words never delivered", expected.size()));
    end
    if (range_pulses != range_words || pad_pulses != pad_words) begin
      fail($sformatf("error pulses %0d/%0d for %0d/%0d words", range_pulses, pad_pulses, range_words, pad_words));
    end
    $display("  %0d accepted, %0d delivered, %0d discarded by resets", accepted, delivered, discarded);
    $display("  %0d words out of range, %0d with pad bits", range_words, pad_words);
    $display("  %0d transfers checked against a limit", limit_checks);
    if (limit_checks < 1000) begin
      fail("too few transfers checked against a limit");
    end

    if (errors == 0) begin
      $display("PASS tb_din");
    end else begin
      $display("FAIL tb_din: %0d errors", errors);
    end
    $finish;
  end

endmodule
