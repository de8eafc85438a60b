// ----------------------------------------------------------------------------
// dbe_slice.sv : one slice partition of the buffering engine
// ----------------------------------------------------------------------------

module dbe_slice
  import dbe_pkg::*;
#(
  parameter int CONTEXTS    = dbe_pkg::CONTEXTS,
  parameter int SCAN_CHAINS = dbe_pkg::SLICE_SCAN_CHAINS
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  input  logic                   in_valid,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [SLICE_META_BITS-1:0] in_meta,
  input  logic [LIMIT_BITS-1:0]  in_limits,
  output logic                   in_ready,

  output logic                   out_offer,
  output logic [9:0]             out_beats,
  input  logic                   out_grant,
  output logic                   out_valid,
  output logic [DATA_BITS-1:0]   out_data,
  output logic [META_BITS-1:0]   out_meta,
  input  logic                   out_stall,

  output logic                   ntf_valid,
  output logic [DDN_BITS-1:0]    ntf_data,
  input  logic                   ntf_ready,

  input  logic                   cmd_valid,
  input  logic [SLICE_CMD_BITS-1:0] cmd_data,
  output logic                   cmd_ready,

  input  logic                   tick,
  output logic                   busy,
  output logic [7:0]             evt,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset distribution and initialization
  // ==========================================================================
  // The ready registers take rst_core_n straight from the pin, so that they
  // fall at the first edge of a reset, three cycles ahead of the rest.
  logic                  reset_stage [2];
  logic                  rst_n;
  logic [INDEX_BITS:0]   init_count;
  logic                  init_active;
  logic                  init_done;
  logic [INDEX_BITS-1:0] init_index;

  always_ff @(posedge clk_core) begin
    reset_stage[0] <= rst_core_n;
    reset_stage[1] <= reset_stage[0];
    rst_n          <= reset_stage[1];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
    end
  end

  assign init_active = ~init_count[INDEX_BITS];
  assign init_done   = init_count[INDEX_BITS];
  assign init_index  = init_count[INDEX_BITS-1:0];

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic                          in_ready_q;
  logic                          cmd_ready_q;
  logic                          hold;

  logic                          admit_valid;
  ctx_t                          admit_ctx;
  packet_info_t                  admit_info;
  logic [LIMIT_BITS-1:0]         admit_limits;
  logic [2:0]                    slice_id;

  logic                          assign_valid;
  logic                          first_request;
  logic                          first_offer;
  page_t                         first_page;

  logic                          head_valid;
  logic                          head_fresh;
  logic                          head_sop;
  logic                          head_eop;
  packet_info_t                  head_info;
  logic                          head_page_valid;
  page_t                         head_page;
  logic [DATA_BITS-1:0]          head_data;
  logic                          pop;
  logic [INPUT_DEPTH-1:0]        buffer_open;
  page_t                         buffer_open_page [INPUT_DEPTH];

  logic                          page_request;
  logic [BANKS-1:0]              page_prefer_not;
  logic                          page_offer;
  page_t                         page_offer_page;
  logic                          page_take;

  logic                          write_valid;
  logic [BANK_BITS-1:0]          write_bank;
  logic [7:0]                    write_address;
  logic [DATA_BITS-1:0]          write_data;
  logic                          read_valid;
  logic [BANK_BITS-1:0]          read_bank;
  logic [7:0]                    read_address;
  logic [DATA_BITS-1:0]          read_data;
  logic [BANKS-1:0]              read_banks_soon;

  logic                          decision_valid;
  logic [SEQ_BITS-1:0]           decision_seq;
  logic                          decision_admit;
  logic                          decision_zero;

  logic                          writer_link_valid  [2];
  page_t                         writer_link_page   [2];
  record_t                       writer_link_record [2];
  logic                          writer_link_next   [2];
  logic                          writer_link_info   [2];
  logic [2:0]                    link_space;
  logic [LINK_QUEUE_DEPTH-1:0]   link_pending;
  page_t                         link_pending_page [LINK_QUEUE_DEPTH];
  logic                          tail_valid;
  page_t                         tail_page;
  page_t                         tail_next;
  logic                          link_read;
  page_t                         link_read_page;
  record_t                       link_record;

  logic                          writer_free;
  page_t                         writer_free_page;
  logic                          writer_free_ready;
  logic                          reader_free;
  page_t                         reader_free_page;
  logic                          reader_free_ready;
  logic                          fetcher_free;
  page_t                         fetcher_free_page;
  logic                          fetcher_free_ready;
  logic                          end_free;
  page_t                         end_free_page;
  logic                          reserve;
  logic [8:0]                    reserve_pages;
  logic                          unreserve;
  logic [8:0]                    unreserve_pages;
  logic [9:0]                    unreserved;

  logic                          writer_open;
  page_t                         writer_open_page;

  logic                          walk_push;
  walk_t                         walk_entry;
  logic [WALK_DEPTH-1:0]         walk_valid;
  walk_t                         walk_queue [WALK_DEPTH];
  logic                          progress_valid;
  ctx_t                          progress_ctx;
  logic [LIMIT_PACKETS_BITS-1:0] progress_packets;
  logic [LIMIT_BYTES_BITS-1:0]   progress_bytes;
  logic [1:0]                    end_valid;
  ctx_t                          end_ctx     [2];
  page_t                         end_page;
  logic [LIMIT_PACKETS_BITS-1:0] end_packets [2];
  logic [LIMIT_BYTES_BITS-1:0]   end_bytes   [2];
  logic                          end_request;
  logic                          end_accept;
  logic                          end_done;

  logic                          beat_valid;
  logic [META_BITS-1:0]          beat_meta;
  logic [3:0]                    egress_held;
  logic                          issue_valid;
  logic [9:0]                    issue_beats;

  logic                          build_valid;
  logic [DDN_BITS-1:0]           build_record;
  logic                          build_room;
  logic                          set_first;
  logic                          set_expired;
  logic                          set_release;
  logic                          set_discard;
  ctx_t                          set_ctx;
  logic                          notify_request;
  ctx_t                          notify_ctx;
  logic                          notify_first;
  logic                          notify_accept;
  logic [CONTEXTS-1:0]           notify_pending;
  ctx_t                          notify_lookup_ctx;

  logic [SLOT_BITS-1:0]          slot;
  logic                          arm_valid;
  logic [SLOT_BITS-1:0]          arm_slot;
  logic                          arm_set;
  logic [2:0]                    arm_count;
  logic                          arm_request;
  ctx_t                          arm_request_ctx;
  logic                          arm_accept;
  logic                          expire_request;
  ctx_t                          expire_ctx;
  logic [SLOT_BITS-1:0]          expire_slot;
  logic                          expire_accept;

  logic                          start_request;
  ctx_t                          start_ctx;
  logic                          start_discard;
  logic                          start_accept;
  ctx_t                          lookup_ctx;
  logic                          lookup_active;

  logic [2:0]                    stage_valid;
  op_t                           stage_op  [3];
  ctx_t                          stage_ctx [3];
  logic [1:0]                    operations_ahead;
  logic [1:0]                    arm_ahead;

  logic                          admitted_event;
  logic                          dropped_event;
  logic                          sent_event;
  logic                          freed_event;
  logic                          expired_event;
  logic                          malformed_event;
  logic                          rejected_event;

  logic                          ingress_busy;
  logic                          writer_busy;
  logic                          links_busy;
  logic                          walker_busy;
  logic                          egress_busy;
  logic                          notify_busy;
  logic                          timer_busy;
  logic                          flush_busy;
  logic                          pipeline_busy;

  // ==========================================================================
  // Ingress and page writer
  // ==========================================================================
  dbe_slice_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_meta           (in_meta),
    .in_limits         (in_limits),
    .in_ready_q        (in_ready_q),
    .ready_allowed     (rst_core_n),
    .init_done         (init_done),
    .hold              (hold),
    .admit_valid       (admit_valid),
    .admit_ctx         (admit_ctx),
    .admit_info        (admit_info),
    .admit_limits      (admit_limits),
    .slice_id          (slice_id),
    .assign_valid      (assign_valid),
    .assign_page_valid (first_offer),
    .assign_page       (first_page),
    .head_valid        (head_valid),
    .head_fresh        (head_fresh),
    .head_sop          (head_sop),
    .head_eop          (head_eop),
    .head_info         (head_info),
    .head_page_valid   (head_page_valid),
    .head_page         (head_page),
    .head_data         (head_data),
    .pop               (pop),
    .entry_open        (buffer_open),
    .entry_page        (buffer_open_page),
    .busy              (ingress_busy)
  );

  assign in_ready = in_ready_q;

  dbe_slice_writer u_writer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_fresh        (head_fresh),
    .head_sop          (head_sop),
    .head_eop          (head_eop),
    .head_info         (head_info),
    .head_page_valid   (head_page_valid),
    .head_page         (head_page),
    .head_data         (head_data),
    .pop               (pop),
    .first_offer       (first_offer),
    .first_page        (first_page),
    .page_request      (page_request),
    .page_prefer_not   (page_prefer_not),
    .page_offer        (page_offer),
    .page_offer_page   (page_offer_page),
    .page_take         (page_take),
    .reader_valid      (read_valid),
    .reader_bank       (read_bank),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .decision_valid    (decision_valid),
    .decision_seq      (decision_seq),
    .decision_admit    (decision_admit),
    .decision_zero     (decision_zero),
    .link_valid        (writer_link_valid),
    .link_page         (writer_link_page),
    .link_record       (writer_link_record),
    .link_next         (writer_link_next),
    .link_info         (writer_link_info),
    .link_space        (link_space),
    .link_pending      (link_pending),
    .link_pending_page (link_pending_page),
    .free_valid        (writer_free),
    .free_page         (writer_free_page),
    .free_ready        (writer_free_ready),
    .unreserve         (unreserve),
    .unreserve_pages   (unreserve_pages),
    .malformed_event   (malformed_event),
    .open_valid        (writer_open),
    .open_page         (writer_open_page),
    .busy              (writer_busy)
  );

  // ==========================================================================
  // Page store, links and free list
  // ==========================================================================
  dbe_slice_pages u_pages (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  dbe_slice_links u_links (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .read_valid    (link_read),
    .read_page     (link_read_page),
    .read_record   (link_record),
    .tail_valid    (tail_valid),
    .tail_page     (tail_page),
    .tail_next     (tail_next),
    .write_valid   (writer_link_valid),
    .write_page    (writer_link_page),
    .write_record  (writer_link_record),
    .write_next    (writer_link_next),
    .write_info    (writer_link_info),
    .queue_space   (link_space),
    .queue_pending (link_pending),
    .queue_pages   (link_pending_page),
    .busy          (links_busy)
  );

  dbe_slice_freelist u_freelist (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .init_active        (init_active),
    .init_index         (init_index),
    .writer_request     (page_request),
    .writer_avoid       (read_banks_soon),
    .writer_prefer_not  (page_prefer_not),
    .writer_offer       (page_offer),
    .writer_page        (page_offer_page),
    .writer_take        (page_take),
    .first_request      (first_request),
    .first_avoid        (read_banks_soon),
    .first_offer        (first_offer),
    .first_page         (first_page),
    .end_free           (end_free),
    .end_page           (end_free_page),
    .reader_free        (reader_free),
    .reader_page        (reader_free_page),
    .reader_free_ready  (reader_free_ready),
    .fetcher_free       (fetcher_free),
    .fetcher_page       (fetcher_free_page),
    .fetcher_free_ready (fetcher_free_ready),
    .writer_free        (writer_free),
    .writer_free_page   (writer_free_page),
    .writer_free_ready  (writer_free_ready),
    .reserve            (reserve),
    .reserve_pages      (reserve_pages),
    .unreserve          (unreserve),
    .unreserve_pages    (unreserve_pages),
    .unreserved         (unreserved)
  );

  // ==========================================================================
  // Descriptor pipeline
  // ==========================================================================
  dbe_slice_pipeline u_pipeline (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .init_active       (init_active),
    .init_index        (init_index),
    .admit_valid       (admit_valid),
    .admit_ctx         (admit_ctx),
    .admit_info        (admit_info),
    .admit_limits      (admit_limits),
    .end_request       (end_request),
    .end_ctx           (end_ctx),
    .end_page          (end_page),
    .end_packets       (end_packets),
    .end_bytes         (end_bytes),
    .end_valid         (end_valid),
    .end_accept        (end_accept),
    .end_done          (end_done),
    .notify_request    (notify_request),
    .notify_ctx        (notify_ctx),
    .notify_first      (notify_first),
    .notify_accept     (notify_accept),
    .start_request     (start_request),
    .start_ctx         (start_ctx),
    .start_discard     (start_discard),
    .start_accept      (start_accept),
    .expire_request    (expire_request),
    .expire_ctx        (expire_ctx),
    .expire_slot       (expire_slot),
    .expire_accept     (expire_accept),
    .arm_request       (arm_request),
    .arm_request_ctx   (arm_request_ctx),
    .arm_accept        (arm_accept),
    .hold              (hold),
    .first_request     (first_request),
    .first_offer       (first_offer),
    .first_page        (first_page),
    .assign_valid      (assign_valid),
    .lookup_ctx        (lookup_ctx),
    .lookup_active     (lookup_active),
    .progress_valid    (progress_valid),
    .progress_ctx      (progress_ctx),
    .progress_packets  (progress_packets),
    .progress_bytes    (progress_bytes),
    .notify_pending    (notify_pending[notify_lookup_ctx]),
    .notify_lookup_ctx (notify_lookup_ctx),
    .unreserved        (unreserved),
    .slot              (slot),
    .writer_open       (writer_open),
    .writer_open_page  (writer_open_page),
    .buffer_open       (buffer_open),
    .buffer_open_page  (buffer_open_page),
    .build_room        (build_room),
    .arm_count         (arm_count),
    .decision_valid    (decision_valid),
    .decision_seq      (decision_seq),
    .decision_admit    (decision_admit),
    .decision_zero     (decision_zero),
    .reserve           (reserve),
    .reserve_pages     (reserve_pages),
    .tail_valid        (tail_valid),
    .tail_page         (tail_page),
    .tail_next         (tail_next),
    .walk_push         (walk_push),
    .walk_entry        (walk_entry),
    .end_free          (end_free),
    .end_free_page     (end_free_page),
    .build_valid       (build_valid),
    .build_record      (build_record),
    .set_first         (set_first),
    .set_expired       (set_expired),
    .arm_valid         (arm_valid),
    .arm_slot          (arm_slot),
    .arm_set           (arm_set),
    .set_release       (set_release),
    .set_discard       (set_discard),
    .set_ctx           (set_ctx),
    .admitted_event    (admitted_event),
    .dropped_event     (dropped_event),
    .expired_event     (expired_event),
    .rejected_event    (rejected_event),
    .stage_valid       (stage_valid),
    .stage_op          (stage_op),
    .stage_ctx         (stage_ctx),
    .operations_ahead  (operations_ahead),
    .arm_ahead         (arm_ahead),
    .busy              (pipeline_busy)
  );

  // ==========================================================================
  // Walker and egress
  // ==========================================================================
  dbe_slice_walker u_walker (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .walk_push          (walk_push),
    .walk_entry         (walk_entry),
    .walk_valid         (walk_valid),
    .walk_queue         (walk_queue),
    .slice_id           (slice_id),
    .link_read          (link_read),
    .link_read_page     (link_read_page),
    .link_record        (link_record),
    .writer_open        (writer_open),
    .writer_open_page   (writer_open_page),
    .buffer_open        (buffer_open),
    .buffer_open_page   (buffer_open_page),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .read_banks_soon    (read_banks_soon),
    .egress_held        (egress_held),
    .issue_valid        (issue_valid),
    .issue_beats        (issue_beats),
    .beat_valid         (beat_valid),
    .beat_meta          (beat_meta),
    .reader_free        (reader_free),
    .reader_free_page   (reader_free_page),
    .reader_free_ready  (reader_free_ready),
    .fetcher_free       (fetcher_free),
    .fetcher_free_page  (fetcher_free_page),
    .fetcher_free_ready (fetcher_free_ready),
    .progress_valid     (progress_valid),
    .progress_ctx       (progress_ctx),
    .progress_packets   (progress_packets),
    .progress_bytes     (progress_bytes),
    .end_valid          (end_valid),
    .end_ctx            (end_ctx),
    .end_page           (end_page),
    .end_packets        (end_packets),
    .end_bytes          (end_bytes),
    .end_request        (end_request),
    .end_accept         (end_accept),
    .end_done           (end_done),
    .freed_event        (freed_event),
    .busy               (walker_busy)
  );

  dbe_slice_egress u_egress (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (read_data),
    .beat_meta   (beat_meta),
    .held        (egress_held),
    .issue_valid (issue_valid),
    .issue_beats (issue_beats),
    .out_offer   (out_offer),
    .out_beats   (out_beats),
    .out_grant   (out_grant),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_meta    (out_meta),
    .out_stall   (out_stall),
    .sent_event  (sent_event),
    .busy        (egress_busy)
  );

  // ==========================================================================
  // Notifications, timer wheel and commands
  // ==========================================================================
  dbe_slice_notify #(
    .CONTEXTS (CONTEXTS)
  ) u_notify (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .build_valid      (build_valid),
    .build_record     (build_record),
    .build_room       (build_room),
    .set_first        (set_first),
    .set_expired      (set_expired),
    .set_ctx          (set_ctx),
    .operations_ahead (operations_ahead),
    .request          (notify_request),
    .request_ctx      (notify_ctx),
    .request_first    (notify_first),
    .accept           (notify_accept),
    .pending          (notify_pending),
    .ntf_valid        (ntf_valid),
    .ntf_data         (ntf_data),
    .ntf_ready        (ntf_ready),
    .busy             (notify_busy)
  );

  dbe_slice_timer #(
    .CONTEXTS (CONTEXTS)
  ) u_timer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .init_active     (init_active),
    .init_index      (init_index),
    .tick            (tick),
    .slot            (slot),
    .arm_valid       (arm_valid),
    .arm_ctx         (set_ctx),
    .arm_slot        (arm_slot),
    .arm_set         (arm_set),
    .arm_count       (arm_count),
    .arm_ahead       (arm_ahead),
    .arm_request     (arm_request),
    .arm_request_ctx (arm_request_ctx),
    .arm_accept      (arm_accept),
    .expire_request  (expire_request),
    .expire_ctx      (expire_ctx),
    .expire_slot     (expire_slot),
    .expire_accept   (expire_accept),
    .busy            (timer_busy)
  );

  dbe_slice_flush #(
    .CONTEXTS (CONTEXTS)
  ) u_flush (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .ready_allowed  (rst_core_n),
    .init_done      (init_done),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready_q    (cmd_ready_q),
    .stage_valid    (stage_valid),
    .stage_op       (stage_op),
    .stage_ctx      (stage_ctx),
    .walk_valid     (walk_valid),
    .walk_queue     (walk_queue),
    .end_valid      (end_valid),
    .end_ctx        (end_ctx),
    .notify_pending (notify_pending),
    .set_discard    (set_discard),
    .set_release    (set_release),
    .set_ctx        (set_ctx),
    .lookup_ctx     (lookup_ctx),
    .lookup_active  (lookup_active),
    .start_request  (start_request),
    .start_ctx      (start_ctx),
    .start_discard  (start_discard),
    .start_accept   (start_accept),
    .busy           (flush_busy)
  );

  assign cmd_ready = cmd_ready_q;

  // ==========================================================================
  // Events and busy
  // ==========================================================================
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      evt  <= '0;
      busy <= 1'b1;
    end else begin
      evt[EVENT_ADMITTED]  <= admitted_event;
      evt[EVENT_DROPPED]   <= dropped_event;
      evt[EVENT_SENT]      <= sent_event;
      evt[EVENT_FREED]     <= freed_event;
      evt[EVENT_NOTIFIED]  <= build_valid;
      evt[EVENT_EXPIRED]   <= expired_event;
      evt[EVENT_MALFORMED] <= malformed_event;
      evt[EVENT_REJECTED]  <= rejected_event;
      busy <= init_active | ingress_busy | writer_busy | links_busy | walker_busy | egress_busy
            | notify_busy | timer_busy | flush_busy | pipeline_busy;
    end
  end

endmodule
