// ----------------------------------------------------------------------------
// dbe_record_monitor.sv : notification ready pattern and record capture
// ----------------------------------------------------------------------------

module dbe_record_monitor
  import dbe_pkg::*;
  import dbe_tb_pkg::*;
(
  input  logic                clk_core,
  input  logic                ddn_valid,
  input  logic [DDN_BITS-1:0] ddn_data,
  output logic                ddn_ready
);

  logic                held;
  logic [DDN_BITS-1:0] held_data;

  initial begin
    ddn_ready = 1'b1;
    held      = 1'b0;
    held_data = '0;
  end

  always @(posedge clk_core) begin
    if (env != null) begin
      if (env.core_in_reset) begin
        held = 1'b0;
      end else begin

        // A record offered and not taken stays on the port unchanged
        if (held) begin
          dbe_log::check(ddn_valid === 1'b1 && ddn_data === held_data, "record changed or withdrawn before it was taken");
        end
        held      = ddn_valid === 1'b1 && !ddn_ready;
        held_data = ddn_data;

        // Record taken
        if (ddn_valid === 1'b1 && ddn_ready) begin
          env.records++;
          env.last_activity = dbe_log::cycle;
          env.scoreboard.record(ddn_data, dbe_log::cycle);
        end
      end

      // Ready for the next cycle; a cycle with ready low is not a quiet one
      if (!ddn_ready) begin
        env.last_activity = dbe_log::cycle;
        env.model.record_stalls++;
      end
      case (env.record_mode)
        READY_LOW:    ddn_ready <= 1'b0;
        READY_RANDOM: ddn_ready <= env.generator.chance(env.record_percent);
        READY_PULSE:  ddn_ready <= !ddn_ready || env.generator.chance(env.record_percent);
        default:      ddn_ready <= 1'b1;
      endcase
    end
  end

endmodule
