// ----------------------------------------------------------------------------
// dbe_top.sv : downlink buffering engine, top level
// ----------------------------------------------------------------------------

module dbe_top
  import dbe_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,

  // Ingress
  input  logic                   ing_valid,
  input  logic [DATA_BITS-1:0]   ing_data,
  input  logic [META_BITS-1:0]   ing_meta,
  output logic                   ing_ready,

  // Egress
  output logic                   egr_valid,
  output logic [DATA_BITS-1:0]   egr_data,
  output logic [META_BITS-1:0]   egr_meta,
  input  logic                   egr_ready,

  // Commands
  input  logic                   cmd_valid,
  input  logic [CMD_BITS-1:0]    cmd_data,
  output logic                   cmd_ready,

  // Notifications
  output logic                   ddn_valid,
  output logic [DDN_BITS-1:0]    ddn_data,
  input  logic                   ddn_ready,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Slice connections
  // ==========================================================================
  // Slices 0 to 3 face the north band and 4 to 7 the south band, and each
  // band has its own copy of the last ingress register.
  localparam int BANDS = 2;

  logic [SLICES-1:0]                 slice_clock;
  logic [SLICES-1:0]                 slice_reset_n;
  logic [SLICES-1:0]                 slice_in_valid;
  logic [BANDS-1:0][DATA_BITS-1:0]   slice_in_data;
  logic [BANDS-1:0][SLICE_META_BITS-1:0] slice_in_meta;
  logic [BANDS-1:0][LIMIT_BITS-1:0]  slice_in_limits;
  logic [SLICES-1:0]                 slice_in_ready;
  logic [SLICES-1:0]                 slice_out_offer;
  logic [SLICES-1:0][9:0]            slice_out_beats;
  logic [SLICES-1:0]                 slice_out_grant;
  logic [SLICES-1:0]                 slice_out_valid;
  logic [SLICES-1:0][DATA_BITS-1:0]  slice_out_data;
  logic [SLICES-1:0][META_BITS-1:0]  slice_out_meta;
  logic                              slice_out_stall;
  logic [SLICES-1:0]                 slice_ntf_valid;
  logic [SLICES-1:0][DDN_BITS-1:0]   slice_ntf_data;
  logic [SLICES-1:0]                 slice_ntf_ready;
  logic [SLICES-1:0]                 slice_cmd_valid;
  logic [SLICE_CMD_BITS-1:0]         slice_cmd_data;
  logic [SLICES-1:0]                 slice_cmd_ready;
  logic [SLICES-1:0]                 slice_tick;
  logic [SLICES-1:0]                 slice_busy;
  logic [SLICES-1:0][7:0]            slice_evt;

  // ==========================================================================
  // Reset and initialization
  // ==========================================================================
  // Reset registers, one for each unit of the top
  localparam int RESET_INIT      = 0;
  localparam int RESET_CLOCK     = 1;
  localparam int RESET_INGRESS   = 2;
  localparam int RESET_EGRESS    = 3;
  localparam int RESET_DDN       = 4;
  localparam int RESET_COMMAND   = 5;
  localparam int RESET_TICK      = 6;
  localparam int RESET_COUNTERS  = 7;
  localparam int RESET_REGISTERS = 8;
  localparam int RESET_UNITS     = 9;

  logic                   reset_n_sync;
  logic                   port_reset_n;
  logic [RESET_UNITS-1:0] reset;
  logic                   init_done;
  logic port_open;

  logic [SLICES-1:0] ready_near;

  dbe_top_reset #(
    .UNITS (RESET_UNITS)
  ) u_reset (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .ready_near    (ready_near),
    .reset_n_sync  (reset_n_sync),
    .port_reset_n  (port_reset_n),
    .reset         (reset),
    .slice_reset_n (slice_reset_n),
    .init_done     (init_done)
  );

  // Ready outputs fall in the cycle in which the reset is asserted
  assign port_open = init_done & port_reset_n;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  logic [SLICES-1:0] permit;
  logic [SLICES-1:0] early_ready;
  logic [SLICES-1:0] clocked;
  logic [SLICES-1:0] running;
  logic [SLICES-1:0] activity;
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] wake;
  logic [SLICES-1:0] ingress_wake;
  logic [SLICES-1:0] command_wake;
  logic [SLICES-1:0] ingress_sent;
  logic [SLICES-1:0] ingress_waiting;
  logic [SLICES-1:0] command_waiting;
  logic [SLICES-1:0] tick_pending;

  assign activity = ingress_sent | slice_cmd_valid | slice_tick | slice_out_grant;
  assign request  = ingress_waiting | command_waiting | tick_pending;
  assign wake     = ingress_wake | command_wake;

  dbe_top_clock_control u_clock_control (
    .clk         (clk_core),
    .reset       (reset[RESET_CLOCK]),
    .scan_en     (scan_en),
    .init_done   (init_done),
    .busy        (slice_busy),
    .activity    (activity),
    .request     (request),
    .wake        (wake),
    .slice_clock (slice_clock),
    .permit      (permit),
    .early_ready (early_ready),
    .clocked     (clocked),
    .running     (running)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic [PROFILES-1:0][LIMIT_BITS-1:0] profile_limits;
  logic                                drop_event;

  dbe_top_ingress #(
    .BANDS (BANDS)
  ) u_ingress (
    .clk             (clk_core),
    .reset           (reset[RESET_INGRESS]),
    .scan_en         (scan_en),
    .port_open       (port_open),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_meta        (ing_meta),
    .ing_ready       (ing_ready),
    .profile_limits  (profile_limits),
    .slice_in_valid  (slice_in_valid),
    .slice_in_data   (slice_in_data),
    .slice_in_meta   (slice_in_meta),
    .slice_in_limits (slice_in_limits),
    .slice_in_ready  (slice_in_ready),
    .permit          (permit),
    .early_ready     (early_ready),
    .wake            (ingress_wake),
    .ready_near      (ready_near),
    .sent            (ingress_sent),
    .waiting         (ingress_waiting),
    .drop_event      (drop_event)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  logic egress_valid;

  dbe_top_egress u_egress (
    .clk             (clk_core),
    .reset           (reset[RESET_EGRESS]),
    .scan_en         (scan_en),
    .slice_out_offer (slice_out_offer),
    .slice_out_beats (slice_out_beats),
    .slice_out_grant (slice_out_grant),
    .slice_out_valid (slice_out_valid),
    .slice_out_data  (slice_out_data),
    .slice_out_meta  (slice_out_meta),
    .slice_out_stall (slice_out_stall),
    .permit          (permit),
    .egr_valid       (egress_valid),
    .egr_data        (egr_data),
    .egr_meta        (egr_meta),
    .egr_ready       (egr_ready)
  );

  assign egr_valid = egress_valid & port_reset_n;

  // ==========================================================================
  // Notifications
  // ==========================================================================
  logic notify_valid;

  dbe_top_ddn u_ddn (
    .clk             (clk_core),
    .reset           (reset[RESET_DDN]),
    .scan_en         (scan_en),
    .slice_ntf_valid (slice_ntf_valid),
    .slice_ntf_data  (slice_ntf_data),
    .slice_ntf_ready (slice_ntf_ready),
    .clocked         (clocked),
    .ddn_valid       (notify_valid),
    .ddn_data        (ddn_data),
    .ddn_ready       (ddn_ready)
  );

  assign ddn_valid = notify_valid & port_reset_n;

  // ==========================================================================
  // Commands
  // ==========================================================================
  logic reject_event;

  dbe_top_command u_command (
    .clk             (clk_core),
    .reset           (reset[RESET_COMMAND]),
    .port_open       (port_open),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .slice_cmd_valid (slice_cmd_valid),
    .slice_cmd_data  (slice_cmd_data),
    .slice_cmd_ready (slice_cmd_ready),
    .permit          (permit),
    .wake            (command_wake),
    .waiting         (command_waiting),
    .reject_event    (reject_event)
  );

  // ==========================================================================
  // Timer tick
  // ==========================================================================
  logic [19:0] tick_period;
  logic        tick_restart;

  dbe_top_tick u_tick (
    .clk        (clk_core),
    .reset      (reset[RESET_TICK]),
    .period     (tick_period),
    .restart    (tick_restart),
    .permit     (permit),
    .slice_tick (slice_tick),
    .pending    (tick_pending)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic [COUNTERS-1:0][63:0] counter;

  dbe_top_counters u_counters (
    .clk          (clk_core),
    .reset        (reset[RESET_COUNTERS]),
    .scan_en      (scan_en),
    .slice_evt    (slice_evt),
    .clocked      (clocked),
    .drop_event   (drop_event),
    .reject_event (reject_event),
    .counter      (counter)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic        request_valid;
  logic        request_write;
  logic [2:0]  request_target;
  logic [4:0]  request_index;
  logic        request_low_valid;
  logic [32:0] request_data;
  logic        acknowledge;
  logic [63:0] response;

  dbe_top_registers u_registers (
    .clk               (clk_core),
    .reset             (reset[RESET_REGISTERS]),
    .reset_n_sync      (reset_n_sync),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .request           (request_valid),
    .request_write     (request_write),
    .request_target    (request_target),
    .request_index     (request_index),
    .request_low_valid (request_low_valid),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response          (response),
    .counter           (counter),
    .profile_limits    (profile_limits),
    .tick_period       (tick_period),
    .tick_restart      (tick_restart)
  );

  dbe_top_apb u_apb (
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request_valid),
    .request_write     (request_write),
    .request_target    (request_target),
    .request_index     (request_index),
    .request_low_valid (request_low_valid),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response          (response),
    .core_ready        (init_done),
    .clock_running     (running)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // Scan chains of the top are not stitched yet
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  dbe_slice u_slice0 (
    .clk_core   (slice_clock[0]),
    .rst_core_n (slice_reset_n[0]),
    .in_valid   (slice_in_valid[0]),
    .in_data    (slice_in_data[0]),
    .in_meta    (slice_in_meta[0]),
    .in_limits  (slice_in_limits[0]),
    .in_ready   (slice_in_ready[0]),
    .out_offer  (slice_out_offer[0]),
    .out_beats  (slice_out_beats[0]),
    .out_grant  (slice_out_grant[0]),
    .out_valid  (slice_out_valid[0]),
    .out_data   (slice_out_data[0]),
    .out_meta   (slice_out_meta[0]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[0]),
    .ntf_data   (slice_ntf_data[0]),
    .ntf_ready  (slice_ntf_ready[0]),
    .cmd_valid  (slice_cmd_valid[0]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[0]),
    .tick       (slice_tick[0]),
    .busy       (slice_busy[0]),
    .evt        (slice_evt[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  dbe_slice u_slice1 (
    .clk_core   (slice_clock[1]),
    .rst_core_n (slice_reset_n[1]),
    .in_valid   (slice_in_valid[1]),
    .in_data    (slice_in_data[0]),
    .in_meta    (slice_in_meta[0]),
    .in_limits  (slice_in_limits[0]),
    .in_ready   (slice_in_ready[1]),
    .out_offer  (slice_out_offer[1]),
    .out_beats  (slice_out_beats[1]),
    .out_grant  (slice_out_grant[1]),
    .out_valid  (slice_out_valid[1]),
    .out_data   (slice_out_data[1]),
    .out_meta   (slice_out_meta[1]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[1]),
    .ntf_data   (slice_ntf_data[1]),
    .ntf_ready  (slice_ntf_ready[1]),
    .cmd_valid  (slice_cmd_valid[1]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[1]),
    .tick       (slice_tick[1]),
    .busy       (slice_busy[1]),
    .evt        (slice_evt[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  dbe_slice u_slice2 (
    .clk_core   (slice_clock[2]),
    .rst_core_n (slice_reset_n[2]),
    .in_valid   (slice_in_valid[2]),
    .in_data    (slice_in_data[0]),
    .in_meta    (slice_in_meta[0]),
    .in_limits  (slice_in_limits[0]),
    .in_ready   (slice_in_ready[2]),
    .out_offer  (slice_out_offer[2]),
    .out_beats  (slice_out_beats[2]),
    .out_grant  (slice_out_grant[2]),
    .out_valid  (slice_out_valid[2]),
    .out_data   (slice_out_data[2]),
    .out_meta   (slice_out_meta[2]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[2]),
    .ntf_data   (slice_ntf_data[2]),
    .ntf_ready  (slice_ntf_ready[2]),
    .cmd_valid  (slice_cmd_valid[2]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[2]),
    .tick       (slice_tick[2]),
    .busy       (slice_busy[2]),
    .evt        (slice_evt[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  dbe_slice u_slice3 (
    .clk_core   (slice_clock[3]),
    .rst_core_n (slice_reset_n[3]),
    .in_valid   (slice_in_valid[3]),
    .in_data    (slice_in_data[0]),
    .in_meta    (slice_in_meta[0]),
    .in_limits  (slice_in_limits[0]),
    .in_ready   (slice_in_ready[3]),
    .out_offer  (slice_out_offer[3]),
    .out_beats  (slice_out_beats[3]),
    .out_grant  (slice_out_grant[3]),
    .out_valid  (slice_out_valid[3]),
    .out_data   (slice_out_data[3]),
    .out_meta   (slice_out_meta[3]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[3]),
    .ntf_data   (slice_ntf_data[3]),
    .ntf_ready  (slice_ntf_ready[3]),
    .cmd_valid  (slice_cmd_valid[3]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[3]),
    .tick       (slice_tick[3]),
    .busy       (slice_busy[3]),
    .evt        (slice_evt[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  dbe_slice u_slice4 (
    .clk_core   (slice_clock[4]),
    .rst_core_n (slice_reset_n[4]),
    .in_valid   (slice_in_valid[4]),
    .in_data    (slice_in_data[1]),
    .in_meta    (slice_in_meta[1]),
    .in_limits  (slice_in_limits[1]),
    .in_ready   (slice_in_ready[4]),
    .out_offer  (slice_out_offer[4]),
    .out_beats  (slice_out_beats[4]),
    .out_grant  (slice_out_grant[4]),
    .out_valid  (slice_out_valid[4]),
    .out_data   (slice_out_data[4]),
    .out_meta   (slice_out_meta[4]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[4]),
    .ntf_data   (slice_ntf_data[4]),
    .ntf_ready  (slice_ntf_ready[4]),
    .cmd_valid  (slice_cmd_valid[4]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[4]),
    .tick       (slice_tick[4]),
    .busy       (slice_busy[4]),
    .evt        (slice_evt[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  dbe_slice u_slice5 (
    .clk_core   (slice_clock[5]),
    .rst_core_n (slice_reset_n[5]),
    .in_valid   (slice_in_valid[5]),
    .in_data    (slice_in_data[1]),
    .in_meta    (slice_in_meta[1]),
    .in_limits  (slice_in_limits[1]),
    .in_ready   (slice_in_ready[5]),
    .out_offer  (slice_out_offer[5]),
    .out_beats  (slice_out_beats[5]),
    .out_grant  (slice_out_grant[5]),
    .out_valid  (slice_out_valid[5]),
    .out_data   (slice_out_data[5]),
    .out_meta   (slice_out_meta[5]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[5]),
    .ntf_data   (slice_ntf_data[5]),
    .ntf_ready  (slice_ntf_ready[5]),
    .cmd_valid  (slice_cmd_valid[5]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[5]),
    .tick       (slice_tick[5]),
    .busy       (slice_busy[5]),
    .evt        (slice_evt[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  dbe_slice u_slice6 (
    .clk_core   (slice_clock[6]),
    .rst_core_n (slice_reset_n[6]),
    .in_valid   (slice_in_valid[6]),
    .in_data    (slice_in_data[1]),
    .in_meta    (slice_in_meta[1]),
    .in_limits  (slice_in_limits[1]),
    .in_ready   (slice_in_ready[6]),
    .out_offer  (slice_out_offer[6]),
    .out_beats  (slice_out_beats[6]),
    .out_grant  (slice_out_grant[6]),
    .out_valid  (slice_out_valid[6]),
    .out_data   (slice_out_data[6]),
    .out_meta   (slice_out_meta[6]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[6]),
    .ntf_data   (slice_ntf_data[6]),
    .ntf_ready  (slice_ntf_ready[6]),
    .cmd_valid  (slice_cmd_valid[6]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[6]),
    .tick       (slice_tick[6]),
    .busy       (slice_busy[6]),
    .evt        (slice_evt[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  dbe_slice u_slice7 (
    .clk_core   (slice_clock[7]),
    .rst_core_n (slice_reset_n[7]),
    .in_valid   (slice_in_valid[7]),
    .in_data    (slice_in_data[1]),
    .in_meta    (slice_in_meta[1]),
    .in_limits  (slice_in_limits[1]),
    .in_ready   (slice_in_ready[7]),
    .out_offer  (slice_out_offer[7]),
    .out_beats  (slice_out_beats[7]),
    .out_grant  (slice_out_grant[7]),
    .out_valid  (slice_out_valid[7]),
    .out_data   (slice_out_data[7]),
    .out_meta   (slice_out_meta[7]),
    .out_stall  (slice_out_stall),
    .ntf_valid  (slice_ntf_valid[7]),
    .ntf_data   (slice_ntf_data[7]),
    .ntf_ready  (slice_ntf_ready[7]),
    .cmd_valid  (slice_cmd_valid[7]),
    .cmd_data   (slice_cmd_data),
    .cmd_ready  (slice_cmd_ready[7]),
    .tick       (slice_tick[7]),
    .busy       (slice_busy[7]),
    .evt        (slice_evt[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
