// ----------------------------------------------------------------------------
// dbe_egress_monitor.sv : egress ready pattern and beat capture
// ----------------------------------------------------------------------------

module dbe_egress_monitor
  import dbe_pkg::*;
  import dbe_tb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 egr_valid,
  input  logic [DATA_BITS-1:0] egr_data,
  input  logic [META_BITS-1:0] egr_meta,
  output logic                 egr_ready
);

  logic                 held;
  logic [DATA_BITS-1:0] held_data;
  logic [META_BITS-1:0] held_meta;
  bit                   within_packet;
  longint               ready_low;

  initial begin
    egr_ready = 1'b1;
    held      = 1'b0;
    held_data = '0;
    held_meta = '0;
    within_packet    = 0;
    ready_low = 0;
  end

  always @(posedge clk_core) begin
    if (env != null) begin
      if (env.core_in_reset) begin
        held   = 1'b0;
        within_packet = 0;
      end else begin

        // A beat offered and not taken stays on the port unchanged
        if (held) begin
          dbe_log::check(egr_valid === 1'b1 && egr_data === held_data && egr_meta === held_meta,
                         "egress beat changed or withdrawn before it was taken");
        end
        held      = egr_valid === 1'b1 && !egr_ready;
        held_data = egr_data;
        held_meta = egr_meta;

        // No gap within a packet while egr_ready stays high
        if (!egr_ready) begin
          ready_low = dbe_log::cycle;
        end
        if (within_packet && egr_valid !== 1'b1 && dbe_log::cycle - ready_low > 16) begin
          dbe_log::error("egr_valid fell within a packet with egr_ready held high");
        end

        // Beat taken
        if (egr_valid === 1'b1 && egr_ready) begin
          env.egress_beats++;
          env.last_activity = dbe_log::cycle;
          within_packet = egr_meta[META_EOP] !== 1'b1;
          env.scoreboard.egress_beat(egr_data, egr_meta, dbe_log::cycle);
        end
      end

      // Ready for the next cycle; a cycle with ready low is not a quiet one
      if (!egr_ready) begin
        env.last_activity = dbe_log::cycle;
      end
      case (env.egress_mode)
        READY_LOW:    egr_ready <= 1'b0;
        READY_RANDOM: egr_ready <= env.generator.chance(env.egress_percent);
        default:      egr_ready <= 1'b1;
      endcase
    end
  end

endmodule
