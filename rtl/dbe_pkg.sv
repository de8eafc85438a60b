// ----------------------------------------------------------------------------
// dbe_pkg.sv : shared sizes, field positions and boundary leads
// ----------------------------------------------------------------------------

package dbe_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SLICES            = 8;
  localparam int CONTEXTS          = 256;
  localparam int PROFILES          = 32;
  localparam int COUNTERS          = 8;
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS   = 20;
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

endpackage
