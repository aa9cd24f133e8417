// ----------------------------------------------------------------------
// mhe_leaf_buffer.sv    Ping-pong leaf banks
// ----------------------------------------------------------------------

module mhe_leaf_buffer (
  input  logic         clk,

  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic         wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data
);

  logic         write;
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_data [2];
  logic         rd_bank_last;

  // A read wins, a write to the same bank waits
  assign wr_ready = ~(rd_en & (rd_bank == wr_bank));
  assign write    = wr_valid & wr_ready;

  assign bank_read  = {rd_en & rd_bank, rd_en & ~rd_bank};
  assign bank_write = {write & wr_bank, write & ~wr_bank};

  assign bank_addr[0] = bank_read[0] ? rd_addr : wr_addr;
  assign bank_addr[1] = bank_read[1] ? rd_addr : wr_addr;

  mhe_sram_256x128 u_leaf0 (
    .clk   (clk),
    .en    (bank_read[0] | bank_write[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data),
    .rdata (bank_data[0])
  );

  mhe_sram_256x128 u_leaf1 (
    .clk   (clk),
    .en    (bank_read[1] | bank_write[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data),
    .rdata (bank_data[1])
  );

  // Read data select
  always_ff @(posedge clk) begin
    rd_bank_last <= rd_bank;
  end

  assign rd_data = rd_bank_last ? bank_data[1] : bank_data[0];

endmodule
