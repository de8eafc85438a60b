// ----------------------------------------------------------------------------
// dbe_slice_pipeline.sv : context table and descriptor pipeline
// ----------------------------------------------------------------------------

module dbe_slice_pipeline
  import dbe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          init_active,
  input  logic [INDEX_BITS-1:0]         init_index,

  // operations offered in S0
  input  logic                          admit_valid,
  input  ctx_t                          admit_ctx,
  input  packet_info_t                  admit_info,
  input  logic [LIMIT_BITS-1:0]         admit_limits,
  input  logic                          end_request,
  input  ctx_t                          end_ctx     [2],
  input  page_t                         end_page,
  input  logic [LIMIT_PACKETS_BITS-1:0] end_packets [2],
  input  logic [LIMIT_BYTES_BITS-1:0]   end_bytes   [2],
  input  logic [1:0]                    end_valid,
  output logic                          end_accept,
  output logic                          end_done,
  input  logic                          notify_request,
  input  ctx_t                          notify_ctx,
  input  logic                          notify_first,
  output logic                          notify_accept,
  input  logic                          start_request,
  input  ctx_t                          start_ctx,
  input  logic                          start_discard,
  output logic                          start_accept,
  input  logic                          expire_request,
  input  ctx_t                          expire_ctx,
  input  logic [SLOT_BITS-1:0]          expire_slot,
  output logic                          expire_accept,
  input  logic                          arm_request,
  input  ctx_t                          arm_request_ctx,
  output logic                          arm_accept,
  output logic                          hold,

  // S1: first page and the action lookup
  output logic                          first_request,
  input  logic                          first_offer,
  input  page_t                         first_page,
  output logic                          assign_valid,
  output ctx_t                          lookup_ctx,
  input  logic                          lookup_active,

  // S2: walker progress and pending records
  input  logic                          progress_valid,
  input  ctx_t                          progress_ctx,
  input  logic [LIMIT_PACKETS_BITS-1:0] progress_packets,
  input  logic [LIMIT_BYTES_BITS-1:0]   progress_bytes,
  input  logic                          notify_pending,
  output ctx_t                          notify_lookup_ctx,

  // S3: state of other units
  input  logic [9:0]                    unreserved,
  input  logic [SLOT_BITS-1:0]          slot,
  input  logic                          writer_open,
  input  page_t                         writer_open_page,
  input  logic [INPUT_DEPTH-1:0]        buffer_open,
  input  page_t                         buffer_open_page [INPUT_DEPTH],
  input  logic                          build_room,
  input  logic [2:0]                    arm_count,

  // S3 results
  output logic                          decision_valid,
  output logic [SEQ_BITS-1:0]           decision_seq,
  output logic                          decision_admit,
  output logic                          decision_zero,
  output logic                          reserve,
  output logic [8:0]                    reserve_pages,
  output logic                          tail_valid,
  output page_t                         tail_page,
  output page_t                         tail_next,
  output logic                          walk_push,
  output walk_t                         walk_entry,
  output logic                          end_free,
  output page_t                         end_free_page,
  output logic                          build_valid,
  output logic [DDN_BITS-1:0]           build_record,
  output logic                          set_first,
  output logic                          set_expired,
  output logic                          arm_valid,
  output logic [SLOT_BITS-1:0]          arm_slot,
  output logic                          arm_set,
  output logic                          set_release,
  output logic                          set_discard,
  output ctx_t                          set_ctx,

  output logic                          admitted_event,
  output logic                          dropped_event,
  output logic                          expired_event,
  output logic                          rejected_event,

  // operations in S1, S2 and S3
  output logic [2:0]                    stage_valid,
  output op_t                           stage_op  [3],
  output ctx_t                          stage_ctx [3],
  output logic [1:0]                    operations_ahead,
  output logic [1:0]                    arm_ahead,

  output logic                          busy
);

  localparam int HIGH_BITS = $bits(descriptor_t) - DESC_LOW_BITS;

  // ==========================================================================
  // S0: admission first, then the oldest kind of waiting operation
  // ==========================================================================
  logic                 s0_valid;
  op_t                  s0_op;
  ctx_t                 s0_ctx;
  logic                 any_request;
  logic [4:0]           wait_count;
  logic [SEQ_BITS-1:0]  seq;

  assign any_request = ~init_active
                     & (end_request | notify_request | start_request | expire_request | arm_request);

  always_comb begin
    end_accept    = 1'b0;
    notify_accept = 1'b0;
    start_accept  = 1'b0;
    expire_accept = 1'b0;
    arm_accept    = 1'b0;
    s0_valid      = 1'b0;
    s0_op         = OP_ADMIT;
    s0_ctx        = admit_ctx;
    if (admit_valid) begin
      s0_valid = 1'b1;
    end else if (!init_active) begin
      if (end_request) begin
        end_accept = 1'b1;
        s0_valid   = 1'b1;
        s0_op      = OP_END;
        s0_ctx     = end_ctx[0];
      end else if (notify_request) begin
        notify_accept = 1'b1;
        s0_valid      = 1'b1;
        s0_op         = OP_NOTIFY;
        s0_ctx        = notify_ctx;
      end else if (start_request) begin
        start_accept = 1'b1;
        s0_valid     = 1'b1;
        s0_op        = start_discard ? OP_DISCARD : OP_RELEASE;
        s0_ctx       = start_ctx;
      end else if (expire_request) begin
        expire_accept = 1'b1;
        s0_valid      = 1'b1;
        s0_op         = OP_EXPIRE;
        s0_ctx        = expire_ctx;
      end else if (arm_request) begin
        arm_accept = 1'b1;
        s0_valid   = 1'b1;
        s0_op      = OP_ARM;
        s0_ctx     = arm_request_ctx;
      end
    end
  end

  // Withhold one ingress credit after 16 cycles of waiting, so that a cycle
  // without a first beat reaches S0 five cycles later. A pending arm that
  // the arm queue can take withholds one every other cycle, which matches the
  // wheel's rate, so that the bitmap drains well inside one tick period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      hold       <= 1'b0;
    end else begin
      hold <= arm_request & admit_valid & ~hold;
      if (!any_request || !admit_valid) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 1'b1;
        if (wait_count == 5'(OP_WAIT_LIMIT - 1)) begin
          hold <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // S1: context-table read
  // ==========================================================================
  logic                          s1_valid;
  op_t                           s1_op;
  ctx_t                          s1_ctx;
  packet_info_t                  s1_info;
  logic [LIMIT_BITS-1:0]         s1_limits;
  logic [SEQ_BITS-1:0]           s1_seq;
  page_t                         s1_page;
  logic [SLOT_BITS-1:0]          s1_slot;
  logic                          s1_first;
  logic [8:0]                    s1_pages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      seq      <= '0;
    end else begin
      s1_valid <= s0_valid;
      if (admit_valid) begin
        seq <= seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_op     <= s0_op;
      s1_ctx    <= s0_ctx;
      s1_info   <= admit_info;
      s1_limits <= admit_limits;
      s1_seq    <= seq;
      s1_page   <= end_page;
      s1_slot   <= expire_slot;
      s1_first  <= notify_first;
      s1_pages  <= 9'((15'(admit_info.length) + 15'd63) >> 6);
    end
  end

  logic s1_admit;

  assign s1_admit      = s1_valid & (s1_op == OP_ADMIT);
  // A packet that cannot fit takes no first page, so that a full store does
  // not fill the free-list port with pages of dropped packets.
  assign first_request = s1_admit & (s1_info.length != '0) & (10'(s1_pages) <= unreserved);
  assign assign_valid  = s1_admit;
  assign lookup_ctx    = s1_ctx;

  // ==========================================================================
  // Context table: two words wide, two halves deep
  // ==========================================================================
  logic [63:0]  table_data [2][2];
  logic         write_low;
  logic         write_high;
  descriptor_t  next_desc;

  logic                  s3_valid;
  op_t                   s3_op;
  ctx_t                  s3_ctx;

  for (genvar deep = 0; deep < 2; deep++) begin : g_deep
    for (genvar wide = 0; wide < 2; wide++) begin : g_wide
      logic                  read_here;
      logic                  write_here;
      logic [INDEX_BITS-1:0] write_address;
      logic [63:0]           write_word;

      assign read_here = s1_valid & (s1_ctx[CTX_BITS-1] == 1'(deep));

      always_comb begin
        write_here    = 1'b0;
        write_address = s3_ctx[INDEX_BITS-1:0];
        write_word    = '0;
        if (init_active) begin
          write_here    = 1'b1;
          write_address = init_index;
        end else if (s3_valid && s3_ctx[CTX_BITS-1] == 1'(deep)) begin
          write_here = (wide == 0) ? write_low : write_high;
          write_word = (wide == 0) ? 64'(next_desc[DESC_LOW_BITS-1:0])
                                   : 64'(next_desc[$bits(descriptor_t)-1:DESC_LOW_BITS]);
        end
      end

      dbe_sram_regfile u_table (
        .clk           (clk),
        .read_enable   (read_here),
        .read_address  (s1_ctx[INDEX_BITS-1:0]),
        .read_data     (table_data[deep][wide]),
        .write_enable  (write_here),
        .write_address (write_address),
        .write_data    (write_word),
        .write_mask    ('1)
      );
    end
  end

  // ==========================================================================
  // S2: forwarded descriptor and limits net of walker progress
  // ==========================================================================
  logic                          s2_valid;
  op_t                           s2_op;
  ctx_t                          s2_ctx;
  packet_info_t                  s2_info;
  logic [LIMIT_BITS-1:0]         s2_limits;
  logic [SEQ_BITS-1:0]           s2_seq;
  page_t                         s2_page;
  logic [SLOT_BITS-1:0]          s2_slot;
  logic                          s2_first;
  logic [8:0]                    s2_pages;
  logic                          s2_page1_valid;
  page_t                         s2_page1;
  logic                          s2_active;
  logic                          s2_behind_s3;
  logic                          s2_behind_write;
  logic                          s2_notify_after;

  logic                          w_valid;
  descriptor_t                   w_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_op           <= s1_op;
      s2_ctx          <= s1_ctx;
      s2_info         <= s1_info;
      s2_limits       <= s1_limits;
      s2_seq          <= s1_seq;
      s2_page         <= s1_page;
      s2_slot         <= s1_slot;
      s2_first        <= s1_first;
      s2_pages        <= s1_pages;
      s2_page1_valid  <= first_request & first_offer;
      s2_page1        <= first_page;
      s2_active       <= lookup_active;
      s2_behind_s3    <= s2_valid & (s2_ctx == s1_ctx);
      s2_behind_write <= s3_valid & (s3_ctx == s1_ctx);
      // The generator clears a pending bit when S0 takes its notify
      // operation, and the record is built only in S3. A notify operation of
      // the same context one stage behind still counts as a waiting record.
      s2_notify_after <= notify_accept & (notify_ctx == s1_ctx);
    end
  end

  descriptor_t stored;
  descriptor_t forwarded;

  assign stored = descriptor_t'({table_data[s2_ctx[CTX_BITS-1]][1][HIGH_BITS-1:0],
                                 table_data[s2_ctx[CTX_BITS-1]][0][DESC_LOW_BITS-1:0]});

  always_comb begin
    if (s2_behind_s3 && s3_valid) begin
      forwarded = next_desc;
    end else if (s2_behind_write && w_valid) begin
      forwarded = w_desc;
    end else begin
      forwarded = stored;
    end
  end

  // An end operation in S3 is clearing its slot in this cycle, and its
  // result reaches this operation through the forward instead.
  logic                          progress_hit;
  logic [1:0]                    end_hit;
  logic [LIMIT_PACKETS_BITS-1:0] sent_packets;
  logic [LIMIT_BYTES_BITS-1:0]   sent_bytes;

  assign progress_hit = progress_valid & (progress_ctx == s2_ctx);
  assign end_hit[0]   = end_valid[0] & (end_ctx[0] == s2_ctx) & ~(s3_valid & (s3_op == OP_END));
  assign end_hit[1]   = end_valid[1] & (end_ctx[1] == s2_ctx);

  // A context is in at most one of these three places
  assign sent_packets = (progress_hit ? progress_packets : '0)
                      | (end_hit[0] ? end_packets[0] : '0)
                      | (end_hit[1] ? end_packets[1] : '0);
  assign sent_bytes   = (progress_hit ? progress_bytes : '0)
                      | (end_hit[0] ? end_bytes[0] : '0)
                      | (end_hit[1] ? end_bytes[1] : '0);

  assign notify_lookup_ctx = s2_ctx;

  // ==========================================================================
  // S3 registers
  // ==========================================================================
  descriptor_t                   desc;
  packet_info_t                  s3_info;
  logic [LIMIT_BITS-1:0]         s3_limits;
  logic [SEQ_BITS-1:0]           s3_seq;
  page_t                         s3_page;
  logic [SLOT_BITS-1:0]          s3_slot;
  logic                          s3_first;
  logic [8:0]                    s3_pages;
  logic                          s3_page1_valid;
  page_t                         s3_page1;
  logic                          s3_active;
  logic                          s3_blocked;
  logic [LIMIT_PACKETS_BITS:0]   packet_room;
  logic [LIMIT_BYTES_BITS:0]     byte_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      w_valid  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      w_valid  <= s3_valid;
    end
  end

  // An operation on a context with a record waiting, with one left waiting
  // by the operation ahead, or with the notify operation that builds it one
  // stage behind, is held in S3.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      desc           <= forwarded;
      s3_op          <= s2_op;
      s3_ctx         <= s2_ctx;
      s3_info        <= s2_info;
      s3_limits      <= s2_limits;
      s3_seq         <= s2_seq;
      s3_page        <= s2_page;
      s3_slot        <= s2_slot;
      s3_first       <= s2_first;
      s3_pages       <= s2_pages;
      s3_page1_valid <= s2_page1_valid;
      s3_page1       <= s2_page1;
      s3_active      <= s2_active;
      s3_blocked     <= notify_pending | s2_notify_after
                      | (s2_behind_s3 & s3_valid & ((s3_op == OP_ADMIT && set_first) || s3_op == OP_EXPIRE));
      packet_room    <= (LIMIT_PACKETS_BITS+1)'(s2_limits[LIMIT_PACKETS_LSB +: LIMIT_PACKETS_BITS])
                      + (LIMIT_PACKETS_BITS+1)'(sent_packets);
      byte_room      <= (LIMIT_BYTES_BITS+1)'(s2_limits[LIMIT_BYTES_LSB +: LIMIT_BYTES_BITS])
                      + (LIMIT_BYTES_BITS+1)'(sent_bytes);
    end
    if (s3_valid) begin
      w_desc <= next_desc;
    end
  end

  // ==========================================================================
  // S3: drop check and new descriptor
  // ==========================================================================
  function automatic logic is_open(input page_t candidate);
    is_open = writer_open & (writer_open_page == candidate);
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      if (buffer_open[i] && buffer_open_page[i] == candidate) begin
        is_open = 1'b1;
      end
    end
  endfunction

  function automatic logic [DDN_BITS-1:0] record_of(input logic [1:0] kind, input ctx_t owner,
                                                   input packet_info_t info, input logic [4:0] count);
    record_of = '0;
    record_of[DDN_TYPE_LSB +: 2]                 = kind;
    record_of[DDN_CONTEXT_LSB +: 11]             = {owner, info.slice};
    record_of[DDN_PROFILE_LSB +: 5]              = info.profile;
    record_of[DDN_LENGTH_LSB +: 14]              = info.length;
    record_of[DDN_FLOW_LSB +: 27]                = info.flow;
    record_of[DDN_PACKETS_LSB +: DDN_PACKETS_BITS] = count;
  endfunction

  descriptor_t            empty_desc;
  logic [1:0]             pages_behind;
  logic                   zero;
  logic                   fits;
  logic                   admit;
  logic                   joining;
  logic [SLOT_BITS-1:0]   expiry;
  logic                   notify_enable;
  logic                   arm_room;
  logic [4:0]             saturated;
  logic [1:0]             arms_behind;

  always_comb begin
    empty_desc          = desc;
    empty_desc.nonempty = 1'b0;
    empty_desc.packets  = '0;
    empty_desc.bytes    = '0;
    empty_desc.armed    = 1'b0;
  end

  assign pages_behind  = {1'b0, s2_valid && s2_op == OP_ADMIT && s2_page1_valid} + {1'b0, first_request};
  assign zero          = s3_info.length == '0;
  assign fits          = ({1'b0, desc.packets} < packet_room)
                       & ((17'(desc.bytes) + 17'(s3_info.length)) <= byte_room)
                       & ((10'(s3_pages) + 10'(pages_behind)) <= unreserved);
  assign admit         = ~zero & fits & s3_page1_valid;
  assign joining       = desc.nonempty;
  assign expiry        = s3_limits[LIMIT_EXPIRY_LSB +: LIMIT_EXPIRY_BITS];
  assign notify_enable = s3_limits[LIMIT_NOTIFY];
  assign arms_behind   = {1'b0, s1_valid && s1_op == OP_ARM} + {1'b0, s2_valid && s2_op == OP_ARM};
  assign arm_room      = (3'(arm_count) + 3'(arms_behind)) < 3'(ARM_DEPTH);
  assign saturated     = (desc.packets > 10'd31) ? 5'd31 : 5'(desc.packets);

  always_comb begin
    next_desc      = desc;
    write_low      = 1'b0;
    write_high     = 1'b0;
    decision_valid = 1'b0;
    decision_admit = admit;
    decision_zero  = zero;
    decision_seq   = s3_seq;
    reserve        = 1'b0;
    reserve_pages  = s3_pages;
    tail_valid     = 1'b0;
    tail_page      = desc.tail;
    tail_next      = s3_page1;
    walk_push      = 1'b0;
    walk_entry     = '0;
    walk_entry.ctx = s3_ctx;
    end_free       = 1'b0;
    end_free_page  = s3_page;
    end_done       = 1'b0;
    build_valid    = 1'b0;
    build_record   = record_of(DDN_EXPIRED, s3_ctx, desc.info, saturated);
    set_first      = 1'b0;
    set_expired    = 1'b0;
    arm_valid      = 1'b0;
    arm_slot       = desc.slot;
    arm_set        = 1'b0;
    set_release    = 1'b0;
    set_discard    = 1'b0;
    admitted_event = 1'b0;
    dropped_event  = 1'b0;
    expired_event  = 1'b0;
    rejected_event = 1'b0;
    if (s3_valid) begin
      case (s3_op)
        OP_ADMIT: begin
          decision_valid = 1'b1;
          admitted_event = admit;
          dropped_event  = ~admit;
          if (admit) begin
            reserve           = 1'b1;
            write_low         = 1'b1;
            next_desc.tail    = s3_page1;
            next_desc.packets = desc.packets + 1'b1;
            next_desc.bytes   = desc.bytes + LIMIT_BYTES_BITS'(s3_info.length);
            if (joining) begin
              tail_valid = 1'b1;
            end else begin
              write_high         = 1'b1;
              next_desc.nonempty = 1'b1;
              next_desc.head     = s3_page1;
              next_desc.packets  = 10'd1;
              next_desc.bytes    = LIMIT_BYTES_BITS'(s3_info.length);
              next_desc.info     = s3_info;
              next_desc.armed    = expiry != '0;
              next_desc.slot     = slot + expiry + 1'b1;
              arm_slot           = slot + expiry + 1'b1;
              build_record       = record_of(DDN_FIRST_PACKET, s3_ctx, s3_info, 5'd1);
              if (notify_enable) begin
                build_valid = build_room;
                set_first   = ~build_room;
              end
              if (expiry != '0) begin
                arm_valid = arm_room;
                arm_set   = ~arm_room;
              end
            end
          end
        end
        OP_RELEASE, OP_DISCARD: begin
          if (s3_blocked) begin
            set_release = s3_op == OP_RELEASE;
            set_discard = s3_op == OP_DISCARD;
          end else if (!desc.nonempty) begin
            rejected_event = 1'b1;
          end else begin
            walk_push        = 1'b1;
            walk_entry.first = desc.head;
            walk_entry.last  = desc.tail;
            if (s3_op == OP_DISCARD) begin
              walk_entry.discard = 1'b1;
              write_low          = 1'b1;
              next_desc          = empty_desc;
            end else if (desc.head == desc.tail && !is_open(desc.head)) begin
              walk_entry.single = 1'b1;
              write_low         = 1'b1;
              next_desc         = empty_desc;
            end
          end
        end
        OP_END: begin
          end_done  = 1'b1;
          write_low = 1'b1;
          if (desc.tail == s3_page) begin
            end_free  = 1'b1;
            next_desc = empty_desc;
          end else begin
            next_desc.packets  = desc.packets - end_packets[0];
            next_desc.bytes    = desc.bytes - end_bytes[0];
            next_desc.head     = s3_page;
            walk_push          = 1'b1;
            walk_entry.resume  = 1'b1;
            walk_entry.first   = s3_page;
            walk_entry.last    = desc.tail;
          end
        end
        OP_EXPIRE: begin
          if (desc.nonempty && desc.armed && desc.slot == s3_slot && !s3_active) begin
            write_low       = 1'b1;
            next_desc.armed = 1'b0;
            expired_event   = 1'b1;
            set_discard     = 1'b1;
            build_valid     = build_room & ~s3_blocked;
            set_expired     = ~build_room | s3_blocked;
          end
        end
        OP_NOTIFY: begin
          build_valid = 1'b1;
          if (s3_first) begin
            build_record = record_of(DDN_FIRST_PACKET, s3_ctx, desc.info, 5'd1);
          end
        end
        OP_ARM: begin
          arm_valid = desc.nonempty & desc.armed;
        end
        default: begin
        end
      endcase
    end
  end

  assign set_ctx = s3_ctx;

  // ==========================================================================
  // Operations in flight, for the units that reserve room for them
  // ==========================================================================
  assign stage_valid = {s3_valid, s2_valid, s1_valid};
  assign stage_op[0]  = s1_op;
  assign stage_op[1]  = s2_op;
  assign stage_op[2]  = s3_op;
  assign stage_ctx[0] = s1_ctx;
  assign stage_ctx[1] = s2_ctx;
  assign stage_ctx[2] = s3_ctx;

  always_comb begin
    operations_ahead = 2'(s1_valid) + 2'(s2_valid) + 2'(s3_valid);
    arm_ahead        = '0;
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[i] && (stage_op[i] == OP_ADMIT || stage_op[i] == OP_ARM)) begin
        arm_ahead = arm_ahead + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Contexts holding packets
  // ==========================================================================
  logic [CTX_BITS:0] nonempty_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_count <= '0;
    end else if (s3_valid && write_low) begin
      if (!desc.nonempty && next_desc.nonempty) begin
        nonempty_count <= nonempty_count + 1'b1;
      end else if (desc.nonempty && !next_desc.nonempty) begin
        nonempty_count <= nonempty_count - 1'b1;
      end
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | (nonempty_count != 0);

endmodule
