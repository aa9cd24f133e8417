// ----------------------------------------------------------------------
// mhe_ctx.sv    Context memories between linear layer and lanes
// ----------------------------------------------------------------------

module mhe_ctx
  import mhe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic [LANES-1:0]           lane_rd_en,
  input  logic [LANES-1:0][5:0]      lane_rd_addr,
  output logic [63:0]                lane_rd_data,
  input  logic [LANES-1:0]           lane_wr_en,
  input  logic [LANES-1:0][5:0]      lane_wr_addr,
  input  logic [LANES-1:0][63:0]     lane_wr_data,

  input  logic                       lin_rd_en,
  input  logic [5:0]                 lin_rd_addr,
  output logic [63:0]                lin_rd_data,
  input  logic                       lin_wr_en,
  input  logic [5:0]                 lin_wr_addr,
  input  logic [63:0]                lin_wr_data
);

  // ====================================================================
  // Lane ports
  // ====================================================================

  // Lane bursts never overlap, so the ports are ORed without arbitration.
  // Each lane's address and data are masked by its own enable to keep an
  // idle lane's stale values off the macro pins.
  logic [5:0]  lane_rd_addr_any;
  logic [5:0]  lane_wr_addr_any;
  logic [63:0] lane_wr_data_any;

  always_comb begin
    lane_rd_addr_any = '0;
    lane_wr_addr_any = '0;
    lane_wr_data_any = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rd_addr_any = lane_rd_addr_any | (lane_rd_addr[lane] & {6{lane_rd_en[lane]}});
      lane_wr_addr_any = lane_wr_addr_any | (lane_wr_addr[lane] & {6{lane_wr_en[lane]}});
      lane_wr_data_any = lane_wr_data_any | (lane_wr_data[lane] & {64{lane_wr_en[lane]}});
    end
  end

  // ====================================================================
  // Macros
  // ====================================================================

  // Round inputs: the linear layer writes, the lanes read
  mhe_regfile_64x64 u_ctx_input (
    .clk     (clk),
    .rd_en   (|lane_rd_en),
    .rd_addr (lane_rd_addr_any),
    .rd_data (lane_rd_data),
    .wr_en   (lin_wr_en),
    .wr_addr (lin_wr_addr),
    .wr_data (lin_wr_data)
  );

  // Flystel results: the lanes write, the linear layer reads
  mhe_regfile_64x64 u_ctx_result (
    .clk     (clk),
    .rd_en   (lin_rd_en),
    .rd_addr (lin_rd_addr),
    .rd_data (lin_rd_data),
    .wr_en   (|lane_wr_en),
    .wr_addr (lane_wr_addr_any),
    .wr_data (lane_wr_data_any)
  );

endmodule
