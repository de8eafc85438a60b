// ----------------------------------------------------------------------------
// dbe_slice_timer.sv : timer wheel, arms and slot scan
// ----------------------------------------------------------------------------

module dbe_slice_timer
  import dbe_pkg::*;
#(
  parameter int CONTEXTS = dbe_pkg::CONTEXTS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_active,
  input  logic [INDEX_BITS-1:0] init_index,

  input  logic                  tick,
  output logic [SLOT_BITS-1:0]  slot,

  // arms from S3, direct or through the pending bitmap
  input  logic                  arm_valid,
  input  ctx_t                  arm_ctx,
  input  logic [SLOT_BITS-1:0]  arm_slot,
  input  logic                  arm_set,
  output logic [2:0]            arm_count,

  // arm operation for a pending context
  input  logic [1:0]            arm_ahead,
  output logic                  arm_request,
  output ctx_t                  arm_request_ctx,
  input  logic                  arm_accept,

  // expiry operation for a context found in the scanned slot
  output logic                  expire_request,
  output ctx_t                  expire_ctx,
  output logic [SLOT_BITS-1:0]  expire_slot,
  input  logic                  expire_accept,

  output logic                  busy
);

  // ==========================================================================
  // Slot pointer and scans waiting
  // ==========================================================================
  logic                 tick_q;
  logic [3:0]           scans_waiting;
  logic [SLOT_BITS-1:0] scan_slot;
  logic                 scan_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q        <= 1'b0;
      slot          <= '0;
      scan_slot     <= '0;
      scans_waiting <= '0;
    end else begin
      tick_q <= tick;
      if (tick_q) begin
        slot <= slot + 1'b1;
      end
      if (scan_start) begin
        scan_slot <= scan_slot + 1'b1;
      end
      if (tick_q && !scan_start && scans_waiting != 4'hF) begin
        scans_waiting <= scans_waiting + 1'b1;
      end else if (!tick_q && scan_start) begin
        scans_waiting <= scans_waiting - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Arm queue
  // ==========================================================================
  ctx_t                 queue_ctx  [ARM_DEPTH];
  logic [SLOT_BITS-1:0] queue_slot [ARM_DEPTH];
  logic [1:0]           queue_read;
  logic [1:0]           queue_write;
  logic                 queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      arm_count   <= '0;
    end else begin
      if (arm_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      arm_count <= arm_count + 3'(arm_valid) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (arm_valid) begin
      queue_ctx[queue_write]  <= arm_ctx;
      queue_slot[queue_write] <= arm_slot;
    end
  end

  // ==========================================================================
  // Arm-pending bitmap
  // ==========================================================================
  logic [CONTEXTS-1:0] arm_pending;
  logic                arm_pick_valid;
  logic [7:0]          arm_pick_index;

  dbe_slice_picker #(
    .WIDTH (CONTEXTS)
  ) u_arm_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (arm_pending),
    .take       (arm_accept),
    .pick_valid (arm_pick_valid),
    .pick_index (arm_pick_index)
  );

  assign arm_request     = arm_pick_valid & ((3'(arm_count) + 3'(arm_ahead)) < 3'(ARM_DEPTH));
  assign arm_request_ctx = arm_pick_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_pending <= '0;
    end else begin
      if (arm_accept) begin
        arm_pending[arm_pick_index] <= 1'b0;
      end
      if (arm_set) begin
        arm_pending[arm_ctx] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Wheel: read-modify-write of one arm, or read and clear of one slot
  // ==========================================================================
  typedef enum logic [1:0] {
    WHEEL_IDLE,
    WHEEL_ARM,
    WHEEL_SCAN
  } wheel_state_t;

  wheel_state_t         state;
  logic                 wheel_enable;
  logic                 wheel_write;
  logic [SLOT_BITS-1:0] wheel_address;
  logic [255:0]         wheel_write_data;
  logic [255:0]         wheel_read_data;
  logic [SLOT_BITS-1:0] held_slot;
  logic [CONTEXTS-1:0]  expiry_row;
  logic                 row_empty;

  assign row_empty  = ~|expiry_row;
  assign scan_start = ~init_active & (state == WHEEL_IDLE) & (scans_waiting != 0) & row_empty;
  assign queue_pop  = state == WHEEL_ARM;

  always_comb begin
    wheel_enable     = 1'b0;
    wheel_write      = 1'b0;
    wheel_address    = held_slot;
    wheel_write_data = '0;
    if (init_active) begin
      wheel_enable  = ~init_index[SLOT_BITS];
      wheel_write   = 1'b1;
      wheel_address = init_index[SLOT_BITS-1:0];
    end else begin
      case (state)
        WHEEL_ARM: begin
          wheel_enable     = 1'b1;
          wheel_write      = 1'b1;
          wheel_write_data = wheel_read_data;
          wheel_write_data[queue_ctx[queue_read]] = 1'b1;
        end
        WHEEL_SCAN: begin
          wheel_enable = 1'b1;
          wheel_write  = 1'b1;
        end
        default: begin
          if (scan_start) begin
            wheel_enable  = 1'b1;
            wheel_address = scan_slot + 1'b1;
          end else if (arm_count != 0) begin
            wheel_enable  = 1'b1;
            wheel_address = queue_slot[queue_read];
          end
        end
      endcase
    end
  end

  dbe_sram_wheel u_wheel (
    .clk          (clk),
    .enable       (wheel_enable),
    .write_enable (wheel_write),
    .address      (wheel_address),
    .write_data   (wheel_write_data),
    .read_data    (wheel_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WHEEL_IDLE;
    end else if (!init_active) begin
      case (state)
        WHEEL_IDLE: begin
          if (scan_start) begin
            state <= WHEEL_SCAN;
          end else if (arm_count != 0) begin
            state <= WHEEL_ARM;
          end
        end
        default: begin
          state <= WHEEL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WHEEL_IDLE) begin
      held_slot <= wheel_address;
    end
  end

  // ==========================================================================
  // Expiries of the scanned slot
  // ==========================================================================
  logic       expire_pick_valid;
  logic [7:0] expire_pick_index;

  dbe_slice_picker #(
    .WIDTH (CONTEXTS)
  ) u_expire_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (expiry_row),
    .take       (expire_accept),
    .pick_valid (expire_pick_valid),
    .pick_index (expire_pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_row <= '0;
    end else if (state == WHEEL_SCAN) begin
      expiry_row <= wheel_read_data[CONTEXTS-1:0];
    end else if (expire_accept) begin
      expiry_row[expire_pick_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WHEEL_SCAN) begin
      expire_slot <= held_slot;
    end
  end

  assign expire_request = expire_pick_valid;
  assign expire_ctx     = expire_pick_index;

  assign busy = (arm_count != 0) | (|arm_pending) | ~row_empty | (scans_waiting != 0) | (state != WHEEL_IDLE);

endmodule
