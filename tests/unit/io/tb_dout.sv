// ----------------------------------------------------------------------
// tb_dout.sv    Unit testbench of the digest output port
// ----------------------------------------------------------------------

module tb_dout;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_LOW   = 444;
  localparam int CLK_HIGH  = 445;
  localparam int CLK_CYCLE = CLK_LOW + CLK_HIGH;
  localparam int CAPACITY  = 3;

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

  logic         root_valid = 1'b0;
  logic [127:0] root_data  = '0;
  logic         dout_valid;
  logic [127:0] dout_data;
  logic         dout_ready = 1'b0;
  logic         root_taken;
  logic         holding;

  mhe_dout u_dut (
    .clk        (clk),
    .rst        (core_rst),
    .port_rst   (port_rst),
    .root_valid (root_valid),
    .root_data  (root_data),
    .dout_valid (dout_valid),
    .dout_data  (dout_data),
    .dout_ready (dout_ready),
    .root_taken (root_taken),
    .holding    (holding)
  );

  // ====================================================================
  // Scoreboard
  // ====================================================================

  int           errors    = 0;
  int           sent      = 0;
  int           taken     = 0;
  int           pulses    = 0;
  int           discarded = 0;
  int           untaken   = 0;
  logic [127:0] expected [$];
  logic         held_valid = 1'b0;
  logic [127:0] held_data;

  // Traffic controls
  int           send_percent  = 50;
  int           ready_percent = 50;
  logic         traffic       = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endfunction

  // Sampled at every rising edge, before the design updates
  always @(posedge clk) begin

    // holding feeds STATUS.BUSY, so it must cover a root from the edge
    // after root_valid, through both pipeline stages, until its transfer
    if (clk_edge > 4 && !port_rst && !core_rst) begin
      if (expected.size() > 0 && !holding) begin
        fail($sformatf("holding low with %0d roots in the unit", expected.size()));
      end else if (expected.size() == 0 && holding) begin
        fail("holding high with no root in the unit");
      end
    end

    // A root offered and not taken stays offered with the same data,
    // unless a reset drops it
    if (held_valid && !port_rst && !core_rst && clk_edge > 4) begin
      if (!dout_valid) begin
        fail("dout_valid dropped before the root was taken");
      end else if (dout_data != held_data) begin
        fail("dout_data changed before the root was taken");
      end
    end
    held_valid = dout_valid && !dout_ready;
    held_data  = dout_data;

    // Every root once and in order, from the first cycle that the reset
    // synchronizer has settled
    if (dout_valid && dout_ready && clk_edge > 4) begin
      if (core_rst) begin
        fail("transfer on dout while the logic behind it is in reset");
      end
      if (expected.size() == 0) begin
        fail("root on dout that was never sent");
      end else begin
        if (dout_data != expected[0]) begin
          fail($sformatf("root %h on dout, expected %h", dout_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      taken++;
    end

    if (root_taken && clk_edge > 4) begin
      pulses++;
      untaken--;
    end
    if (root_valid) begin
      expected.push_back(root_data);
      untaken++;
      sent++;
    end

    // The core reset discards every root still held
    if (core_rst) begin
      discarded += expected.size();
      expected.delete();
      untaken = 0;
    end
  end

  // ====================================================================
  // Drivers
  // ====================================================================

  // Roots are sent as the sequencer does, never more than three untaken,
  // counting a root as taken only once root_taken has been seen
  always @(negedge clk) begin
    if (traffic && !core_rst && untaken < CAPACITY && $urandom_range(99, 0) < send_percent) begin
      root_valid <= 1'b1;
      root_data  <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end else begin
      root_valid <= 1'b0;
    end
    dout_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // ====================================================================
  // Reset checks
  // ====================================================================

  function automatic int offset();
    int value;

    value = $urandom_range(CLK_CYCLE - 300, 100);
    if (value >= CLK_HIGH - 100) begin
      value = value + 200;
    end
    return value;
  endfunction

  // dout_valid must be low after the third edge that follows the fall
  task automatic core_reset(input int cycles);
    int     fall_edge;
    longint fall_time;

    @(negedge clk);
    #(offset());
    fall_edge = clk_edge;
    fall_time = $time;
    rst_n     = 1'b0;
    wait (clk_edge == fall_edge + 3);
    #1;
    if (dout_valid) begin
      fail("dout_valid high after the third edge of a core reset");
    end
    #(fall_time + cycles * CLK_CYCLE - $time);
    rst_n = 1'b1;
  endtask

  always @(posedge clk) begin
    if (core_rst && dout_valid && clk_edge > 4) begin
      fail("dout_valid high during the core reset");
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
    repeat (4) @(posedge clk);

    $display("test random ready");
    traffic = 1'b1;
    for (int round = 0; round < 400; round++) begin
      send_percent  = $urandom_range(100, 5);
      ready_percent = $urandom_range(4, 0) == 0 ? 0 : $urandom_range(100, 5);
      repeat ($urandom_range(100, 1)) @(posedge clk);
    end

    $display("test ready held high");
    send_percent  = 100;
    ready_percent = 100;
    repeat (2000) @(posedge clk);

    $display("test core reset");
    for (int round = 0; round < 300; round++) begin
      send_percent  = $urandom_range(100, 20);
      ready_percent = $urandom_range(100, 0);
      repeat ($urandom_range(30, 0)) @(posedge clk);
      core_reset(round % 2 == 0 ? 16 : $urandom_range(40, 16));
      repeat ($urandom_range(10, 3)) @(posedge clk);
    end

    traffic       = 1'b0;
    ready_percent = 100;
    repeat (20) @(posedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d roots never taken", expected.size()));
    end
    if (pulses != taken) begin
      fail($sformatf("%0d root_taken pulses for %0d transfers", pulses, taken));
    end
    $display("  %0d sent, %0d taken, %0d discarded by resets", sent, taken, discarded);

    if (errors == 0) begin
      $display("PASS tb_dout");
    end else begin
      $display("FAIL tb_dout: %0d errors", errors);
    end
    $finish;
  end

endmodule
