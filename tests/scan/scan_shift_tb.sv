// ----------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and clocks, written from the flow's chain report
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (EXPECTED_LENGTH[chain] > longest) begin
        longest = EXPECTED_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // Each chain is filled twice. A measured delay must leave at least
  // MIN_COMPARED bits to compare, so a chance match of a wrong delay
  // is out of the question.
  localparam int SHIFTS       = 2 * longest_chain() + 64;
  localparam int MIN_COMPARED = 64;

  // ====================================================================
  // Design
  // ====================================================================

  logic         clk         = 1'b0;
  logic         ring_clk    = 1'b0;
  logic         rst_n       = 1'b1;
  logic         ring_rst_n  = 1'b1;
  logic         test_mode   = 1'b1;
  logic         scan_en     = 1'b1;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;

  wire          din_ready;
  wire          dout_valid;
  wire  [127:0] dout_data;
  wire          ring_out_valid;
  wire  [40:0]  ring_out_data;

  corregidor_mhe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .din_valid      (1'b0),
    .din_data       (128'b0),
    .din_ready      (din_ready),
    .dout_valid     (dout_valid),
    .dout_data      (dout_data),
    .dout_ready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (41'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Both clocks in phase at the shift period of 10 ns
  always begin
    #5ns;
    clk      = ~clk;
    ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Shift
  // ====================================================================

  logic        applied [CHAINS][SHIFTS];
  logic        seen    [CHAINS][SHIFTS];
  logic [31:0] pattern [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0);
  endfunction

  // Inputs change and outputs are sampled on the falling edge, so the
  // bit applied in cycle c reaches scan_out in cycle c + length
  task automatic shift_all();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        pattern[chain]     = lfsr_step(pattern[chain]);
        applied[chain][cycle] = pattern[chain][0];
        scan_in[chain]     = pattern[chain][0];
      end
    end
  endtask

  // ====================================================================
  // Check
  // ====================================================================

  // The first delay at which every bit after the fill equals the input,
  // all in one polarity. Returns -1 where there is none.
  function automatic int measure_delay(int chain, output logic inverted);
    inverted = 1'b0;
    for (int delay = 1; delay <= SHIFTS - MIN_COMPARED; delay++) begin
      logic first;
      bit   follows;

      first = seen[chain][delay] ^ applied[chain][0];
      if ($isunknown(first)) begin
        continue;
      end

      follows = 1'b1;
      for (int cycle = delay; cycle < SHIFTS; cycle++) begin
        if (seen[chain][cycle] !== (applied[chain][cycle - delay] ^ first)) begin
          follows = 1'b0;
          break;
        end
      end

      if (follows) begin
        inverted = first;
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic int unknown_after_fill(int chain);
    int count = 0;
    for (int cycle = EXPECTED_LENGTH[chain]; cycle < SHIFTS; cycle++) begin
      if ($isunknown(seen[chain][cycle])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failures;

    failures = 0;
    shift_all();

    $display("chain  clock       expected  measured  polarity  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic  inverted;
      int    measured;
      int    unknown;
      string polarity;

      measured = measure_delay(chain, inverted);
      unknown  = unknown_after_fill(chain);
      polarity = (measured < 0) ? "    none" : (inverted ? "inverted" : "    true");

      $display("%5d  %8s  %10d  %8d  %8s  %7d", chain, CHAIN_CLOCK[chain],
               EXPECTED_LENGTH[chain], measured, polarity, unknown);

      if (measured != EXPECTED_LENGTH[chain] || unknown != 0) begin
        failures++;
        $error("chain %0d: expected length %0d, measured %0d, %0d unknown bits after the fill",
               chain, EXPECTED_LENGTH[chain], measured, unknown);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
