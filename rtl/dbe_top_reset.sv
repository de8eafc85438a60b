// ----------------------------------------------------------------------------
// dbe_top_reset.sv : core reset distribution and initialization tracking
// ----------------------------------------------------------------------------

module dbe_top_reset
  import dbe_pkg::*;
#(
  parameter int UNITS = 8
)
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic [SLICES-1:0] ready_near,
  output logic              reset_n_sync,
  output logic              port_reset_n,
  output logic [UNITS-1:0]  reset,
  output logic [SLICES-1:0] slice_reset_n,
  output logic              init_done
);

  logic              trunk_n;
  logic [SLICES-1:0] seen;

  // ==========================================================================
  // Synchronizer and distribution
  // ==========================================================================
  dbe_reset_sync u_sync (
    .clk         (clk),
    .reset_in_n  (rst_core_n),
    .reset_out_n (reset_n_sync)
  );

  // A second synchronizer masks only the handshake outputs, to keep its load small
  dbe_reset_sync u_port_sync (
    .clk         (clk),
    .reset_in_n  (rst_core_n),
    .reset_out_n (port_reset_n)
  );

  // The top and the slices leave reset in the same cycle. Each unit of the
  // top has a reset register of its own, which stands among its registers,
  // because one register could not reach both bands and the strip in a cycle.
  always_ff @(posedge clk) begin
    trunk_n       <= reset_n_sync;
    reset         <= {UNITS{!trunk_n}};
    slice_reset_n <= {SLICES{trunk_n}};
  end

  // ==========================================================================
  // Initialization
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      seen      <= '0;
      init_done <= 1'b0;
    end else begin
      seen      <= seen | ready_near;
      init_done <= &seen;
    end
  end

endmodule
