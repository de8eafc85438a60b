// ----------------------------------------------------------------------------
// dbe_top_command.sv : command check and steering to the slices
// ----------------------------------------------------------------------------

module dbe_top_command
  import dbe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                port_open,

  // Command port
  input  logic                cmd_valid,
  input  logic [CMD_BITS-1:0] cmd_data,
  output logic                cmd_ready,

  // Slices
  output logic [SLICES-1:0]   slice_cmd_valid,
  output logic [SLICE_CMD_BITS-1:0] slice_cmd_data,
  input  logic [SLICES-1:0]   slice_cmd_ready,
  input  logic [SLICES-1:0]   permit,

  // Clock control and counters
  output logic [SLICES-1:0]   wake,
  output logic [SLICES-1:0]   waiting,
  output logic                reject_event
);

  // ==========================================================================
  // Port buffer
  // ==========================================================================
  logic                buffer_ready;
  logic                held_valid;
  logic [CMD_BITS-1:0] held_data;
  logic                held_done;

  assign cmd_ready = buffer_ready & port_open;

  dbe_top_skid #(
    .WIDTH (CMD_BITS)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (cmd_valid & port_open),
    .in_data   (cmd_data),
    .in_ready  (buffer_ready),
    .out_valid (held_valid),
    .out_data  (held_data),
    .out_ready (held_done)
  );

  // Wake the slice of a command as it is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      wake <= '0;
    end else begin
      wake <= (cmd_valid && cmd_ready) ? SLICES'(1) << cmd_data[CMD_CONTEXT_LSB +: 3] : '0;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [CMD_CONTEXT_BITS-1:0] context_id;
  logic [7:0]                  index;
  logic [SLICES-1:0]           target;
  logic                        reject;
  logic [SLICES-1:0]           ready;
  logic                        send;

  assign context_id = held_data[CMD_CONTEXT_LSB +: CMD_CONTEXT_BITS];
  assign index      = context_id[10:3];
  assign target     = SLICES'(1) << context_id[2:0];

  // Opcodes 2 and 3, reserved bits set, or a context beyond the table
  assign reject = held_data[CMD_OPCODE_LSB + 1] |
                  (held_data[CMD_BITS-1:CMD_RESERVED_LSB] != '0) |
                  ({1'b0, index} >= 9'(CONTEXTS));

  assign send      = held_valid & !reject & ((target & ready) != '0);
  assign held_done = (held_valid & reject) | send;

  // ==========================================================================
  // Slice registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_cmd_valid <= '0;
      ready           <= '0;
      waiting         <= '0;
      reject_event    <= 1'b0;
    end else begin
      slice_cmd_valid <= send ? target : '0;
      ready           <= slice_cmd_ready & permit;
      waiting         <= (held_valid && !reject) ? target : '0;
      reject_event    <= held_valid & reject;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      slice_cmd_data <= {CTX_BITS'(index), held_data[CMD_OPCODE_LSB]};
    end
  end

endmodule
