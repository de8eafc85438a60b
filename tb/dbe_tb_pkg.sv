// ----------------------------------------------------------------------------
// dbe_tb_pkg.sv : testbench types, reference model and scoreboard
// ----------------------------------------------------------------------------

package dbe_tb_pkg;

  import dbe_pkg::*;

  // ==========================================================================
  // Bounds at the ports
  // ==========================================================================
  localparam int ADMIT_LATENCY    = 40;
  localparam int QUIET_CYCLES     = 1024;
  localparam int INIT_CYCLES_MIN  = 128;
  localparam int INIT_CYCLES_MAX  = 160;
  localparam int APB_CORE_WAIT    = 8;
  localparam int APB_TIMEOUT      = 200;
  localparam int PAGES            = 512;
  // A packet that would leave fewer free pages than this may be dropped
  localparam int PAGE_RESERVE     = 4;
  // An expired record can queue behind the records of a whole slot of 256
  // contexts, so it is allowed this many cycles after its tick.
  localparam int EXPIRY_LATENCY   = 700;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_TICK_PERIOD = 12'h00C;
  localparam logic [11:0] ADDRESS_PROFILE     = 12'h100;
  localparam logic [11:0] ADDRESS_COUNTER     = 12'h200;
  localparam logic [31:0] ID_VALUE            = 32'h4442_4501;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef enum int {KIND_NORMAL, KIND_EARLY_END, KIND_LATE_END, KIND_ZERO_LENGTH, KIND_STRAY} packet_kind_e;
  typedef enum int {ADMIT_YES, ADMIT_NO, ADMIT_MAYBE} admit_e;
  typedef enum int {EXPECT_NONE, EXPECT_MAYBE, EXPECT_CERTAIN} expect_e;
  typedef enum int {FATE_OPEN, FATE_SENT, FATE_FREED, FATE_DROPPED, FATE_FREED_OR_DROPPED, FATE_LOST} fate_e;
  typedef enum int {OPERATION_RELEASE, OPERATION_DISCARD, OPERATION_EXPIRY} operation_e;

  // Profile, laid out as in_limits
  typedef struct packed {
    logic       notify;
    logic [5:0] expiry;
    logic [15:0] bytes;
    logic [9:0] packets;
  } limits_t;

  typedef struct {
    limits_t value;
    longint  start;
    longint  settled;
  } profile_change_t;

  typedef struct {
    longint minimum;
    longint maximum;
  } span_t;

  // ==========================================================================
  // Classes
  // ==========================================================================
  `include "dbe_log.svh"
  `include "dbe_random.svh"
  `include "dbe_packet.svh"
  `include "dbe_operation.svh"
  `include "dbe_arm.svh"
  `include "dbe_model.svh"
  `include "dbe_scoreboard.svh"
  `include "dbe_env.svh"

  dbe_env env;

endpackage
