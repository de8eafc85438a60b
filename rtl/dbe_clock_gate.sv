// ----------------------------------------------------------------------------
// dbe_clock_gate.sv : integrated clock gate of the cell library
// ----------------------------------------------------------------------------

module dbe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clk_gated)
  );

endmodule
