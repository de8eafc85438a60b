// ----------------------------------------------------------------------------
// dbe_top_clock_control.sv : root clock gates of the slices
// ----------------------------------------------------------------------------

module dbe_top_clock_control
  import dbe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              init_done,
  input  logic [SLICES-1:0] busy,
  input  logic [SLICES-1:0] activity,
  input  logic [SLICES-1:0] request,
  input  logic [SLICES-1:0] wake,
  output logic [SLICES-1:0] slice_clock,
  output logic [SLICES-1:0] permit,
  output logic [SLICES-1:0] early_ready,
  output logic [SLICES-1:0] clocked,
  output logic [SLICES-1:0] running
);

  localparam int IDLE_CYCLES  = 16;
  localparam int CLOSE_CYCLES = 4;
  localparam int WAKE_CYCLES  = 2;

  typedef enum logic [1:0] {
    AWAKE,
    CLOSING,
    ASLEEP,
    WAKING
  } gate_state_t;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    gate_state_t state;
    gate_state_t state_next;
    logic [3:0]  count;
    logic [3:0]  count_next;
    logic        busy_seen;
    logic        activity_seen;
    logic        request_seen;
    logic        wanted;
    logic        permit_last;
    logic        permit_older;

    // ========================================================================
    // Inputs
    // ========================================================================
    always_ff @(posedge clk) begin
      if (reset) begin
        busy_seen     <= 1'b0;
        activity_seen <= 1'b0;
        request_seen  <= 1'b0;
      end else begin
        busy_seen     <= busy[slice];
        activity_seen <= activity[slice];
        request_seen  <= request[slice];
      end
    end

    // The port wake is already a register at the port, and it skips the
    // input register here so that the gate opens before the beat arrives.
    assign wanted = busy_seen | activity_seen | request_seen | wake[slice];

    // ========================================================================
    // Gate state
    // ========================================================================
    // CLOSING holds the clock for the cycles in which a beat, command, tick
    // or grant sent under the last permit can still reach the slice pins or
    // be reported here. Any report in that window reopens the permit.
    always_comb begin
      state_next = state;
      count_next = count + 1'b1;
      case (state)
        AWAKE: begin
          if (wanted) begin
            count_next = '0;
          end else if (count == 4'(IDLE_CYCLES - 1)) begin
            state_next = CLOSING;
            count_next = '0;
          end
        end
        CLOSING: begin
          if (wanted) begin
            state_next = AWAKE;
            count_next = '0;
          end else if (count == 4'(CLOSE_CYCLES - 1)) begin
            state_next = ASLEEP;
            count_next = '0;
          end
        end
        ASLEEP: begin
          count_next = '0;
          if (wanted) begin
            state_next = WAKING;
          end
        end
        WAKING: begin
          if (count == 4'(WAKE_CYCLES - 1)) begin
            state_next = AWAKE;
            count_next = '0;
          end
        end
        default: begin
          state_next = AWAKE;
          count_next = '0;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset || !init_done) begin
        state          <= AWAKE;
        count          <= '0;
        running[slice] <= 1'b1;
        permit[slice]  <= 1'b1;
        clocked[slice] <= 1'b1;
      end else begin
        state          <= state_next;
        count          <= count_next;
        running[slice] <= state_next != ASLEEP;
        permit[slice]  <= state_next == AWAKE;
        clocked[slice] <= running[slice];
      end
    end

    // ========================================================================
    // Early ready
    // ========================================================================
    // The west stage reads in_ready masked by the permit of two cycles
    // before. While that permit is low and the gate is open or opening, the
    // slice has been idle since before its gate began to close, so its
    // in_ready for the beat's credit cycle is known to be high. The flag is
    // decoded from registers here and stands at the west stage a cycle
    // later, and every beat raised its wake at the port at least a cycle
    // before it reaches the west stage, so a stopped gate has begun to open.
    always_ff @(posedge clk) begin
      if (reset || !init_done) begin
        permit_last  <= 1'b1;
        permit_older <= 1'b1;
      end else begin
        permit_last  <= permit[slice];
        permit_older <= permit_last;
      end
    end

    assign early_ready[slice] = !permit_older && (state == AWAKE || state == WAKING);

    // ========================================================================
    // Root gate
    // ========================================================================
    dbe_clock_gate u_root_gate (
      .clk       (clk),
      .enable    (running[slice]),
      .scan_en   (scan_en),
      .clk_gated (slice_clock[slice])
    );
  end

endmodule
