// ----------------------------------------------------------------------------
// dbe_top_egress.sv : packet merge of the slices onto the egress port
// ----------------------------------------------------------------------------

module dbe_top_egress
  import dbe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // Slices
  input  logic [SLICES-1:0]                  slice_out_offer,
  input  logic [SLICES-1:0][9:0]             slice_out_beats,
  output logic [SLICES-1:0]                  slice_out_grant,
  input  logic [SLICES-1:0]                  slice_out_valid,
  input  logic [SLICES-1:0][DATA_BITS-1:0]   slice_out_data,
  input  logic [SLICES-1:0][META_BITS-1:0]   slice_out_meta,
  output logic                               slice_out_stall,
  input  logic [SLICES-1:0]                  permit,

  // Egress port
  output logic                               egr_valid,
  output logic [DATA_BITS-1:0]               egr_data,
  output logic [META_BITS-1:0]               egr_meta,
  input  logic                               egr_ready
);

  localparam int BEAT_BITS   = DATA_BITS + META_BITS;
  localparam int BANDS       = 2;
  localparam int BAND_SLICES = SLICES / BANDS;

  // ==========================================================================
  // Grant control
  // ==========================================================================
  logic [SLICES-1:0]      offer;
  logic [SLICES-1:0][9:0] offer_beats;
  logic                   stall_late;
  logic [SLICES-1:0]      grant_late;
  logic [SLICES-1:0]      grant_later;
  logic [SLICES-1:0]      last_grant;
  logic [SLICES-1:0]      eligible;
  logic [SLICES-1:0]      pick;
  logic [9:0]             pick_beats;
  logic [9:0]             remaining;
  logic [1:0]             known_slots;
  logic                   grant_allowed;
  logic                   grant_fire;

  // An offer is stale for three decisions after its grant
  assign eligible = offer & ~(slice_out_grant | grant_late | grant_later);

  dbe_top_arbiter #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .request (eligible),
    .last    (last_grant),
    .grant   (pick)
  );

  always_comb begin
    pick_beats = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      pick_beats = pick_beats | (offer_beats[slice] & {10{pick[slice]}});
    end
  end

  // remaining counts the stream cycles, not stalled at the slices, that the
  // granted packet still needs from the next cycle on. A new grant is safe
  // once they fit into the next three cycles. The first two of those are
  // known from the stall registers, and the third from egr_ready, which is
  // used here without a register so that no cycle is lost at a switch.
  assign known_slots   = 2'(!stall_late) + 2'(!slice_out_stall);
  assign grant_allowed = (remaining <= 10'(known_slots)) |
                         (egr_ready & (remaining == 10'(known_slots) + 10'd1));
  assign grant_fire    = grant_allowed & (eligible != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      offer           <= '0;
      slice_out_stall <= 1'b0;
      stall_late      <= 1'b0;
      slice_out_grant <= '0;
      grant_late      <= '0;
      grant_later     <= '0;
      last_grant      <= SLICES'(1) << (SLICES - 1);
      remaining       <= '0;
    end else begin
      offer           <= slice_out_offer & permit;
      slice_out_stall <= !egr_ready;
      stall_late      <= slice_out_stall;
      slice_out_grant <= grant_fire ? pick : '0;
      grant_late      <= slice_out_grant;
      grant_later     <= grant_late;
      if (grant_fire) begin
        last_grant <= pick;
        remaining  <= pick_beats + 10'(GRANT_LEAD - 1);
      end else if (remaining != '0 && !stall_late) begin
        remaining <= remaining - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_beats <= slice_out_beats;
  end

  // ==========================================================================
  // AND-OR tree, three register stages
  // ==========================================================================
  // The first stage has a register copy in each band, which merges the four
  // slices of its row. The middle stage joins the two bands in the strip.
  logic [BANDS-1:0]                  band_valid;
  logic [BANDS-1:0]                  band_load;
  logic [BANDS-1:0][BEAT_BITS-1:0]   band_beat;
  logic [BANDS-1:0]                  band_clock;
  logic [BEAT_BITS-1:0]              middle_next;
  logic                              middle_valid;
  logic [BEAT_BITS-1:0]              middle_beat;
  logic                              middle_clock;
  logic                              west_valid;
  logic [BEAT_BITS-1:0]              west_beat;
  logic                              west_clock;

  for (genvar band = 0; band < BANDS; band++) begin : gen_band
    localparam int FIRST = band * BAND_SLICES;

    logic [BEAT_BITS-1:0] merged;

    assign band_load[band] = slice_out_valid[FIRST +: BAND_SLICES] != '0;

    always_comb begin
      merged = '0;
      for (int member = 0; member < BAND_SLICES; member++) begin
        merged = merged | ({slice_out_meta[FIRST + member], slice_out_data[FIRST + member]} &
                           {BEAT_BITS{slice_out_valid[FIRST + member]}});
      end
    end

    dbe_clock_gate u_band_gate (
      .clk       (clk),
      .enable    (band_load[band]),
      .scan_en   (scan_en),
      .clk_gated (band_clock[band])
    );

    always_ff @(posedge band_clock[band]) begin
      band_beat[band] <= merged;
    end
  end

  always_comb begin
    middle_next = '0;
    for (int band = 0; band < BANDS; band++) begin
      middle_next = middle_next | (band_beat[band] & {BEAT_BITS{band_valid[band]}});
    end
  end

  dbe_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (band_valid != '0),
    .scan_en   (scan_en),
    .clk_gated (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_beat <= middle_next;
  end

  dbe_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (middle_valid),
    .scan_en   (scan_en),
    .clk_gated (west_clock)
  );

  always_ff @(posedge west_clock) begin
    west_beat <= middle_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      band_valid   <= '0;
      middle_valid <= 1'b0;
      west_valid   <= 1'b0;
    end else begin
      band_valid   <= band_load;
      middle_valid <= band_valid != '0;
      west_valid   <= middle_valid;
    end
  end

  // ==========================================================================
  // Skid buffer and output register
  // ==========================================================================
  // The six entries hold the beats still on their way when egr_ready falls.
  // They stand for one cycle to the stall register, the stall lead of two
  // cycles and the three tree stages.
  logic                 output_free;
  logic                 take_buffer;
  logic                 take_tree;
  logic                 buffer_push;
  logic [BEAT_BITS-1:0] buffer_head;
  logic                 buffer_valid;
  logic                 buffer_room;
  logic [2:0]           buffer_count;
  logic                 output_clock;

  assign output_free = !egr_valid | egr_ready;
  assign take_buffer = output_free & buffer_valid;
  assign take_tree   = output_free & !buffer_valid & west_valid;
  assign buffer_push = west_valid & !take_tree;

  dbe_top_fifo #(
    .WIDTH      (BEAT_BITS),
    .DEPTH      (6),
    .COUNT_BITS (3),
    .GATED      (1'b1)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data (west_beat),
    .pop       (take_buffer),
    .head_data (buffer_head),
    .not_empty (buffer_valid),
    .not_full  (buffer_room),
    .count     (buffer_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= take_buffer | take_tree | (egr_valid & !egr_ready);
    end
  end

  dbe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take_buffer | take_tree),
    .scan_en   (scan_en),
    .clk_gated (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {egr_meta, egr_data} <= buffer_valid ? buffer_head : west_beat;
  end

endmodule
