// ----------------------------------------------------------------------------
// dbe_top_counters.sv : eight 64-bit event counters
// ----------------------------------------------------------------------------

module dbe_top_counters
  import dbe_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [SLICES-1:0][7:0]       slice_evt,
  input  logic [SLICES-1:0]            clocked,
  input  logic                         drop_event,
  input  logic                         reject_event,
  output logic [COUNTERS-1:0][63:0]    counter
);

  logic [SLICES-1:0][7:0]   event_bits;
  logic [COUNTERS-1:0][3:0] increment;

  // ==========================================================================
  // Event capture
  // ==========================================================================
  // A stopped slice holds its last outputs, so its events count only in
  // cycles that follow one of its clock edges.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_bits <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        event_bits[slice] <= slice_evt[slice] & {8{clocked[slice]}};
      end
    end
  end

  // ==========================================================================
  // Sum per counter
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      for (int kind = 0; kind < COUNTERS; kind++) begin
        logic [3:0] total;
        total = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
          total = total + 4'(event_bits[slice][kind]);
        end
        if (kind == EVENT_DROPPED) begin
          total = total + 4'(drop_event);
        end
        if (kind == EVENT_REJECTED) begin
          total = total + 4'(reject_event);
        end
        increment[kind] <= total;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  for (genvar kind = 0; kind < COUNTERS; kind++) begin : gen_counter
    logic        counter_clock;
    logic [63:0] value;

    dbe_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | (increment[kind] != '0)),
      .scan_en   (scan_en),
      .clk_gated (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 64'(increment[kind]);
      end
    end

    assign counter[kind] = value;
  end

endmodule
