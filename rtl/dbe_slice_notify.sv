// ----------------------------------------------------------------------------
// dbe_slice_notify.sv : notification pending bits, FIFO and port
// ----------------------------------------------------------------------------

module dbe_slice_notify
  import dbe_pkg::*;
#(
  parameter int CONTEXTS = dbe_pkg::CONTEXTS
) (
  input  logic                clk,
  input  logic                rst_n,

  // records built in S3, or left pending there
  input  logic                build_valid,
  input  logic [DDN_BITS-1:0] build_record,
  output logic                build_room,
  input  logic                set_first,
  input  logic                set_expired,
  input  ctx_t                set_ctx,

  // build operation for a pending record
  input  logic [1:0]          operations_ahead,
  output logic                request,
  output ctx_t                request_ctx,
  output logic                request_first,
  input  logic                accept,

  output logic [CONTEXTS-1:0] pending,

  output logic                ntf_valid,
  output logic [DDN_BITS-1:0] ntf_data,
  input  logic                ntf_ready,

  output logic                busy
);

  localparam int PTR_BITS = $clog2(NOTIFY_DEPTH);

  // ==========================================================================
  // Pending bitmaps, one per record type
  // ==========================================================================
  logic [CONTEXTS-1:0] first_pending;
  logic [CONTEXTS-1:0] expired_pending;
  logic                pick_valid;
  logic [7:0]          pick_index;

  assign pending = first_pending | expired_pending;

  dbe_slice_picker #(
    .WIDTH (CONTEXTS)
  ) u_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (pending),
    .take       (accept),
    .pick_valid (pick_valid),
    .pick_index (pick_index)
  );

  logic [PTR_BITS:0] count;

  // Room is reserved for every operation ahead that may still build a record
  assign request       = pick_valid & ((3'(count) + 3'(operations_ahead)) < 3'(NOTIFY_DEPTH));
  assign request_ctx   = pick_index;
  assign request_first = first_pending[pick_index];
  assign build_room    = count < (PTR_BITS+1)'(NOTIFY_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending   <= '0;
      expired_pending <= '0;
    end else begin
      if (accept) begin
        if (request_first) begin
          first_pending[pick_index] <= 1'b0;
        end else begin
          expired_pending[pick_index] <= 1'b0;
        end
      end
      if (set_first) begin
        first_pending[set_ctx] <= 1'b1;
      end
      if (set_expired) begin
        expired_pending[set_ctx] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Record FIFO
  // ==========================================================================
  logic [DDN_BITS-1:0] fifo     [NOTIFY_DEPTH];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic                ready_q;
  logic                pop;

  assign pop = ready_q & (count != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      ready_q   <= 1'b0;
      ntf_valid <= 1'b0;
    end else begin
      ready_q   <= ntf_ready;
      ntf_valid <= pop;
      if (build_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(build_valid) - (PTR_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (build_valid) begin
      fifo[write_ptr] <= build_record;
    end
    if (pop) begin
      ntf_data <= fifo[read_ptr];
    end
  end

  assign busy = (|pending) | (count != 0) | ntf_valid;

endmodule
