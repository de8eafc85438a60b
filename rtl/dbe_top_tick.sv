// ----------------------------------------------------------------------------
// dbe_top_tick.sv : timer tick prescaler and per-slice tick pulses
// ----------------------------------------------------------------------------

module dbe_top_tick
  import dbe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [19:0]       period,
  input  logic              restart,
  input  logic [SLICES-1:0] permit,
  output logic [SLICES-1:0] slice_tick,
  output logic [SLICES-1:0] pending
);

  logic [19:0] count;
  logic        tick;

  // ==========================================================================
  // Prescaler
  // ==========================================================================
  assign tick = (period != '0) & (count == period - 1'b1);

  always_ff @(posedge clk) begin
    if (reset || restart || period == '0 || tick) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // ==========================================================================
  // Delivery
  // ==========================================================================
  // A tick for a stopped slice waits here until its clock runs again
  always_ff @(posedge clk) begin
    if (reset) begin
      pending    <= '0;
      slice_tick <= '0;
    end else begin
      pending    <= (pending & ~permit) | {SLICES{tick & !restart}};
      slice_tick <= pending & permit;
    end
  end

endmodule
