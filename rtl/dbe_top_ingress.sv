// ----------------------------------------------------------------------------
// dbe_top_ingress.sv : ingress buffer, profile lookup and slice broadcast
// ----------------------------------------------------------------------------

module dbe_top_ingress
  import dbe_pkg::*;
#(
  parameter int BANDS = 2
)
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                port_open,

  // Ingress port
  input  logic                                ing_valid,
  input  logic [DATA_BITS-1:0]                ing_data,
  input  logic [META_BITS-1:0]                ing_meta,
  output logic                                ing_ready,

  // Profiles
  input  logic [PROFILES-1:0][LIMIT_BITS-1:0] profile_limits,

  // Slices
  output logic [SLICES-1:0]                   slice_in_valid,
  output logic [BANDS-1:0][DATA_BITS-1:0]    slice_in_data,
  output logic [BANDS-1:0][SLICE_META_BITS-1:0] slice_in_meta,
  output logic [BANDS-1:0][LIMIT_BITS-1:0]   slice_in_limits,
  input  logic [SLICES-1:0]                   slice_in_ready,
  input  logic [SLICES-1:0]                   permit,
  input  logic [SLICES-1:0]                   early_ready,

  // Clock control, initialization and counters
  output logic [SLICES-1:0]                   wake,
  output logic [SLICES-1:0]                   ready_near,
  output logic [SLICES-1:0]                   sent,
  output logic [SLICES-1:0]                   waiting,
  output logic                                drop_event
);

  localparam int BEAT_BITS   = DATA_BITS + SLICE_META_BITS;
  localparam int BAND_SLICES = SLICES / BANDS;

  // ==========================================================================
  // Skid buffer at the port
  // ==========================================================================
  logic                 buffer_push;
  logic                 buffer_pop;
  logic [BEAT_BITS-1:0] buffer_head;
  logic                 buffer_valid;
  logic                 buffer_room;
  logic [1:0]           buffer_count;

  assign ing_ready   = buffer_room & port_open;
  assign buffer_push = ing_valid & ing_ready;

  dbe_top_fifo #(
    .WIDTH      (BEAT_BITS),
    .DEPTH      (2),
    .COUNT_BITS (2),
    .GATED      (1'b1)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data ({ing_meta[META_BITS-1:META_CONTEXT_LSB], ing_meta[META_EOP:META_SOP], ing_data}),
    .pop       (buffer_pop),
    .head_data (buffer_head),
    .not_empty (buffer_valid),
    .not_full  (buffer_room),
    .count     (buffer_count)
  );

  // Wake the slice of every beat as it is taken, from the select of its
  // packet's first beat, so that a slice that stopped inside a dropped
  // packet is open again before the packet's next beat reaches it
  logic [2:0] port_slice;
  logic [2:0] wake_slice;

  assign wake_slice = ing_meta[META_SOP] ? ing_meta[META_CONTEXT_LSB +: 3] : port_slice;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake       <= '0;
      port_slice <= '0;
    end else begin
      wake <= buffer_push ? SLICES'(1) << wake_slice : '0;
      if (buffer_push && ing_meta[META_SOP]) begin
        port_slice <= ing_meta[META_CONTEXT_LSB +: 3];
      end
    end
  end

  // ==========================================================================
  // Context check, steering and profile lookup
  // ==========================================================================
  logic [SLICE_META_BITS-1:0]   head_meta;
  logic                         head_start;
  logic                         head_end;
  logic [META_CONTEXT_BITS-1:0] head_context;
  logic [7:0]                   head_index;
  logic [SLICES-1:0]            head_slice;
  logic                         head_bad;
  logic [LIMIT_BITS-1:0]        head_limits;
  logic [SLICES-1:0]            packet_select;
  logic                         packet_drop;
  logic                         packet_open;
  logic [SLICES-1:0]            beat_select;
  logic                         beat_drop;

  assign head_meta    = buffer_head[BEAT_BITS-1:DATA_BITS];
  assign head_start   = head_meta[META_SOP];
  assign head_end     = head_meta[META_EOP];
  assign head_context = head_meta[META_CONTEXT_LSB - SLICE_META_SHIFT +: META_CONTEXT_BITS];
  assign head_index   = head_context[10:3];
  assign head_slice   = SLICES'(1) << head_context[2:0];
  assign head_bad     = {1'b0, head_index} >= 9'(CONTEXTS);
  assign head_limits  = profile_limits[head_meta[META_PROFILE_LSB - SLICE_META_SHIFT +: META_PROFILE_BITS]];

  // Later beats follow the slice chosen by the first beat of their packet,
  // and a beat outside a packet is dropped without a count
  assign beat_select = head_start ? head_slice : packet_select;
  assign beat_drop   = head_start ? head_bad : (packet_drop | !packet_open);

  // ==========================================================================
  // West stage
  // ==========================================================================
  logic                  west_valid;
  logic [SLICES-1:0]     west_select;
  logic                  west_drop;
  logic                  west_start;
  logic [DATA_BITS-1:0]  west_data;
  logic [SLICE_META_BITS-1:0] west_meta;
  logic [LIMIT_BITS-1:0] west_limits;
  logic [SLICES-1:0]     ready_west;
  logic                  west_target_ready;
  logic                  west_send;
  logic                  west_leave;
  logic                  west_load;
  logic                  west_clock;

  assign west_target_ready = (west_select & (ready_west | early_ready)) != '0;
  assign west_send         = west_valid & !west_drop & west_target_ready;
  assign west_leave        = west_valid & (west_drop | west_target_ready);
  assign west_load         = buffer_valid & (!west_valid | west_leave);
  assign buffer_pop        = west_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid    <= 1'b0;
      west_select   <= '0;
      west_drop     <= 1'b1;
      west_start    <= 1'b0;
      packet_select <= '0;
      packet_drop   <= 1'b0;
      packet_open   <= 1'b0;
    end else begin
      if (west_load) begin
        west_valid  <= 1'b1;
        west_select <= beat_select;
        west_drop   <= beat_drop;
        west_start  <= head_start;
      end else if (west_leave) begin
        west_valid <= 1'b0;
      end
      if (west_load && head_start) begin
        packet_select <= head_slice;
        packet_drop   <= head_bad;
        packet_open   <= !head_end;
      end else if (west_load && head_end) begin
        packet_open <= 1'b0;
      end
    end
  end

  dbe_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (west_load),
    .scan_en   (scan_en),
    .clk_gated (west_clock)
  );

  always_ff @(posedge west_clock) begin
    west_data   <= buffer_head[DATA_BITS-1:0];
    west_meta   <= head_meta;
    west_limits <= head_limits;
  end

  // ==========================================================================
  // Broadcast stages
  // ==========================================================================
  logic [SLICES-1:0]     first_valid;
  logic [DATA_BITS-1:0]  first_data;
  logic [SLICE_META_BITS-1:0] first_meta;
  logic [LIMIT_BITS-1:0] first_limits;
  logic                  first_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid    <= '0;
      slice_in_valid <= '0;
    end else begin
      first_valid    <= west_send ? west_select : '0;
      slice_in_valid <= first_valid;
    end
  end

  dbe_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (west_send),
    .scan_en   (scan_en),
    .clk_gated (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data   <= west_data;
    first_meta   <= west_meta;
    first_limits <= west_limits;
  end

  // Second stage, one copy in each band. Copy 0 drives slices 0 to 3 and
  // copy 1 slices 4 to 7, and a copy loads only for a beat to its own band.
  logic [BANDS-1:0] second_load;
  logic [BANDS-1:0] second_clock;

  for (genvar band = 0; band < BANDS; band++) begin : gen_band
    assign second_load[band] = first_valid[band * BAND_SLICES +: BAND_SLICES] != '0;

    dbe_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_load[band]),
      .scan_en   (scan_en),
      .clk_gated (second_clock[band])
    );

    always_ff @(posedge second_clock[band]) begin
      slice_in_data[band]   <= first_data;
      slice_in_meta[band]   <= first_meta;
      slice_in_limits[band] <= first_limits;
    end
  end

  // ==========================================================================
  // Ready return, activity and drop count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_near <= '0;
      ready_west <= '0;
      sent       <= '0;
      waiting    <= '0;
      drop_event <= 1'b0;
    end else begin
      ready_near <= slice_in_ready & permit;
      ready_west <= ready_near;
      sent       <= west_send ? west_select : '0;
      waiting    <= (west_valid && !west_drop) ? west_select : '0;
      drop_event <= west_valid & west_drop & west_start;
    end
  end

endmodule
