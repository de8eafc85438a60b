// ----------------------------------------------------------------------------
// dbe_pkg.sv : shared sizes, field positions and boundary leads
// ----------------------------------------------------------------------------

package dbe_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SLICES            = 8;
  localparam int CONTEXTS          = 160;
  localparam int PROFILES          = 32;
  localparam int COUNTERS          = 8;
  localparam int SLICE_SCAN_CHAINS = 40;
  localparam int TOP_SCAN_CHAINS   = 36;
  localparam int SCAN_CHAINS       = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  localparam int DATA_BITS         = 256;
  localparam int META_BITS         = 64;
  localparam int LIMIT_BITS        = 33;
  localparam int CMD_BITS          = 32;
  localparam int DDN_BITS          = 64;
  localparam int BEAT_BYTES        = 32;
  localparam int MAX_BEATS         = 512;

  // ==========================================================================
  // Boundary leads between top and slice, in cycles at the slice pins
  // ==========================================================================
  localparam int IN_LEAD           = 4;
  localparam int READY_LEAD        = 2;
  localparam int GRANT_LEAD        = 3;
  localparam int STALL_LEAD        = 2;
  localparam int OFFER_LEAD        = 2;

  // ==========================================================================
  // Metadata word
  // ==========================================================================
  localparam int META_SOP          = 0;
  localparam int META_EOP          = 1;
  localparam int META_EMPTY_LSB    = 2;
  localparam int META_EMPTY_BITS   = 5;
  localparam int META_CONTEXT_LSB  = 7;
  localparam int META_CONTEXT_BITS = 11;
  localparam int META_PROFILE_LSB  = 18;
  localparam int META_PROFILE_BITS = 5;
  localparam int META_LENGTH_LSB   = 23;
  localparam int META_LENGTH_BITS  = 14;
  localparam int META_FLOW_LSB     = 37;
  localparam int META_FLOW_BITS    = 27;

  // ==========================================================================
  // Profile limits, as sent to a slice with a first beat
  // ==========================================================================
  localparam int LIMIT_PACKETS_LSB  = 0;
  localparam int LIMIT_PACKETS_BITS = 10;
  localparam int LIMIT_BYTES_LSB    = 10;
  localparam int LIMIT_BYTES_BITS   = 16;
  localparam int LIMIT_EXPIRY_LSB   = 26;
  localparam int LIMIT_EXPIRY_BITS  = 6;
  localparam int LIMIT_NOTIFY       = 32;

  // ==========================================================================
  // Command word
  // ==========================================================================
  localparam int CMD_OPCODE_LSB    = 0;
  localparam int CMD_OPCODE_BITS   = 2;
  localparam int CMD_CONTEXT_LSB   = 2;
  localparam int CMD_CONTEXT_BITS  = 11;
  localparam int CMD_RESERVED_LSB  = 13;
  localparam logic [1:0] OPCODE_RELEASE = 2'd0;
  localparam logic [1:0] OPCODE_DISCARD = 2'd1;

  // ==========================================================================
  // Notification record
  // ==========================================================================
  localparam int DDN_TYPE_LSB      = 0;
  localparam int DDN_CONTEXT_LSB   = 2;
  localparam int DDN_PROFILE_LSB   = 13;
  localparam int DDN_LENGTH_LSB    = 18;
  localparam int DDN_FLOW_LSB      = 32;
  localparam int DDN_PACKETS_LSB   = 59;
  localparam int DDN_PACKETS_BITS  = 5;
  localparam logic [1:0] DDN_FIRST_PACKET = 2'b01;
  localparam logic [1:0] DDN_EXPIRED      = 2'b10;

  // ==========================================================================
  // Event bits and counters
  // ==========================================================================
  localparam int EVENT_ADMITTED    = 0;
  localparam int EVENT_DROPPED     = 1;
  localparam int EVENT_SENT        = 2;
  localparam int EVENT_FREED       = 3;
  localparam int EVENT_NOTIFIED    = 4;
  localparam int EVENT_EXPIRED     = 5;
  localparam int EVENT_MALFORMED   = 6;
  localparam int EVENT_REJECTED    = 7;

  // ==========================================================================
  // Timing of reset and initialization
  // ==========================================================================
  localparam int TICK_PERIOD_MIN   = 1024;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 4;

  // ==========================================================================
  // Slice internals
  // ==========================================================================
  localparam int BANKS             = 4;
  localparam int BANK_BITS         = 2;
  localparam int INDEX_BITS        = 7;
  localparam int PAGE_BITS         = BANK_BITS + INDEX_BITS;
  localparam int PAGES             = 512;
  localparam int CTX_BITS          = 8;
  localparam int SLOT_BITS         = 6;
  localparam int SLOTS             = 64;
  localparam int SEQ_BITS          = 4;
  localparam int INPUT_DEPTH       = IN_LEAD + 3;
  localparam int EGRESS_DEPTH      = 9;
  localparam int NOTIFY_DEPTH      = 4;
  localparam int COMMAND_DEPTH     = 4;
  localparam int WALK_DEPTH        = 4;
  localparam int TASK_DEPTH        = 4;
  localparam int ARM_DEPTH         = 4;
  localparam int LINK_QUEUE_DEPTH  = 4;
  localparam int OP_WAIT_LIMIT     = 16;
  localparam int INIT_CYCLES       = 128;

  // Slice ports carry only what a slice reads. Its metadata word lacks the
  // empty-byte field, which egress derives from the length, so the fields
  // above that field sit lower by its width. Its command word is the discard
  // flag in bit 0 and the context index above it.
  localparam int SLICE_META_BITS   = META_BITS - META_EMPTY_BITS;
  localparam int SLICE_META_SHIFT  = META_EMPTY_BITS;
  localparam int SLICE_CMD_BITS    = 1 + CTX_BITS;

  typedef logic [PAGE_BITS-1:0] page_t;
  typedef logic [CTX_BITS-1:0]  ctx_t;

  // Fields of a packet kept for egress and notifications
  typedef struct packed {
    logic [2:0]                   slice;
    logic [META_PROFILE_BITS-1:0] profile;
    logic [META_FLOW_BITS-1:0]    flow;
    logic [META_LENGTH_BITS-1:0]  length;
  } packet_info_t;

  // Descriptor: low word holds the queue, high word the first packet
  typedef struct packed {
    packet_info_t                info;
    logic [SLOT_BITS-1:0]        slot;
    logic                        armed;
    logic [LIMIT_BYTES_BITS-1:0] bytes;
    logic [LIMIT_PACKETS_BITS-1:0] packets;
    page_t                       tail;
    page_t                       head;
    logic                        nonempty;
  } descriptor_t;

  localparam int DESC_LOW_BITS     = 2 * PAGE_BITS + LIMIT_PACKETS_BITS + LIMIT_BYTES_BITS + 1 + SLOT_BITS + 1;
  localparam int INFO_BITS         = $bits(packet_info_t);

  // Link record of one page. The fields above the links are valid on a
  // first page, and a malformed packet has length 0 there.
  typedef struct packed {
    logic [META_PROFILE_BITS-1:0] profile;
    logic [META_FLOW_BITS-1:0]    flow;
    logic [META_LENGTH_BITS-1:0]  length;
    page_t                        next_packet;
    page_t                        next;
  } record_t;

  localparam int RECORD_BITS       = $bits(record_t);

  // Descriptor pipeline operations
  typedef enum logic [2:0] {
    OP_ADMIT   = 3'd0,
    OP_RELEASE = 3'd1,
    OP_DISCARD = 3'd2,
    OP_END     = 3'd3,
    OP_EXPIRE  = 3'd4,
    OP_NOTIFY  = 3'd5,
    OP_ARM     = 3'd6
  } op_t;

  // Walk queue entry
  typedef struct packed {
    ctx_t  ctx;
    logic  discard;
    logic  single;
    logic  resume;
    page_t first;
    page_t last;
  } walk_t;

endpackage
