// ----------------------------------------------------------------------------
// dbe_top_skid.sv : two-entry skid buffer, output and ready registered
// ----------------------------------------------------------------------------

module dbe_top_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             drain;

  assign accept = in_valid & in_ready;
  assign drain  = !out_valid | out_ready;

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else if (drain) begin
      if (spare_valid) begin
        out_valid   <= 1'b1;
        spare_valid <= 1'b0;
        in_ready    <= 1'b1;
      end else begin
        out_valid <= accept;
      end
    end else if (accept) begin
      spare_valid <= 1'b1;
      in_ready    <= 1'b0;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (drain && spare_valid) begin
      out_data <= spare_data;
    end else if (drain && accept) begin
      out_data <= in_data;
    end
    if (!drain && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
