// ----------------------------------------------------------------------------
// dbe_reset_sync.sv : reset asserted asynchronously, released synchronously
// ----------------------------------------------------------------------------

module dbe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  dbe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk     (clk),
    .clear_n (reset_in_n),
    .d       (1'b1),
    .q       (reset_out_n)
  );

endmodule
