// ----------------------------------------------------------------------
// fakeram_256x128.sv    Simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  logic control_unknown;

  assign control_unknown = $isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}));

  // Read data is driven only in the cycle after an enabled read and is
  // unknown otherwise, so that a late or missing capture shows as X.
  // An unknown enable, write enable or address corrupts the whole array.
  always_ff @(posedge clk) begin
    if (control_unknown) begin
      for (int index = 0; index < 256; index++) begin
        memory[index] <= 'x;
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end

    if (!control_unknown && ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
