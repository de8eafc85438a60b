// ----------------------------------------------------------------------------
// dbe_top_arbiter.sv : round-robin pick, one-hot in and out
// ----------------------------------------------------------------------------

module dbe_top_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // Positions above the last grant go first
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      after_last[index] = passed;
      passed            = passed | last[index];
    end
  end

  assign masked     = request & after_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & (~candidates + 1'b1);

endmodule
