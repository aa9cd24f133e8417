// ----------------------------------------------------------------------
// tb_mhe_lane.sv    Unit testbench of the multiplier lane
// ----------------------------------------------------------------------

module tb_mhe_lane;

  timeunit 1ps;
  timeprecision 1ps;

  import mhe_pkg::*;

  parameter int INDEX  = 1;
  parameter int FRAMES = 400;

  localparam longint unsigned PRIME   = 64'd2013265921;
  localparam longint unsigned G_MONT  = 64'd398323580;
  localparam longint unsigned MASK32  = 64'hFFFF_FFFF;
  localparam int              BOUNDARY = LANE_OFFSET * INDEX;
  localparam int              RESET_CYCLES = 16;
  localparam int              LAST_WRITE   = CTX_WR_FIRST + SLOTS - 1;

  // ====================================================================
  // Reference arithmetic
  // ====================================================================

  function automatic longint unsigned mont(longint unsigned a, longint unsigned b);
    longint unsigned t;
    longint unsigned m;
    longint unsigned u;
    t = a * b;
    m = ((t & MASK32) * 64'h77FF_FFFF) & MASK32;
    u = (t + m * PRIME) >> 32;
    if (u >= PRIME) begin
      u -= PRIME;
    end
    return u;
  endfunction

  function automatic void lane_program(input  longint unsigned x_in,
                                       input  longint unsigned y_in,
                                       output longint unsigned x_out,
                                       output longint unsigned y_out);
    longint unsigned x;
    longint unsigned y;
    longint unsigned u;
    longint unsigned acc;
    longint unsigned cube;
    x = x_in;
    y = y_in;

    // first quadratic
    u = mont(y, y);
    x = (x + PRIME - (31 * u + G_MONT) % PRIME) % PRIME;

    // x^2, x^3 and the chain to x^(1/7)
    acc  = mont(x, x);
    acc  = mont(acc, x);
    cube = acc;
    for (int j = 3; j <= 41; j++) begin
      if (j == 41) begin
        acc = mont(acc, x);
      end else if (j >= 7 && j % 4 == 3) begin
        acc = mont(acc, cube);
      end else begin
        acc = mont(acc, acc);
      end
    end
    y = (y + PRIME - acc) % PRIME;

    // second quadratic
    u = mont(y, y);
    x = (x + 31 * u) % PRIME;

    x_out = x;
    y_out = y;
  endfunction

  // ====================================================================
  // Clock and device under test
  // ====================================================================

  logic clk = 1'b0;

  initial begin
    forever begin
      #444 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  logic        rst;
  logic        start;
  logic        start_group;
  logic [1:0]  start_hashes;
  logic        ctx_rd_en;
  logic [5:0]  ctx_rd_addr;
  logic [63:0] ctx_rd_data;
  logic        ctx_wr_en;
  logic [5:0]  ctx_wr_addr;
  logic [63:0] ctx_wr_data;
  logic        busy;

  mhe_lane #(
    .INDEX (INDEX)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .start_group  (start_group),
    .start_hashes (start_hashes),
    .ctx_rd_en    (ctx_rd_en),
    .ctx_rd_addr  (ctx_rd_addr),
    .ctx_rd_data  (ctx_rd_data),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .busy         (busy)
  );

  // ====================================================================
  // Context input memory and expected accesses
  // ====================================================================

  logic [63:0] ctx_input [64];
  logic [63:0] read_pending;

  // Expected accesses by cycle: read address, write address and data
  int unsigned       expect_read  [longint];
  logic [69:0]       expect_write [longint];

  // Columns from the model, used first when given
  longint unsigned   vector_in_x [$];
  longint unsigned   vector_in_y [$];

  longint cycle       = 0;
  longint last_start  = -1000;
  int     errors      = 0;
  int     columns     = 0;
  int     frames_run  = 0;
  int     frames_idle = 0;
  int     resets      = 0;

  function automatic logic [63:0] garbage();
    return {$urandom, $urandom};
  endfunction

  function automatic longint unsigned random_element();
    case ($urandom_range(9))
      0:       return 0;
      1:       return PRIME - 1;
      2:       return 1;
      3:       return 64'd268435454;
      default: return longint'($urandom_range(32'd2013265920));
    endcase
  endfunction

  // Fill the group's entries, then note the reads and writes it must see
  task automatic plan_group(input longint boundary, input logic group, input logic [1:0] hashes);
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [5:0]      address;
      longint unsigned x;
      longint unsigned y;
      longint unsigned x_out;
      longint unsigned y_out;
      address = {2'(INDEX), group, 3'(slot)};
      if (vector_in_x.size() > 0 && hashes[slot / 4]) begin
        x = vector_in_x.pop_front();
        y = vector_in_y.pop_front();
      end else begin
        x = random_element();
        y = random_element();
      end
      ctx_input[address] = {2'b00, y[30:0], x[30:0]};
      if (hashes[slot / 4]) begin
        lane_program(x, y, x_out, y_out);
        expect_read[boundary + CTX_RD_FIRST + slot]  = address;
        expect_write[boundary + CTX_WR_FIRST + slot] = {address, 2'b00, y_out[30:0], x_out[30:0]};
      end
    end
  endtask

  // ====================================================================
  // Model vectors
  // ====================================================================

  initial begin
    string path;
    int    file;
    if ($value$plusargs("vectors=%s", path)) begin
      longint unsigned values [4];
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR cannot open %s", path);
        $fatal(1);
      end
      while ($fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]) == 4) begin
        longint unsigned x_out;
        longint unsigned y_out;
        lane_program(values[0], values[1], x_out, y_out);
        if (x_out != values[2] || y_out != values[3]) begin
          $display("ERROR reference differs from the model on column %0d %0d", values[0], values[1]);
          errors++;
        end
        vector_in_x.push_back(values[0]);
        vector_in_y.push_back(values[1]);
      end
      $fclose(file);
      if (vector_in_x.size() == 0) begin
        $display("ERROR no vectors in %s", path);
        errors++;
      end
      $display("vectors %0d from %s", vector_in_x.size(), path);
    end
  end

  // ====================================================================
  // Sequencer, memory and checks at the falling edge
  // ====================================================================

  longint frame_start;
  int     frame;
  int     frame_count;
  int     reset_left;
  int     reset_frame;
  int     reset_offset;
  int     drain_left;

  task automatic check_cycle();
    if (ctx_rd_en !== 1'b0) begin
      if (!expect_read.exists(cycle)) begin
        $display("ERROR cycle %0d: read of %0d outside the contract", cycle, ctx_rd_addr);
        errors++;
      end else if (ctx_rd_en !== 1'b1 || ctx_rd_addr !== 6'(expect_read[cycle])) begin
        $display("ERROR cycle %0d: read of %0d, expected %0d", cycle, ctx_rd_addr, expect_read[cycle]);
        errors++;
      end
    end else if (expect_read.exists(cycle)) begin
      $display("ERROR cycle %0d: expected read of %0d missing", cycle, expect_read[cycle]);
      errors++;
    end
    if (expect_read.exists(cycle)) begin
      expect_read.delete(cycle);
    end

    if (ctx_wr_en !== 1'b0) begin
      if (!expect_write.exists(cycle)) begin
        $display("ERROR cycle %0d: write of %0d outside the contract", cycle, ctx_wr_addr);
        errors++;
      end else if (ctx_wr_en !== 1'b1 || {ctx_wr_addr, ctx_wr_data} !== expect_write[cycle]) begin
        $display("ERROR cycle %0d: write %0d %h, expected %0d %h", cycle, ctx_wr_addr, ctx_wr_data,
                 expect_write[cycle][69:64], expect_write[cycle][63:0]);
        errors++;
      end else begin
        columns++;
      end
    end else if (expect_write.exists(cycle)) begin
      $display("ERROR cycle %0d: expected write of %0d missing", cycle, expect_write[cycle][69:64]);
      errors++;
    end
    if (expect_write.exists(cycle)) begin
      expect_write.delete(cycle);
    end

    // busy covers every write still to come and clears once all are done
    if (!rst && expect_write.num() > 0 && cycle > last_start && busy !== 1'b1) begin
      $display("ERROR cycle %0d: busy low with results still to write", cycle);
      errors++;
    end
    if (!rst && expect_write.num() == 0 && cycle > last_start + LAST_WRITE && busy !== 1'b0) begin
      $display("ERROR cycle %0d: busy high with nothing in flight", cycle);
      errors++;
    end
  endtask

  initial begin
    frame_count  = 0;
    frame_start  = 0;
    drain_left   = -1;
    reset_left   = RESET_CYCLES;
    reset_frame  = $urandom_range(FRAMES / 2, FRAMES / 4);
    reset_offset = $urandom_range(FRAME - 1);
    rst          = 1'b1;
    start        = 1'b0;
    start_group  = 1'b0;
    start_hashes = '0;
    ctx_rd_data  = garbage();
    read_pending = garbage();
    for (int i = 0; i < 64; i++) begin
      ctx_input[i] = garbage();
    end

    while (drain_left != 0) begin
      @(negedge clk);
      cycle++;

      // The first reset edge ends cycle 0, so every later cycle is checked
      check_cycle();

      // Read data belongs only to the cycle after its read
      ctx_rd_data  = read_pending;
      read_pending = (ctx_rd_en === 1'b1) ? ctx_input[ctx_rd_addr] : garbage();

      // Inputs of this cycle, sampled at its end
      start        = 1'b0;
      start_group  = 1'bx;
      start_hashes = 2'bxx;

      if (drain_left > 0) begin
        drain_left--;
      end else if (reset_left > 0) begin
        rst = 1'b1;
        reset_left--;
        if (reset_left == 0) begin
          frame_start = cycle + 1;
        end
      end else begin
        rst   = 1'b0;
        frame = int'((cycle - frame_start) / FRAME);

        if ((cycle - frame_start) % FRAME == BOUNDARY) begin
          logic [1:0] hashes;
          frame_count++;
          hashes = 2'($urandom_range(3, 0));
          if (frame == 0 || $urandom_range(6) == 0) begin
            hashes = 2'($urandom_range(3, 1));
          end
          if (frame_count > FRAMES) begin
            drain_left = LAST_WRITE + 2;
          end else if (hashes != 2'b00) begin
            start        = 1'b1;
            start_group  = frame[0];
            start_hashes = hashes;
            last_start   = cycle;
            frames_run++;
            plan_group(cycle, frame[0], hashes);
          end else begin
            frames_idle++;
          end
        end

        // One core reset in mid-traffic; accesses after its first edge are void
        if (resets == 0 && frame_count == reset_frame && (cycle - frame_start) % FRAME == reset_offset) begin
          longint void_cycles [$];
          rst        = 1'b1;
          reset_left = RESET_CYCLES - 1;
          resets++;
          foreach (expect_read[c]) begin
            if (c > cycle) begin
              void_cycles.push_back(c);
            end
          end
          foreach (expect_write[c]) begin
            if (c > cycle) begin
              void_cycles.push_back(c);
            end
          end
          foreach (void_cycles[i]) begin
            expect_read.delete(void_cycles[i]);
            expect_write.delete(void_cycles[i]);
          end
          last_start = -1000;
        end
      end
    end

    if (expect_read.num() != 0 || expect_write.num() != 0) begin
      $display("ERROR %0d reads and %0d writes never seen", expect_read.num(), expect_write.num());
      errors++;
    end
    $display("lane %0d: %0d columns checked in %0d frames (%0d idle), %0d reset in traffic", INDEX,
             columns, frames_run, frames_idle, resets);
    if (errors == 0 && columns > 0 && resets > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
