// ----------------------------------------------------------------------
// fakeregfile_64x64.sv    Simulation model of the 1R1W register file
// ----------------------------------------------------------------------

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  logic write_unknown;
  logic read_unknown;

  assign write_unknown = $isunknown(wen_in) || (wen_in && $isunknown(waddr_in));
  assign read_unknown  = $isunknown(ren_in) || (ren_in && $isunknown(raddr_in));

  // Write, masked per bit; an unknown enable or address corrupts the array
  always_ff @(posedge wclk) begin
    if (write_unknown) begin
      for (int index = 0; index < 64; index++) begin
        memory[index] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is driven only in the cycle after ren_in, unknown otherwise
  always_ff @(posedge rclk) begin
    if (!read_unknown && ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
