// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv    Simulation model of the clock gate cell
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
