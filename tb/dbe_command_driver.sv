// ----------------------------------------------------------------------------
// dbe_command_driver.sv : drives queued commands onto the command port
// ----------------------------------------------------------------------------

module dbe_command_driver
  import dbe_pkg::*;
  import dbe_tb_pkg::*;
(
  input  logic                clk_core,
  output logic                cmd_valid,
  output logic [CMD_BITS-1:0] cmd_data,
  input  logic                cmd_ready
);

  initial begin
    cmd_valid = 1'b0;
    cmd_data  = '0;
  end

  always @(posedge clk_core) begin
    if (env != null) begin

      // Accepted command
      if (cmd_valid && cmd_ready === 1'b1 && !env.command_abort && env.command_queue.size() > 0) begin
        env.model.command(env.command_queue.pop_front(), dbe_log::cycle);
        env.commands++;
        env.last_activity = dbe_log::cycle;
      end
      env.command_abort = 0;

      // Next command
      env.command_busy = env.command_queue.size() > 0;
      if (env.command_queue.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_data  <= env.command_queue[0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

endmodule
