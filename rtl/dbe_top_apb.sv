// ----------------------------------------------------------------------------
// dbe_top_apb.sv : APB3 slave and register requests to the core
// ----------------------------------------------------------------------------

module dbe_top_apb
  import dbe_pkg::*;
(
  input  logic              apb_pclk,
  input  logic              apb_presetn,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // Request to the core, held stable while request is high
  output logic              request,
  output logic              request_write,
  output logic [2:0]        request_target,
  output logic [4:0]        request_index,
  output logic              request_low_valid,
  output logic [32:0]       request_data,
  input  logic              acknowledge,
  input  logic [63:0]       response,

  // Core status
  input  logic              core_ready,
  input  logic [SLICES-1:0] clock_running
);

  localparam logic [31:0] ID_VALUE     = 32'h4442_4501;
  localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'(SCAN_CHAINS), 4'(SLICES), 3'd0, 9'(CONTEXTS)};

  localparam int TARGET_COUNTER = 2;

  // ==========================================================================
  // Reset and synchronizers
  // ==========================================================================
  logic              reset_n;
  logic              acknowledge_synced;
  logic              core_ready_synced;
  logic [SLICES-1:0] running_synced;

  dbe_reset_sync u_reset_sync (
    .clk         (apb_pclk),
    .reset_in_n  (apb_presetn),
    .reset_out_n (reset_n)
  );

  // These follow core state, so an APB reset leaves them running. A core
  // acknowledge still high after an APB reset is then seen and waited out.
  dbe_sync #(
    .WIDTH (SLICES + 2)
  ) u_core_sync (
    .clk     (apb_pclk),
    .clear_n (1'b1),
    .d       ({clock_running, core_ready, acknowledge}),
    .q       ({running_synced, core_ready_synced, acknowledge_synced})
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic       aligned;
  logic       is_id;
  logic       is_config;
  logic       is_status;
  logic       is_tick;
  logic       is_profile;
  logic       is_counter;
  logic       high_word;
  logic [4:0] index;
  logic       bad_tick;
  logic       bad_expiry;

  assign aligned    = apb_paddr[1:0] == 2'b00;
  assign is_id      = apb_paddr == 12'h000;
  assign is_config  = apb_paddr == 12'h004;
  assign is_status  = apb_paddr == 12'h008;
  assign is_tick    = apb_paddr == 12'h00C;
  assign is_profile = aligned & (apb_paddr[11:8] == 4'h1);
  assign is_counter = aligned & (apb_paddr[11:6] == 6'b0010_00);
  assign high_word  = apb_paddr[2];
  assign index      = is_counter ? {2'b00, apb_paddr[5:3]} : apb_paddr[7:3];

  // Periods below the slices' arm drain time, and the expiry code 63
  assign bad_tick   = (apb_pwdata[19:10] == '0) & (apb_pwdata[9:0] != '0);
  assign bad_expiry = apb_pwdata[15:10] == 6'h3F;

  // ==========================================================================
  // Access control
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    CLEARING,
    WAITING,
    DONE
  } apb_state_t;

  apb_state_t        state;
  logic              ready;
  logic              start;
  logic              read_local;
  logic              fault;
  logic              stage_low;
  logic              core_access;
  logic [31:0]       local_data;
  logic              staged_valid;
  logic [4:0]        staged_index;
  logic [16:0]       staged_low;
  logic              request_high;
  logic [7:0][31:0]  counter_high;

  // An access whose setup phase fell in the reset synchronizer's last cycles
  // is decoded in its access phase instead, one cycle late.
  assign start      = apb_psel & (state == IDLE);
  assign apb_pready = ready & reset_n;

  assign read_local  = !apb_pwrite & (is_id | is_config | is_status | (is_counter & high_word));
  assign stage_low   = apb_pwrite & is_profile & !high_word & !bad_expiry;
  assign core_access = is_tick ? !(apb_pwrite & bad_tick) :
                       is_profile ? !(apb_pwrite & !high_word) :
                       is_counter & !apb_pwrite & !high_word;
  assign fault       = !read_local & !stage_low & !core_access;

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end
    if (is_config) begin
      local_data = CONFIG_VALUE;
    end
    if (is_status) begin
      local_data[0]    = core_ready_synced;
      local_data[15:8] = running_synced;
    end
    if (is_counter) begin
      local_data = counter_high[apb_paddr[5:3]];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      state             <= IDLE;
      ready             <= 1'b0;
      apb_pslverr       <= 1'b0;
      apb_prdata        <= '0;
      request           <= 1'b0;
      request_write     <= 1'b0;
      request_target    <= '0;
      request_index     <= '0;
      request_low_valid <= 1'b0;
      request_data      <= '0;
      request_high      <= 1'b0;
      staged_valid      <= 1'b0;
      staged_index      <= '0;
      staged_low        <= '0;
      counter_high      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            apb_prdata <= '0;
            if (read_local) begin
              apb_prdata <= local_data;
              ready      <= 1'b1;
              state      <= DONE;
            end else if (fault || !core_ready_synced) begin
              apb_pslverr <= 1'b1;
              ready       <= 1'b1;
              state       <= DONE;
            end else if (stage_low) begin
              staged_valid <= 1'b1;
              staged_index <= index;
              staged_low   <= apb_pwdata[16:0];
              ready        <= 1'b1;
              state        <= DONE;
            end else begin
              request_write     <= apb_pwrite;
              request_target    <= {is_counter, is_profile, is_tick};
              request_index     <= index;
              request_high      <= is_profile & high_word;
              request_low_valid <= staged_valid & (staged_index == index);
              request_data      <= {staged_low, apb_pwdata[15:0]};
              if (is_tick) begin
                request_data <= {13'd0, apb_pwdata[19:0]};
              end
              // A profile write takes the staged low word with it
              if (apb_pwrite && is_profile) begin
                staged_valid <= 1'b0;
              end
              if (acknowledge_synced) begin
                state <= CLEARING;
              end else begin
                request <= 1'b1;
                state   <= WAITING;
              end
            end
          end
        end

        // The previous handshake has not returned to zero yet
        CLEARING: begin
          if (!core_ready_synced) begin
            apb_pslverr <= 1'b1;
            ready       <= 1'b1;
            state       <= DONE;
          end else if (!acknowledge_synced) begin
            request <= 1'b1;
            state   <= WAITING;
          end
        end

        WAITING: begin
          if (!core_ready_synced) begin
            request     <= 1'b0;
            apb_pslverr <= 1'b1;
            ready       <= 1'b1;
            state       <= DONE;
          end else if (acknowledge_synced) begin
            request    <= 1'b0;
            ready      <= 1'b1;
            state      <= DONE;
            if (!request_write) begin
              apb_prdata <= request_high ? response[63:32] : response[31:0];
            end
            if (request_target[TARGET_COUNTER]) begin
              apb_prdata                        <= response[31:0];
              counter_high[request_index[2:0]] <= response[63:32];
            end
          end
        end

        DONE: begin
          if (!apb_psel || apb_penable) begin
            ready       <= 1'b0;
            apb_pslverr <= 1'b0;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
