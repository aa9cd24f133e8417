// ----------------------------------------------------------------------
// corregidor_mhe.sv    Merkle-tree hash engine, top level
// ----------------------------------------------------------------------

module corregidor_mhe
  import mhe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         din_valid,
  input  logic [127:0] din_data,
  output logic         din_ready,

  output logic         dout_valid,
  output logic [127:0] dout_data,
  input  logic         dout_ready,

  input  logic         ring_in_valid,
  input  logic [40:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [40:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic             port_rst;
  logic             ring_rst;
  logic             clk_ring_rst;

  logic             rst_din;
  logic             rst_dout;
  logic             rst_sequencer;
  logic             rst_linear;
  logic             rst_ctx;
  logic [LANES-1:0] rst_lane;

  mhe_reset_sync u_core_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst         (port_rst)
  );

  mhe_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  mhe_reset_sync u_ring_rst_core_sync (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (clk_ring_rst)
  );

  // Core reset, one cycle behind the port reset, one copy per unit
  always_ff @(posedge clk) begin
    rst_din       <= port_rst;
    rst_dout      <= port_rst;
    rst_sequencer <= port_rst;
    rst_linear    <= port_rst;
    rst_ctx       <= port_rst;
    rst_lane      <= {LANES{port_rst}};
  end

  // ====================================================================
  // Ring node
  // ====================================================================

  logic       core_run;
  logic [3:0] core_size;
  logic       core_busy;
  logic       root_taken;
  logic       range_error;
  logic       pad_error;

  mhe_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .clk_ring_rst   (clk_ring_rst),
    .test_mode      (test_mode),
    .core_run       (core_run),
    .core_size      (core_size),
    .core_busy      (core_busy),
    .root_taken     (root_taken),
    .range_error    (range_error),
    .pad_error      (pad_error)
  );

  // ====================================================================
  // Digest input and leaf buffer
  // ====================================================================

  logic         leaf_valid;
  logic         leaf_ready;
  logic [127:0] leaf_data;
  logic         leaf_accept;
  logic         leaf_bank;
  logic [7:0]   leaf_addr;
  logic         leaf_written;
  logic         leaf_wr_ready;
  logic [2:0]   leaf_limit;
  logic         din_buffered;

  logic         leaf_rd_en;
  logic         leaf_rd_bank;
  logic [7:0]   leaf_rd_addr;
  logic [127:0] leaf_rd_data;

  mhe_din u_din (
    .clk         (clk),
    .rst         (rst_din),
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
    .buffered    (din_buffered)
  );

  assign leaf_ready   = leaf_accept & leaf_wr_ready;
  assign leaf_written = leaf_valid & leaf_ready;

  mhe_leaf_buffer u_leaf_buffer (
    .clk      (clk),
    .rd_en    (leaf_rd_en),
    .rd_bank  (leaf_rd_bank),
    .rd_addr  (leaf_rd_addr),
    .rd_data  (leaf_rd_data),
    .wr_valid (leaf_valid & leaf_accept),
    .wr_ready (leaf_wr_ready),
    .wr_bank  (leaf_bank),
    .wr_addr  (leaf_addr),
    .wr_data  (leaf_data)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic [LANES-1:0]      lane_start;
  logic [LANES-1:0]      lane_group;
  logic [LANES-1:0][1:0] lane_hashes;
  logic                  op_valid;
  logic                  op_ready;
  lin_op_t               op;
  logic                  done_valid;
  logic [TAG_BITS-1:0]   done_tag;
  logic                  sequencer_busy;

  mhe_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst_sequencer),
    .run          (core_run),
    .size         (core_size),
    .leaf_accept  (leaf_accept),
    .leaf_bank    (leaf_bank),
    .leaf_addr    (leaf_addr),
    .leaf_written (leaf_written),
    .leaf_held    (din_buffered),
    .port_ready   (din_ready),
    .leaf_limit   (leaf_limit),
    .lane_start   (lane_start),
    .lane_group   (lane_group),
    .lane_hashes  (lane_hashes),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op           (op),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .root_taken   (root_taken),
    .busy         (sequencer_busy)
  );

  // ====================================================================
  // Linear layer and level buffer
  // ====================================================================

  logic         lin_ctx_rd_en;
  logic [5:0]   lin_ctx_rd_addr;
  logic [63:0]  lin_ctx_rd_data;
  logic         lin_ctx_wr_en;
  logic [5:0]   lin_ctx_wr_addr;
  logic [63:0]  lin_ctx_wr_data;

  logic         level_en;
  logic         level_we;
  logic         level_bank;
  logic [7:0]   level_addr;
  logic [127:0] level_wdata;
  logic [127:0] level_rdata;

  logic         root_valid;
  logic [127:0] root_data;

  mhe_linear u_linear (
    .clk          (clk),
    .rst          (rst_linear),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op           (op),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .ctx_rd_en    (lin_ctx_rd_en),
    .ctx_rd_addr  (lin_ctx_rd_addr),
    .ctx_rd_data  (lin_ctx_rd_data),
    .ctx_wr_en    (lin_ctx_wr_en),
    .ctx_wr_addr  (lin_ctx_wr_addr),
    .ctx_wr_data  (lin_ctx_wr_data),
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

  mhe_level_buffer u_level_buffer (
    .clk   (clk),
    .en    (level_en),
    .we    (level_we),
    .bank  (level_bank),
    .addr  (level_addr),
    .wdata (level_wdata),
    .rdata (level_rdata)
  );

  // ====================================================================
  // Context memories and lanes
  // ====================================================================

  logic [LANES-1:0]       lane_rd_en;
  logic [LANES-1:0][5:0]  lane_rd_addr;
  logic [63:0]            lane_rd_data;
  logic [LANES-1:0]       lane_wr_en;
  logic [LANES-1:0][5:0]  lane_wr_addr;
  logic [LANES-1:0][63:0] lane_wr_data;
  logic [LANES-1:0]       lane_busy;

  mhe_ctx u_ctx (
    .clk          (clk),
    .rst          (rst_ctx),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data),
    .lane_wr_en   (lane_wr_en),
    .lane_wr_addr (lane_wr_addr),
    .lane_wr_data (lane_wr_data),
    .lin_rd_en    (lin_ctx_rd_en),
    .lin_rd_addr  (lin_ctx_rd_addr),
    .lin_rd_data  (lin_ctx_rd_data),
    .lin_wr_en    (lin_ctx_wr_en),
    .lin_wr_addr  (lin_ctx_wr_addr),
    .lin_wr_data  (lin_ctx_wr_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mhe_lane #(.INDEX(lane)) u_lane (
      .clk          (clk),
      .rst          (rst_lane[lane]),
      .scan_en      (scan_en),
      .start        (lane_start[lane]),
      .start_group  (lane_group[lane]),
      .start_hashes (lane_hashes[lane]),
      .ctx_rd_en    (lane_rd_en[lane]),
      .ctx_rd_addr  (lane_rd_addr[lane]),
      .ctx_rd_data  (lane_rd_data),
      .ctx_wr_en    (lane_wr_en[lane]),
      .ctx_wr_addr  (lane_wr_addr[lane]),
      .ctx_wr_data  (lane_wr_data[lane]),
      .busy         (lane_busy[lane])
    );
  end

  // ====================================================================
  // Digest output
  // ====================================================================

  logic dout_holding;

  mhe_dout u_dout (
    .clk        (clk),
    .rst        (rst_dout),
    .port_rst   (port_rst),
    .root_valid (root_valid),
    .root_data  (root_data),
    .dout_valid (dout_valid),
    .dout_data  (dout_data),
    .dout_ready (dout_ready),
    .root_taken (root_taken),
    .holding    (dout_holding)
  );

  assign core_busy = sequencer_busy | din_buffered | dout_holding | (lane_busy != '0);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
