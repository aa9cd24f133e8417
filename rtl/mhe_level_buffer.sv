// ----------------------------------------------------------------------
// mhe_level_buffer.sv    Odd and even tree level banks
// ----------------------------------------------------------------------

module mhe_level_buffer (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic         bank,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] bank_data [2];
  logic         bank_last;

  mhe_sram_256x128 u_level0 (
    .clk   (clk),
    .en    (en & ~bank),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (bank_data[0])
  );

  mhe_sram_256x128 u_level1 (
    .clk   (clk),
    .en    (en & bank),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (bank_data[1])
  );

  // Read data select
  always_ff @(posedge clk) begin
    bank_last <= bank;
  end

  assign rdata = bank_last ? bank_data[1] : bank_data[0];

endmodule
