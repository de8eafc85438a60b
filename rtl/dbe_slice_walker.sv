// ----------------------------------------------------------------------------
// dbe_slice_walker.sv : walk queue, link fetcher and page reader
// ----------------------------------------------------------------------------

module dbe_slice_walker
  import dbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // walks started in S3
  input  logic                   walk_push,
  input  walk_t                  walk_entry,
  output logic [WALK_DEPTH-1:0]  walk_valid,
  output walk_t                  walk_queue [WALK_DEPTH],

  // link records
  output logic                   link_read,
  output page_t                  link_read_page,
  input  record_t                link_record,

  input  logic [2:0]             slice_id,

  // first pages of packets not yet closed
  input  logic                   writer_open,
  input  page_t                  writer_open_page,
  input  logic [INPUT_DEPTH-1:0] buffer_open,
  input  page_t                  buffer_open_page [INPUT_DEPTH],

  // page store reads
  output logic                   read_valid,
  output logic [BANK_BITS-1:0]   read_bank,
  output logic [7:0]             read_address,
  output logic [BANKS-1:0]       read_banks_soon,

  // beats toward the egress FIFO, one cycle after the read
  input  logic [3:0]             egress_held,
  output logic                   issue_valid,
  output logic [9:0]             issue_beats,
  output logic                   beat_valid,
  output logic [META_BITS-1:0]   beat_meta,

  // freed pages
  output logic                   reader_free,
  output page_t                  reader_free_page,
  input  logic                   reader_free_ready,
  output logic                   fetcher_free,
  output page_t                  fetcher_free_page,
  input  logic                   fetcher_free_ready,

  // progress of the walk, and of the walk waiting for its end operation
  output logic                   progress_valid,
  output ctx_t                   progress_ctx,
  output logic [LIMIT_PACKETS_BITS-1:0] progress_packets,
  output logic [LIMIT_BYTES_BITS-1:0]   progress_bytes,
  output logic [1:0]             end_valid,
  output ctx_t                   end_ctx     [2],
  output page_t                  end_page,
  output logic [LIMIT_PACKETS_BITS-1:0] end_packets [2],
  output logic [LIMIT_BYTES_BITS-1:0]   end_bytes   [2],
  output logic                   end_request,
  input  logic                   end_accept,
  input  logic                   end_done,

  output logic                   freed_event,
  output logic                   busy
);

  // ==========================================================================
  // Walk queue, entry 0 is the walk under processing
  // ==========================================================================
  logic walk_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= '0;
    end else begin
      logic [WALK_DEPTH-1:0] valid;
      walk_t                 entry [WALK_DEPTH];
      valid = walk_valid;
      entry = walk_queue;
      if (walk_pop) begin
        for (int i = 0; i < WALK_DEPTH - 1; i++) begin
          valid[i] = valid[i+1];
          entry[i] = entry[i+1];
        end
        valid[WALK_DEPTH-1] = 1'b0;
      end
      if (walk_push) begin
        for (int i = WALK_DEPTH - 1; i >= 0; i--) begin
          if (!valid[i] && (i == 0 || valid[i-1])) begin
            valid[i] = 1'b1;
            entry[i] = walk_entry;
          end
        end
      end
      walk_valid <= valid;
      walk_queue <= entry;
    end
  end

  // ==========================================================================
  // Open check: a packet is read only after its close is recorded
  // ==========================================================================
  function automatic logic is_open(input page_t candidate);
    is_open = writer_open & (writer_open_page == candidate);
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      if (buffer_open[i] && buffer_open_page[i] == candidate) begin
        is_open = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Record fields of a first page
  // ==========================================================================
  function automatic logic malformed_of(input record_t record);
    malformed_of = record.length == '0;
  endfunction

  function automatic logic [8:0] pages_of(input record_t record);
    if (malformed_of(record)) begin
      pages_of = record.flow[META_LENGTH_BITS +: 9];
    end else begin
      pages_of = 9'((15'(record.length) + 15'd63) >> 6);
    end
  endfunction

  function automatic logic [META_LENGTH_BITS-1:0] length_of(input record_t record);
    length_of = malformed_of(record) ? record.flow[META_LENGTH_BITS-1:0] : record.length;
  endfunction

  // ==========================================================================
  // Link fetch: one hop per cycle along the chain of the issuing walk
  // ==========================================================================
  typedef struct packed {
    page_t      page;
    logic       first;
    logic       skip;
    logic [8:0] left;
    page_t      next_packet;
    page_t      packet;
  } fetch_t;

  logic [2:0]  issue_select;
  logic        issue_active;
  walk_t       issue_walk;
  walk_t       following_walk;
  logic        following_valid;
  logic        pending_valid;
  fetch_t      pending;

  logic        fetch_valid;
  fetch_t      fetch;
  logic        fetch_valid_q;
  fetch_t      fetch_q;

  logic        current_valid;
  fetch_t      current;
  logic [8:0]  current_pages;
  record_t     current_record;

  logic [2:0]  task_count;
  logic        room;
  logic        flush;
  logic [8:0]  chain_pages;
  page_t       chain_next_packet;
  page_t       chain_packet;
  logic        more;
  fetch_t      hop;
  logic        hop_valid;
  logic        hop_go;
  logic        pending_go;
  logic        walk_issued;

  assign issue_walk      = walk_queue[issue_select[1:0]];
  assign following_walk  = walk_queue[2'(issue_select + 3'd1)];
  assign following_valid = (issue_select < 3'(WALK_DEPTH - 1)) & walk_valid[2'(issue_select + 3'd1)];

  assign room = (3'(task_count) + 3'(fetch_valid_q) + 3'(current_valid)) < 3'(TASK_DEPTH);

  // The record on the macro output decides the next page in the same cycle
  assign chain_pages       = fetch_q.first ? pages_of(link_record) : fetch_q.left;
  assign chain_next_packet = fetch_q.first ? link_record.next_packet : fetch_q.next_packet;
  assign chain_packet      = fetch_q.first ? fetch_q.page : fetch_q.packet;

  always_comb begin
    hop             = '0;
    hop.next_packet = chain_next_packet;
    hop.packet      = chain_packet;
    more            = 1'b1;
    if (fetch_q.skip) begin
      hop.page  = link_record.next_packet;
      hop.first = 1'b1;
    end else if (chain_pages > 9'd1) begin
      hop.page = link_record.next;
      hop.left = chain_pages - 9'd1;
    end else begin
      hop.page  = chain_next_packet;
      hop.first = 1'b1;
      more      = chain_packet != issue_walk.last;
    end
  end

  assign hop_valid   = fetch_valid_q & issue_active & ~pending_valid & ~flush;
  assign walk_issued = hop_valid & ~more;
  always_comb begin
    hop_go     = hop_valid & more & room & ~(hop.first & is_open(hop.page));
    pending_go = pending_valid & issue_active & ~flush & room & ~(pending.first & is_open(pending.page));
  end

  assign fetch_valid    = pending_go | hop_go;
  assign fetch          = pending_go ? pending : hop;
  assign link_read      = fetch_valid;
  assign link_read_page = fetch.page;

  // ==========================================================================
  // Processing of the registered record, in walk order
  // ==========================================================================
  logic                          end_full;
  logic                          reader_end;

  walk_t                         walk;
  logic                          send_mode;
  packet_info_t                  packet;
  logic [META_LENGTH_BITS-1:0]   packet_length;
  logic [9:0]                    beats_left;
  logic [LIMIT_PACKETS_BITS-1:0] walk_packets;
  logic [LIMIT_BYTES_BITS-1:0]   walk_bytes;

  logic                          skip_page;
  logic                          first_page;
  logic                          first_send;
  logic                          page_send;
  logic                          page_free;
  logic                          page_last_of_packet;
  page_t                         packet_first;
  logic                          walk_end;
  logic                          keep_for_end;
  logic                          releasing;
  logic                          current_stall;
  logic                          current_go;
  logic                          task_push;
  logic [9:0]                    beats_now;
  packet_info_t                  packet_now;
  logic [META_LENGTH_BITS-1:0]   length_now;

  assign walk       = walk_queue[0];
  assign releasing  = ~walk.discard & ~walk.single;
  assign skip_page  = current.skip;
  assign first_page = current.first & ~current.skip;
  assign first_send = ~walk.discard & ~malformed_of(current_record);

  always_comb begin
    packet_now         = packet;
    packet_now.profile = current_record.profile;
    packet_now.flow    = current_record.flow;
    packet_now.length  = current_record.length;
    packet_now.slice   = slice_id;
    if (!first_page) begin
      packet_now = packet;
    end
  end

  assign beats_now  = first_page ? 10'((15'(current_record.length) + 15'd31) >> 5) : beats_left;
  assign length_now = first_page ? length_of(current_record) : packet_length;

  assign page_send           = ~skip_page & (first_page ? first_send : send_mode);
  assign page_last_of_packet = ~skip_page & (current_pages == 9'd1);
  assign packet_first        = current.first ? current.page : current.packet;
  assign walk_end            = page_last_of_packet & (packet_first == walk.last);
  assign keep_for_end        = releasing & (current.page == walk.last);
  assign page_free           = ~page_send & ~keep_for_end;

  always_comb begin
    current_stall = 1'b0;
    if (page_free && !fetcher_free_ready) begin
      current_stall = 1'b1;
    end
    if (walk_end && releasing && end_full) begin
      current_stall = 1'b1;
    end
  end

  assign current_go = current_valid & walk_valid[0] & ~current_stall;
  assign flush      = current_valid & walk_valid[0] & current_stall;
  assign task_push  = current_go & page_send;
  assign walk_pop   = current_go & walk_end;

  assign fetcher_free      = current_go & page_free;
  assign fetcher_free_page = current.page;
  assign freed_event       = current_go & first_page & ~first_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select  <= '0;
      issue_active  <= 1'b0;
      pending_valid <= 1'b0;
      fetch_valid_q <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      logic [2:0] select;
      select        = issue_select;
      fetch_valid_q <= fetch_valid & ~flush;
      current_valid <= fetch_valid_q & ~flush;
      if (flush) begin
        select        = '0;
        issue_active  <= 1'b1;
        pending_valid <= 1'b1;
        pending       <= current;
      end else if (walk_issued) begin
        select        = select + 3'd1;
        issue_active  <= following_valid;
        pending_valid <= following_valid;
        pending       <= '{page: following_walk.first, first: 1'b1, skip: following_walk.resume,
                           left: '0, next_packet: '0, packet: following_walk.first};
      end else if (!issue_active) begin
        if (walk_valid[issue_select[1:0]] && issue_select < 3'(WALK_DEPTH)) begin
          issue_active  <= 1'b1;
          pending_valid <= 1'b1;
          pending       <= '{page: issue_walk.first, first: 1'b1, skip: issue_walk.resume,
                             left: '0, next_packet: '0, packet: issue_walk.first};
        end
      end else if (pending_go) begin
        pending_valid <= 1'b0;
      end else if (hop_valid && more && !hop_go) begin
        pending_valid <= 1'b1;
        pending       <= hop;
      end
      if (walk_pop && select != 3'd0) begin
        select = select - 3'd1;
      end
      issue_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      fetch_q <= fetch;
    end
    if (fetch_valid_q) begin
      current        <= fetch_q;
      current_pages  <= fetch_q.skip ? 9'd1 : chain_pages;
      current_record <= link_record;
    end
  end

  // ==========================================================================
  // Packet and walk progress
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_mode    <= 1'b0;
      beats_left   <= '0;
      walk_packets <= '0;
      walk_bytes   <= '0;
    end else if (current_go) begin
      beats_left <= beats_now - 10'd2;
      if (first_page) begin
        send_mode     <= first_send;
        packet        <= packet_now;
        packet_length <= length_now;
      end
      if (walk_end) begin
        walk_packets <= '0;
        walk_bytes   <= '0;
      end else if (page_last_of_packet) begin
        walk_packets <= walk_packets + 1'b1;
        walk_bytes   <= walk_bytes + LIMIT_BYTES_BITS'(length_now);
      end
    end
  end

  assign progress_valid   = walk_valid[0] & releasing;
  assign progress_ctx     = walk.ctx;
  assign progress_packets = walk_packets;
  assign progress_bytes   = walk_bytes;

  // ==========================================================================
  // End queue: finished release walks wait here for their end operation
  // ==========================================================================
  logic [1:0] end_needs_read;
  page_t      end_last [2];
  logic       end_issued;
  logic [2:0] ends_read;
  logic       end_push;
  logic       end_read_ok;

  assign end_full    = end_valid[1];
  assign end_push    = current_go & walk_end & releasing;
  assign end_read_ok = ~end_needs_read[0] | (ends_read != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid      <= '0;
      end_needs_read <= '0;
      end_issued     <= 1'b0;
      ends_read      <= '0;
    end else begin
      logic [1:0] valid;
      logic [1:0] needs;
      valid = end_valid;
      needs = end_needs_read;
      if (end_done) begin
        valid = {1'b0, valid[1]};
        needs = {1'b0, needs[1]};
      end
      if (end_push) begin
        if (!valid[0]) begin
          valid[0] = 1'b1;
          needs[0] = first_page ? first_send : send_mode;
        end else begin
          valid[1] = 1'b1;
          needs[1] = first_page ? first_send : send_mode;
        end
      end
      end_valid      <= valid;
      end_needs_read <= needs;
      if (end_done) begin
        end_issued <= 1'b0;
      end else if (end_accept) begin
        end_issued <= 1'b1;
      end
      ends_read <= ends_read + 3'(reader_end) - 3'(end_accept & end_needs_read[0]);
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] valid;
    valid = end_done ? {1'b0, end_valid[1]} : end_valid;
    if (end_done) begin
      end_ctx[0]     <= end_ctx[1];
      end_packets[0] <= end_packets[1];
      end_bytes[0]   <= end_bytes[1];
      end_last[0]    <= end_last[1];
    end
    if (end_push) begin
      end_ctx[valid[0]]     <= walk.ctx;
      end_packets[valid[0]] <= walk_packets + 1'b1;
      end_bytes[valid[0]]   <= walk_bytes + LIMIT_BYTES_BITS'(length_now);
      end_last[valid[0]]    <= walk.last;
    end
  end

  assign end_page    = end_last[0];
  assign end_request = end_valid[0] & ~end_issued & end_read_ok;

  // ==========================================================================
  // Task queue toward the reader
  // ==========================================================================
  localparam int TASK_PTR = $clog2(TASK_DEPTH);

  logic [TASK_DEPTH-1:0] task_valid;
  page_t                 task_page   [TASK_DEPTH];
  logic [TASK_DEPTH-1:0] task_two;
  logic [TASK_DEPTH-1:0] task_sop;
  logic [TASK_DEPTH-1:0] task_eop;
  logic [TASK_DEPTH-1:0] task_free;
  logic [TASK_DEPTH-1:0] task_end;
  ctx_t                  task_ctx    [TASK_DEPTH];
  packet_info_t          task_info   [TASK_DEPTH];
  logic [TASK_PTR-1:0]   task_read;
  logic [TASK_PTR-1:0]   task_write;
  logic                  task_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_valid <= '0;
      task_read  <= '0;
      task_write <= '0;
      task_count <= '0;
    end else begin
      if (task_push) begin
        task_valid[task_write] <= 1'b1;
        task_write             <= task_write + 1'b1;
      end
      if (task_pop) begin
        task_valid[task_read] <= 1'b0;
        task_read             <= task_read + 1'b1;
      end
      task_count <= task_count + 3'(task_push) - 3'(task_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (task_push) begin
      task_page[task_write] <= current.page;
      task_two[task_write]  <= beats_now > 10'd1;
      task_sop[task_write]  <= first_page;
      task_eop[task_write]  <= page_last_of_packet;
      task_free[task_write] <= ~keep_for_end;
      task_end[task_write]  <= keep_for_end;
      task_ctx[task_write]  <= walk.ctx;
      task_info[task_write] <= packet_now;
    end
  end

  // ==========================================================================
  // Page reader
  // ==========================================================================
  logic                  beat;
  logic                  head_valid;
  page_t                 head_page;
  logic                  head_last_beat;
  logic                  space;
  logic                  go;
  logic                  data_valid;
  logic [META_BITS-1:0]  read_meta;
  logic [META_BITS-1:0]  data_meta;
  logic [META_BITS-1:0]  meta_now;
  logic                  sop_now;
  logic                  eop_now;
  packet_info_t          head_info;

  assign head_valid     = task_valid[task_read];
  assign head_page      = task_page[task_read];
  assign head_info      = task_info[task_read];
  assign head_last_beat = beat | ~task_two[task_read];
  assign space          = (egress_held + 4'(read_valid) + 4'(data_valid)) < 4'(EGRESS_DEPTH);
  assign go             = head_valid & space & ~(head_last_beat & task_free[task_read] & ~reader_free_ready);
  assign task_pop       = go & head_last_beat;

  assign reader_free      = task_pop & task_free[task_read];
  assign reader_free_page = head_page;
  assign reader_end       = task_pop & task_end[task_read];

  assign sop_now = task_sop[task_read] & ~beat;
  assign eop_now = task_eop[task_read] & head_last_beat;

  always_comb begin
    meta_now = '0;
    meta_now[META_SOP] = sop_now;
    meta_now[META_EOP] = eop_now;
    if (eop_now) begin
      meta_now[META_EMPTY_LSB +: META_EMPTY_BITS] = META_EMPTY_BITS'(-head_info.length);
    end
    meta_now[META_CONTEXT_LSB +: META_CONTEXT_BITS] = {task_ctx[task_read], head_info.slice};
    meta_now[META_PROFILE_LSB +: META_PROFILE_BITS] = head_info.profile;
    meta_now[META_LENGTH_LSB +: META_LENGTH_BITS]   = head_info.length;
    meta_now[META_FLOW_LSB +: META_FLOW_BITS]       = head_info.flow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= go;
      data_valid <= read_valid;
      if (go) begin
        beat <= ~head_last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      read_bank    <= head_page[PAGE_BITS-1 -: BANK_BITS];
      read_address <= {head_page[INDEX_BITS-1:0], beat};
      read_meta    <= meta_now;
    end
    if (read_valid) begin
      data_meta <= read_meta;
    end
  end

  assign beat_valid = data_valid;
  assign beat_meta  = data_meta;

  // A packet can be offered once its first beat is read
  logic [META_LENGTH_BITS-1:0] read_length;

  assign read_length = read_meta[META_LENGTH_LSB +: META_LENGTH_BITS];
  assign issue_valid = read_valid & read_meta[META_SOP];
  assign issue_beats = 10'(read_length[META_LENGTH_BITS-1:5]) + 10'(read_length[4:0] != '0);

  // Banks the reader touches in this cycle and the next two
  always_comb begin
    read_banks_soon = '0;
    if (read_valid) begin
      read_banks_soon[read_bank] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      logic [TASK_PTR-1:0] index;
      index = task_read + TASK_PTR'(i);
      if (task_valid[index]) begin
        read_banks_soon[task_page[index][PAGE_BITS-1 -: BANK_BITS]] = 1'b1;
      end
    end
  end

  assign busy = (|walk_valid) | (|task_valid) | read_valid | data_valid | (|end_valid);

endmodule
