// ----------------------------------------------------------------------------
// dbe_packet.svh : one ingress packet and what became of it
// ----------------------------------------------------------------------------

typedef class dbe_operation;

class dbe_packet;

  // ==========================================================================
  // Content
  // ==========================================================================
  int unsigned  serial;
  int           epoch;
  logic [10:0]  context_id;
  logic [4:0]   profile;
  int           length;
  int           beats;
  packet_kind_e kind;
  logic [26:0]  flow;
  logic [255:0] data[];
  int           gap[];
  // Slice named by the context ID of every beat after the first, which the
  // top must ignore; -1 repeats the first beat's ID.
  int           later_slice = -1;

  // ==========================================================================
  // Ingress and egress times, in clk_core cycles
  // ==========================================================================
  longint first_cycle = -1;
  longint last_cycle  = -1;
  longint out_first   = -1;
  longint out_last    = -1;

  // ==========================================================================
  // Model state
  // ==========================================================================
  admit_e       admit         = ADMIT_MAYBE;
  fate_e        fate          = FATE_OPEN;
  bit           limbo         = 0;
  bit           top_drop      = 0;
  expect_e      first_record  = EXPECT_NONE;
  bit           record_seen   = 0;
  longint       record_cycle  = -1;
  longint       expired_cycle = -1;
  dbe_operation certain       = null;
  dbe_operation possible[$];

  function new(int unsigned serial, logic [10:0] context_id, logic [4:0] profile, int length,
               packet_kind_e kind, int beats, dbe_random generator);
    this.serial     = serial;
    this.context_id = context_id;
    this.profile    = profile;
    this.length     = length;
    this.kind       = kind;
    this.flow       = serial[26:0];
    this.beats      = (kind == KIND_NORMAL) ? length_beats() : beats;
    if (this.beats < 1) begin
      this.beats = 1;
    end
    data = new[this.beats];
    gap  = new[this.beats];
    foreach (data[i]) begin
      data[i] = generator.beat();
      gap[i]  = 0;
    end
  endfunction

  // ==========================================================================
  // Derived sizes
  // ==========================================================================
  function int slice();
    return int'(context_id[2:0]);
  endfunction

  function int index();
    return int'(context_id[10:3]);
  endfunction

  function int length_beats();
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Pages held, the reservation or what an early end left
  function int pages(longint now);
    if (kind == KIND_EARLY_END && last_cycle >= 0 && last_cycle < now) begin
      return (beats + 1) / 2;
    end
    return (length_beats() + 1) / 2;
  endfunction

  function bit malformed();
    return kind == KIND_EARLY_END || kind == KIND_LATE_END || kind == KIND_ZERO_LENGTH;
  endfunction

  function logic [4:0] empty_bytes();
    return 5'((BEAT_BYTES - (length % BEAT_BYTES)) % BEAT_BYTES);
  endfunction

  // ==========================================================================
  // Metadata words
  // ==========================================================================
  function logic [63:0] common_meta();
    logic [63:0] meta = '0;
    meta[META_CONTEXT_LSB +: META_CONTEXT_BITS] = context_id;
    meta[META_PROFILE_LSB +: META_PROFILE_BITS] = profile;
    meta[META_LENGTH_LSB  +: META_LENGTH_BITS]  = META_LENGTH_BITS'(length);
    meta[META_FLOW_LSB    +: META_FLOW_BITS]    = flow;
    return meta;
  endfunction

  function logic [63:0] ingress_meta(int beat);
    logic [63:0] meta = common_meta();
    if (beat > 0 && later_slice >= 0) begin
      meta[META_CONTEXT_LSB +: 3] = 3'(later_slice);
    end
    meta[META_SOP] = (beat == 0) && kind != KIND_STRAY;
    meta[META_EOP] = (beat == beats - 1) && kind != KIND_STRAY;
    if (beat == beats - 1) begin
      meta[META_EMPTY_LSB +: META_EMPTY_BITS] = empty_bytes();
    end
    return meta;
  endfunction

  function logic [63:0] egress_meta(int beat);
    logic [63:0] meta = common_meta();
    meta[META_SOP] = (beat == 0);
    meta[META_EOP] = (beat == length_beats() - 1);
    if (beat == length_beats() - 1) begin
      meta[META_EMPTY_LSB +: META_EMPTY_BITS] = empty_bytes();
    end
    return meta;
  endfunction


  function string describe();
    return $sformatf("packet %0d (context %0d slice %0d index %0d, %0d bytes, %0d beats, %s)",
                     serial, context_id, slice(), index(), length, beats, kind.name());
  endfunction

endclass
