// ----------------------------------------------------------------------------
// dbe_sync.sv : two-stage synchronizer with asynchronous clear
// ----------------------------------------------------------------------------

module dbe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= '0;
      q     <= '0;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
