// ----------------------------------------------------------------------------
// dbe_slice_ingress.sv : ingress port registers, input buffer and credit
// ----------------------------------------------------------------------------

module dbe_slice_ingress
  import dbe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [DATA_BITS-1:0]     in_data,
  input  logic [SLICE_META_BITS-1:0] in_meta,
  input  logic [LIMIT_BITS-1:0]    in_limits,
  output logic                     in_ready_q,

  input  logic                     ready_allowed,
  input  logic                     init_done,
  input  logic                     hold,

  // first beat in the input register (S0)
  output logic                     admit_valid,
  output ctx_t                     admit_ctx,
  output packet_info_t             admit_info,
  output logic [LIMIT_BITS-1:0]    admit_limits,
  output logic [2:0]               slice_id,

  // first page chosen in S1 for the beat pushed last cycle
  input  logic                     assign_valid,
  input  logic                     assign_page_valid,
  input  page_t                    assign_page,

  // head of the buffer, taken by the page writer
  output logic                     head_valid,
  output logic                     head_fresh,
  output logic                     head_sop,
  output logic                     head_eop,
  output packet_info_t             head_info,
  output logic                     head_page_valid,
  output page_t                    head_page,
  output logic [DATA_BITS-1:0]     head_data,
  input  logic                     pop,

  // first pages of packets still in the buffer
  output logic [INPUT_DEPTH-1:0]   entry_open,
  output page_t                    entry_page [INPUT_DEPTH],

  output logic                     busy
);

  localparam int PTR_BITS = $clog2(INPUT_DEPTH);

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] pointer);
    advance = (pointer == PTR_BITS'(INPUT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic                  port_valid;
  logic [DATA_BITS-1:0]  port_data;
  logic [SLICE_META_BITS-1:0] port_meta;
  logic [LIMIT_BITS-1:0] port_limits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      port_data   <= in_data;
      port_meta   <= in_meta;
      port_limits <= in_limits;
    end
  end

  packet_info_t port_info;

  assign port_info.slice   = port_meta[META_CONTEXT_LSB - SLICE_META_SHIFT +: 3];
  assign port_info.profile = port_meta[META_PROFILE_LSB - SLICE_META_SHIFT +: META_PROFILE_BITS];
  assign port_info.flow    = port_meta[META_FLOW_LSB - SLICE_META_SHIFT +: META_FLOW_BITS];
  assign port_info.length  = port_meta[META_LENGTH_LSB - SLICE_META_SHIFT +: META_LENGTH_BITS];

  // Every packet of this slice carries the same low context ID bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_id <= '0;
    end else if (admit_valid) begin
      slice_id <= port_info.slice;
    end
  end

  assign admit_valid  = port_valid & port_meta[META_SOP];
  assign admit_ctx    = port_meta[META_CONTEXT_LSB - SLICE_META_SHIFT + 3 +: CTX_BITS];
  assign admit_info   = port_info;
  assign admit_limits = port_limits;

  // ==========================================================================
  // Input buffer
  // ==========================================================================
  logic [DATA_BITS-1:0] buffer_data      [INPUT_DEPTH];
  packet_info_t         buffer_info      [INPUT_DEPTH];
  page_t                buffer_page      [INPUT_DEPTH];
  logic [INPUT_DEPTH-1:0] buffer_valid;
  logic [INPUT_DEPTH-1:0] buffer_sop;
  logic [INPUT_DEPTH-1:0] buffer_eop;
  logic [INPUT_DEPTH-1:0] buffer_page_valid;
  logic [PTR_BITS-1:0]  write_pointer;
  logic [PTR_BITS-1:0]  read_pointer;
  logic [PTR_BITS-1:0]  last_pointer;
  logic [PTR_BITS:0]    count;
  logic [PTR_BITS:0]    count_next;
  logic                 push;

  assign push       = port_valid;
  assign count_next = count + PTR_BITS'(push) - PTR_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      last_pointer  <= '0;
      count         <= '0;
      buffer_valid  <= '0;
      head_fresh    <= 1'b0;
    end else begin
      count      <= count_next;
      head_fresh <= push & (count_next == 1);
      if (push) begin
        write_pointer <= advance(write_pointer);
        last_pointer  <= write_pointer;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      for (int i = 0; i < INPUT_DEPTH; i++) begin
        if (push && write_pointer == PTR_BITS'(i)) begin
          buffer_valid[i] <= 1'b1;
        end else if (pop && read_pointer == PTR_BITS'(i)) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      if (push && write_pointer == PTR_BITS'(i)) begin
        buffer_data[i]       <= port_data;
        buffer_info[i]       <= port_info;
        buffer_sop[i]        <= port_meta[META_SOP];
        buffer_eop[i]        <= port_meta[META_EOP];
        buffer_page_valid[i] <= 1'b0;
      end else if (assign_valid && last_pointer == PTR_BITS'(i)) begin
        buffer_page_valid[i] <= assign_page_valid;
        buffer_page[i]       <= assign_page;
      end
    end
  end

  // Read entry by entry, so that a pointer past the last entry gives zero in
  // the netlist and in simulation alike
  always_comb begin
    head_valid      = 1'b0;
    head_sop        = 1'b0;
    head_eop        = 1'b0;
    head_info       = '0;
    head_page_valid = 1'b0;
    head_page       = '0;
    head_data       = '0;
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      if (read_pointer == PTR_BITS'(i)) begin
        head_valid      = buffer_valid[i];
        head_sop        = buffer_sop[i];
        head_eop        = buffer_eop[i];
        head_info       = buffer_info[i];
        head_page_valid = buffer_page_valid[i];
        head_page       = buffer_page[i];
        head_data       = buffer_data[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      entry_open[i] = buffer_valid[i] & buffer_sop[i] & buffer_page_valid[i];
      entry_page[i] = buffer_page[i];
    end
  end

  // ==========================================================================
  // Credit
  // ==========================================================================
  // Every credit of the last IN_LEAD+1 cycles may still bring a beat, so the
  // buffer must hold them all on top of what it keeps after this cycle.
  logic [IN_LEAD-1:0] credit_history;
  logic [3:0]         credits_out;
  logic               credit_ok;

  always_comb begin
    credits_out = 4'(in_ready_q);
    for (int i = 0; i < IN_LEAD; i++) begin
      credits_out = credits_out + 4'(credit_history[i]);
    end
  end

  assign credit_ok = (4'(count_next) + credits_out) < 4'(INPUT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q     <= 1'b0;
      credit_history <= '0;
    end else begin
      in_ready_q     <= ready_allowed & init_done & credit_ok & ~hold;
      credit_history <= {credit_history[IN_LEAD-2:0], in_ready_q};
    end
  end

  assign busy = port_valid | (count != 0);

endmodule
