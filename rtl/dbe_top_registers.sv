// ----------------------------------------------------------------------------
// dbe_top_registers.sv : core-side registers and APB request responder
// ----------------------------------------------------------------------------

module dbe_top_registers
  import dbe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                reset_n_sync,
  input  logic                                scan_en,
  input  logic                                init_done,

  // Request from the APB side, held stable while request is high
  input  logic                                request,
  input  logic                                request_write,
  input  logic [2:0]                          request_target,
  input  logic [4:0]                          request_index,
  input  logic                                request_low_valid,
  input  logic [32:0]                         request_data,
  output logic                                acknowledge,
  output logic [63:0]                         response,

  // Core state
  input  logic [COUNTERS-1:0][63:0]           counter,
  output logic [PROFILES-1:0][LIMIT_BITS-1:0] profile_limits,
  output logic [19:0]                         tick_period,
  output logic                                tick_restart
);

  localparam int TARGET_TICK    = 0;
  localparam int TARGET_PROFILE = 1;
  localparam int TARGET_COUNTER = 2;

  // ==========================================================================
  // Handshake
  // ==========================================================================
  logic request_synced;
  logic start;

  dbe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk     (clk),
    .clear_n (reset_n_sync),
    .d       (request),
    .q       (request_synced)
  );

  // Requests wait, unanswered, until every slice has initialized
  assign start = request_synced & !acknowledge & init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (start) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Read response
  // ==========================================================================
  logic [LIMIT_BITS-1:0] selected_profile;

  assign selected_profile = profile_limits[request_index];

  always_ff @(posedge clk) begin
    if (start && !request_write) begin
      response <= '0;
      if (request_target[TARGET_TICK]) begin
        response[19:0] <= tick_period;
      end
      if (request_target[TARGET_PROFILE]) begin
        response[9:0]   <= selected_profile[LIMIT_PACKETS_LSB +: LIMIT_PACKETS_BITS];
        response[15:10] <= selected_profile[LIMIT_EXPIRY_LSB +: LIMIT_EXPIRY_BITS];
        response[16]    <= selected_profile[LIMIT_NOTIFY];
        response[47:32] <= selected_profile[LIMIT_BYTES_LSB +: LIMIT_BYTES_BITS];
      end
      if (request_target[TARGET_COUNTER]) begin
        response <= counter[request_index[2:0]];
      end
    end
  end

  // ==========================================================================
  // Timer period
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_period  <= '0;
      tick_restart <= 1'b0;
    end else begin
      tick_restart <= start & request_write & request_target[TARGET_TICK];
      if (start && request_write && request_target[TARGET_TICK]) begin
        tick_period <= request_data[19:0];
      end
    end
  end

  // ==========================================================================
  // Profiles
  // ==========================================================================
  // The low word comes from the APB staging register when it was written for
  // this profile, otherwise the stored low fields are kept.
  logic                  profile_write;
  logic [LIMIT_BITS-1:0] profile_next;

  assign profile_write = start & request_write & request_target[TARGET_PROFILE];

  always_comb begin
    profile_next = selected_profile;
    profile_next[LIMIT_BYTES_LSB +: LIMIT_BYTES_BITS] = request_data[15:0];
    if (request_low_valid) begin
      profile_next[LIMIT_PACKETS_LSB +: LIMIT_PACKETS_BITS] = request_data[25:16];
      profile_next[LIMIT_EXPIRY_LSB +: LIMIT_EXPIRY_BITS]   = request_data[31:26];
      profile_next[LIMIT_NOTIFY]                            = request_data[32];
    end
  end

  for (genvar profile = 0; profile < PROFILES; profile++) begin : gen_profile
    logic                  profile_clock;
    logic [LIMIT_BITS-1:0] value;

    dbe_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | (profile_write & (request_index == 5'(profile)))),
      .scan_en   (scan_en),
      .clk_gated (profile_clock)
    );

    always_ff @(posedge profile_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= profile_next;
      end
    end

    assign profile_limits[profile] = value;
  end

endmodule
