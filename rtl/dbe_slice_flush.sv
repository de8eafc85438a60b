// ----------------------------------------------------------------------------
// dbe_slice_flush.sv : command queue and flush scheduler
// ----------------------------------------------------------------------------

module dbe_slice_flush
  import dbe_pkg::*;
#(
  parameter int CONTEXTS = dbe_pkg::CONTEXTS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready_allowed,
  input  logic                  init_done,

  input  logic                  cmd_valid,
  input  logic [SLICE_CMD_BITS-1:0] cmd_data,
  output logic                  cmd_ready_q,

  // work in flight on contexts
  input  logic [2:0]            stage_valid,
  input  op_t                   stage_op  [3],
  input  ctx_t                  stage_ctx [3],
  input  logic [WALK_DEPTH-1:0] walk_valid,
  input  walk_t                 walk_queue [WALK_DEPTH],
  input  logic [1:0]            end_valid,
  input  ctx_t                  end_ctx [2],

  input  logic [CONTEXTS-1:0]   notify_pending,

  // pending bits set again in S3
  input  logic                  set_discard,
  input  logic                  set_release,
  input  ctx_t                  set_ctx,

  // lookup for an expiry in S1
  input  ctx_t                  lookup_ctx,
  output logic                  lookup_active,

  output logic                  start_request,
  output ctx_t                  start_ctx,
  output logic                  start_discard,
  input  logic                  start_accept,

  output logic                  busy
);

  localparam int PTR_BITS = $clog2(COMMAND_DEPTH);

  // A discard walk and a one-packet release walk empty the descriptor when
  // they start, so with emptied low they belong to no buffering period.
  function automatic logic release_running(input ctx_t candidate, input logic [2:0] stages,
                                           input logic emptied);
    release_running = (end_valid[0] & (end_ctx[0] == candidate)) | (end_valid[1] & (end_ctx[1] == candidate));
    for (int i = 0; i < 3; i++) begin
      if (stages[i] && (stage_op[i] == OP_RELEASE || stage_op[i] == OP_END) && stage_ctx[i] == candidate) begin
        release_running = 1'b1;
      end
    end
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (walk_valid[i] && !walk_queue[i].discard && (emptied || !walk_queue[i].single)
          && walk_queue[i].ctx == candidate) begin
        release_running = 1'b1;
      end
    end
  endfunction

  function automatic logic discard_running(input ctx_t candidate, input logic [2:0] stages,
                                           input logic emptied);
    discard_running = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (stages[i] && (stage_op[i] == OP_DISCARD || stage_op[i] == OP_EXPIRE) && stage_ctx[i] == candidate) begin
        discard_running = 1'b1;
      end
    end
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (emptied && walk_valid[i] && walk_queue[i].discard && walk_queue[i].ctx == candidate) begin
        discard_running = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Port registers and command queue
  // ==========================================================================
  logic                port_valid;
  logic                port_discard;
  ctx_t                port_ctx;
  ctx_t                queue_ctx     [COMMAND_DEPTH];
  logic                queue_discard [COMMAND_DEPTH];
  logic [PTR_BITS-1:0] queue_read;
  logic [PTR_BITS-1:0] queue_write;
  logic [PTR_BITS:0]   queue_count;
  logic [PTR_BITS:0]   queue_count_next;
  logic                queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      port_discard <= cmd_data[0];
      port_ctx     <= cmd_data[1 +: CTX_BITS];
    end
  end

  assign queue_count_next = queue_count + (PTR_BITS+1)'(port_valid) - (PTR_BITS+1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (port_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue_ctx[queue_write]     <= port_ctx;
      queue_discard[queue_write] <= port_discard;
    end
  end

  // ==========================================================================
  // Command credit
  // ==========================================================================
  logic [READY_LEAD-1:0] credit_history;
  logic [2:0]            credits_out;

  always_comb begin
    credits_out = 3'(cmd_ready_q);
    for (int i = 0; i < READY_LEAD; i++) begin
      credits_out = credits_out + 3'(credit_history[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_q    <= 1'b0;
      credit_history <= '0;
    end else begin
      cmd_ready_q    <= ready_allowed & init_done & ((3'(queue_count_next) + credits_out) < 3'(COMMAND_DEPTH));
      credit_history <= {credit_history[READY_LEAD-2:0], cmd_ready_q};
    end
  end

  // ==========================================================================
  // Head command: held while its context has the other action
  // ==========================================================================
  logic [CONTEXTS-1:0] release_pending;
  logic [CONTEXTS-1:0] discard_pending;
  logic [CONTEXTS-1:0] any_pending;
  logic [CONTEXTS-1:0] other_pending;
  ctx_t                head_ctx;
  logic                head_discard;
  logic                head_held;

  assign any_pending   = release_pending | discard_pending;
  assign head_ctx      = queue_ctx[queue_read];
  assign head_discard  = queue_discard[queue_read];
  assign other_pending = head_discard ? release_pending : discard_pending;
  assign queue_pop     = (queue_count != 0) & ~head_held;

  // The operation in S1 asks for itself, so its own stage is left out of
  // lookup_active. An expiry looks only at the walks of the period it ends.
  always_comb begin
    head_held     = other_pending[head_ctx]
                  | (head_discard ? release_running(head_ctx, stage_valid, 1'b1)
                                  : discard_running(head_ctx, stage_valid, 1'b1));
    lookup_active = any_pending[lookup_ctx]
                  | release_running(lookup_ctx, stage_valid & 3'b110, 1'b0)
                  | discard_running(lookup_ctx, stage_valid & 3'b110, 1'b0);
  end

  // ==========================================================================
  // Scheduler
  // ==========================================================================
  logic [CONTEXTS-1:0] candidates;
  logic                pick_valid;
  logic [7:0]          pick_index;
  logic [3:0]          walks_ahead;

  assign candidates = any_pending & ~notify_pending;

  dbe_slice_picker #(
    .WIDTH (CONTEXTS)
  ) u_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (candidates),
    .take       (start_accept),
    .pick_valid (pick_valid),
    .pick_index (pick_index)
  );

  // Every walk that an operation ahead may still push needs its queue entry
  always_comb begin
    walks_ahead = 4'(end_valid[0]) + 4'(end_valid[1]);
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[i] && (stage_op[i] == OP_RELEASE || stage_op[i] == OP_DISCARD || stage_op[i] == OP_END)) begin
        walks_ahead = walks_ahead + 4'd1;
      end
    end
    for (int i = 0; i < WALK_DEPTH; i++) begin
      walks_ahead = walks_ahead + 4'(walk_valid[i]);
    end
  end

  assign start_ctx     = pick_index;
  assign start_discard = ~release_pending[pick_index];
  always_comb begin
    start_request = pick_valid & (walks_ahead < 4'(WALK_DEPTH))
                  & ~release_running(pick_index, stage_valid, 1'b1) & ~discard_running(pick_index, stage_valid, 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= '0;
      discard_pending <= '0;
    end else begin
      // A context never has both actions pending, so a start clears both
      if (start_accept) begin
        release_pending[pick_index] <= 1'b0;
        discard_pending[pick_index] <= 1'b0;
      end
      if (queue_pop && !head_discard) begin
        release_pending[head_ctx] <= 1'b1;
      end
      if (queue_pop && head_discard) begin
        discard_pending[head_ctx] <= 1'b1;
      end
      if (set_release) begin
        release_pending[set_ctx] <= 1'b1;
      end
      if (set_discard) begin
        discard_pending[set_ctx] <= 1'b1;
      end
    end
  end

  assign busy = port_valid | (queue_count != 0) | (|release_pending) | (|discard_pending);

endmodule
