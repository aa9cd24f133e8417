// ----------------------------------------------------------------------
// mhe_sync_model.sv    Synchronizer model with random resolution delay
// ----------------------------------------------------------------------

// Replaces mhe_sync in unit tests. A bit that changed within APERTURE
// before an edge may resolve to its old value for one more cycle, as a
// metastable first flop can. The aperture is far wider than a real one
// so that both latencies occur often, yet narrower than a clk period so
// that at most one step of a Gray count falls inside it.
module mhe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint APERTURE = 300;

  logic [WIDTH-1:0] input_last;
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  longint           changed_at [WIDTH];

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    always @(async_in[index]) begin
      changed_at[index] = $time;
    end
  end

  always @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if ($time - changed_at[index] < APERTURE && $urandom_range(1, 0) == 0) begin
        first_stage[index] <= input_last[index];
      end else begin
        first_stage[index] <= async_in[index];
      end
    end
    input_last   <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
