// ----------------------------------------------------------------------
// icg_formal.v    Clock gate cell for the formal proof
// ----------------------------------------------------------------------

// The enable is taken in the step of the low phase and held for the
// high phase. This equals the cell's latch when the inputs change only
// with the falling edge, as the proof's top drives them, and leaves no
// loop through the enable for the proof's single global clock.
module ICGx1_ASAP7_75t_R (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_held = 1'b0;

  always @($global_clock) begin
    if (!CLK) begin
      enable_held <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
