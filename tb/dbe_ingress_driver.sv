// ----------------------------------------------------------------------------
// dbe_ingress_driver.sv : drives queued packets onto the ingress port
// ----------------------------------------------------------------------------

module dbe_ingress_driver
  import dbe_pkg::*;
  import dbe_tb_pkg::*;
(
  input  logic                 clk_core,
  output logic                 ing_valid,
  output logic [DATA_BITS-1:0] ing_data,
  output logic [META_BITS-1:0] ing_meta,
  input  logic                 ing_ready
);

  // A flag tracks the packet on the port, because Verilator 5.046 misjudges a
  // second null test of a handle assigned earlier in the same block.
  dbe_packet current;
  bit        loaded;
  int        beat;
  int        idle;

  initial begin
    ing_valid = 1'b0;
    ing_data  = '0;
    ing_meta  = '0;
    current   = null;
    loaded    = 0;
    beat      = 0;
    idle      = 0;
  end

  always @(posedge clk_core) begin
    if (env != null) begin

      // Accepted beat
      if (ing_valid && ing_ready === 1'b1 && loaded && !env.ingress_abort) begin
        env.ingress_beats++;
        env.last_activity = dbe_log::cycle;
        if (beat == 0) begin
          env.model.first_beat(current, dbe_log::cycle);
        end
        idle = current.gap[beat];
        if (beat == current.beats - 1) begin
          env.model.last_beat(current, dbe_log::cycle);
          loaded = 0;
        end else begin
          beat++;
        end
      end

      // A reset drops the packet on the port
      if (env.ingress_abort) begin
        loaded            = 0;
        idle              = 0;
        env.ingress_abort = 0;
      end

      // Next beat
      if (!loaded && idle == 0 && env.ingress_queue.size() > 0) begin
        current = env.ingress_queue.pop_front();
        loaded  = 1;
        beat    = 0;
      end
      env.ingress_busy = loaded;
      if (loaded && idle == 0) begin
        ing_valid <= 1'b1;
        ing_data  <= current.data[beat];
        ing_meta  <= current.ingress_meta(beat);
      end else begin
        ing_valid <= 1'b0;
        if (idle > 0) begin
          idle--;
        end
      end
    end
  end

endmodule
