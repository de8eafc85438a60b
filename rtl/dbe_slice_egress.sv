// ----------------------------------------------------------------------------
// dbe_slice_egress.sv : egress FIFO, offer, grant and port registers
// ----------------------------------------------------------------------------

module dbe_slice_egress
  import dbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic [DATA_BITS-1:0] beat_data,
  input  logic [META_BITS-1:0] beat_meta,
  output logic [3:0]           count,

  output logic                 out_offer,
  output logic [9:0]           out_beats,
  input  logic                 out_grant,
  output logic                 out_valid,
  output logic [DATA_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,
  input  logic                 out_stall,

  output logic                 sent_event,
  output logic                 busy
);

  localparam int PTR_BITS = $clog2(EGRESS_DEPTH);

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic grant_q;
  logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      grant_q <= out_grant;
      stall_q <= out_stall;
    end
  end

  // ==========================================================================
  // Egress FIFO
  // ==========================================================================
  logic [DATA_BITS-1:0] fifo_data [EGRESS_DEPTH];
  logic [META_BITS-1:0] fifo_meta [EGRESS_DEPTH];
  logic [PTR_BITS-1:0]  fifo_read;
  logic [PTR_BITS-1:0]  fifo_write;
  logic                 fifo_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      count      <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      count <= count + 4'(beat_valid) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo_data[fifo_write] <= beat_data;
      fifo_meta[fifo_write] <= beat_meta;
    end
  end

  // ==========================================================================
  // Offers: packets whose first beat is in the FIFO
  // ==========================================================================
  logic [9:0]          offer_beats [EGRESS_DEPTH];
  logic [PTR_BITS-1:0] offer_read;
  logic [PTR_BITS-1:0] offer_write;
  logic [PTR_BITS:0]   offer_count;
  logic                offer_push;
  logic [9:0]          offer_push_beats;
  logic                offer_pop;
  logic [PTR_BITS:0]   offer_count_next;
  logic [PTR_BITS-1:0] offer_read_next;

  assign offer_push       = beat_valid & beat_meta[META_SOP];
  assign offer_push_beats = 10'((15'(beat_meta[META_LENGTH_LSB +: META_LENGTH_BITS]) + 15'd31) >> 5);
  assign offer_pop        = grant_q;
  assign offer_count_next = offer_count + (PTR_BITS+1)'(offer_push) - (PTR_BITS+1)'(offer_pop);
  assign offer_read_next  = offer_read + PTR_BITS'(offer_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_read  <= '0;
      offer_write <= '0;
      offer_count <= '0;
      out_offer   <= 1'b0;
      out_beats   <= '0;
    end else begin
      offer_read  <= offer_read_next;
      offer_count <= offer_count_next;
      if (offer_push) begin
        offer_write <= offer_write + 1'b1;
      end
      out_offer <= offer_count_next != 0;
      if (offer_count_next == 0) begin
        out_beats <= '0;
      end else if (offer_count == (PTR_BITS+1)'(offer_pop)) begin
        out_beats <= offer_push_beats;
      end else begin
        out_beats <= offer_beats[offer_read_next];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_push) begin
      offer_beats[offer_write] <= offer_push_beats;
    end
  end

  // ==========================================================================
  // Sending
  // ==========================================================================
  logic [10:0] send_count;
  logic [9:0]  granted_beats;

  assign granted_beats = offer_beats[offer_read];
  assign fifo_pop      = (send_count != 0) & ~stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_count <= '0;
      out_valid  <= 1'b0;
    end else begin
      send_count <= send_count + (grant_q ? 11'(granted_beats) : 11'd0) - 11'(fifo_pop);
      out_valid  <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      out_data <= fifo_data[fifo_read];
      out_meta <= fifo_meta[fifo_read];
    end
  end

  assign sent_event = fifo_pop & fifo_meta[fifo_read][META_EOP];

  assign busy = (count != 0) | (send_count != 0) | out_valid;

endmodule
