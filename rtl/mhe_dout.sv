// ----------------------------------------------------------------------
// mhe_dout.sv    Root output queue and digest output port
// ----------------------------------------------------------------------

module mhe_dout (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         root_valid,
  input  logic [127:0] root_data,

  output logic         dout_valid,
  output logic [127:0] dout_data,
  input  logic         dout_ready,

  output logic         root_taken,
  output logic         holding
);

  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic         stage2_valid;
  logic [127:0] stage2_data;

  logic [1:0]   count;
  logic [1:0]   count_after_pop;
  logic [1:0]   count_next;
  logic [127:0] head;
  logic [127:0] tail;
  logic         push;
  logic         pop;

  logic         out_load;
  logic         out_valid_next;

  // ====================================================================
  // Pipeline from the linear layer
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= root_valid;
      stage2_valid <= stage1_valid;
    end
    stage1_data <= root_data;
    stage2_data <= stage1_data;
  end

  // ====================================================================
  // Output register and queue
  // ====================================================================

  // dout_ready is used unregistered. It enables the output register and
  // pops the queue in the same cycle, so a root is neither sent twice
  // nor skipped. Nothing moves while either reset is asserted.
  assign out_load = (~dout_valid | dout_ready) & ~port_rst & ~rst;

  assign pop  = out_load & (count != '0);
  assign push = stage2_valid & ~(out_load & (count == '0));

  assign count_after_pop = count - {1'b0, pop};
  assign count_next      = count_after_pop + {1'b0, push};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end

    if (push && count_after_pop == '0) begin
      head <= stage2_data;
    end else if (pop && count == 2'd2) begin
      head <= tail;
    end

    if (push && count_after_pop == 2'd1) begin
      tail <= stage2_data;
    end
  end

  assign out_valid_next = (count != '0) | stage2_valid;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      dout_valid <= 1'b0;
    end else if (out_load) begin
      dout_valid <= out_valid_next;
    end

    if (pop) begin
      dout_data <= head;
    end else if (out_load) begin
      dout_data <= stage2_data;
    end
  end

  // ====================================================================
  // Status
  // ====================================================================

  // root_taken has no reset because a handshake in the first cycle of a
  // reset is a real transfer and must still be counted.
  always_ff @(posedge clk) begin
    root_taken <= dout_valid & dout_ready;
  end

  assign holding = stage1_valid | stage2_valid | (count != '0) | dout_valid;

  // ====================================================================
  // Assertions
  // ====================================================================

  logic [2:0] occupancy;

  assign occupancy = 3'(stage1_valid) + 3'(stage2_valid) + 3'(count) + 3'(dout_valid);

  assert property (@(posedge clk) disable iff (rst) occupancy <= 3'd3)
    else $error("more than three roots held");

  assert property (@(posedge clk) disable iff (rst) !(push && count_after_pop == 2'd2))
    else $error("root queue overflow");

endmodule
