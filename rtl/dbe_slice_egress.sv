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
  output logic [3:0]           held,

  // first beat of a packet read from the page store one cycle earlier
  input  logic                 issue_valid,
  input  logic [9:0]           issue_beats,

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
  logic [3:0]           count;
  logic [DATA_BITS-1:0] fifo_data [EGRESS_DEPTH];
  logic [META_BITS-1:0] fifo_meta [EGRESS_DEPTH];
  logic [PTR_BITS-1:0]  fifo_read;
  logic [PTR_BITS-1:0]  fifo_write;
  logic                 fifo_pop;

  function automatic logic [PTR_BITS-1:0] next_entry(input logic [PTR_BITS-1:0] entry);
    next_entry = (entry == PTR_BITS'(EGRESS_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      count      <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write <= next_entry(fifo_write);
      end
      if (fifo_pop) begin
        fifo_read <= next_entry(fifo_read);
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
  // Batches of whole packets whose first beat has been read
  // ==========================================================================
  // A packet joins the front batch while that stays within MAX_BEATS, so the
  // offer can grow until it is granted. The top grants the value that it saw
  // on out_beats two cycles before the grant, and three cycles of out_beats
  // are kept to find it when the grant arrives here.
  logic [9:0] front_beats;
  logic [9:0] later_beats;
  logic [9:0] front_next;
  logic [9:0] later_next;
  logic [9:0] shown [3];
  logic [9:0] granted_beats;

  assign granted_beats = grant_q ? shown[2] : 10'd0;

  always_comb begin
    front_next = front_beats - granted_beats;
    later_next = later_beats;
    if (front_next == '0) begin
      front_next = later_next;
      later_next = '0;
    end
    if (issue_valid) begin
      if (later_next == '0 && (11'(front_next) + 11'(issue_beats)) <= 11'(MAX_BEATS)) begin
        front_next = front_next + issue_beats;
      end else begin
        later_next = later_next + issue_beats;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_beats <= '0;
      later_beats <= '0;
      out_offer   <= 1'b0;
      out_beats   <= '0;
    end else begin
      front_beats <= front_next;
      later_beats <= later_next;
      out_offer   <= front_next != '0;
      out_beats   <= front_next;
    end
  end

  always_ff @(posedge clk) begin
    shown[0] <= out_beats;
    shown[1] <= shown[0];
    shown[2] <= shown[1];
  end

  // ==========================================================================
  // Sending
  // ==========================================================================
  logic [10:0] send_count;

  // The reader counts the beat leaving in this cycle as gone, so that it can
  // keep the FIFO full while it streams. It also counts its two reads in
  // flight, so one-beat and three-beat packets need a ninth entry for the
  // next batch to reach four beats by the offer that the next grant takes.
  assign fifo_pop = (send_count != 0) & ~stall_q;
  assign held     = count - 4'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_count <= '0;
      out_valid  <= 1'b0;
    end else begin
      send_count <= send_count + 11'(granted_beats) - 11'(fifo_pop);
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
