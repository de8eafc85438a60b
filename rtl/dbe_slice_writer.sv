// ----------------------------------------------------------------------------
// dbe_slice_writer.sv : page writer, packet close and retire
// ----------------------------------------------------------------------------

module dbe_slice_writer
  import dbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // head of the input buffer
  input  logic                  head_valid,
  input  logic                  head_fresh,
  input  logic                  head_sop,
  input  logic                  head_eop,
  input  packet_info_t          head_info,
  input  logic                  head_page_valid,
  input  page_t                 head_page,
  input  logic [DATA_BITS-1:0]  head_data,
  output logic                  pop,

  // first page taken in S1, used when the head arrived last cycle
  input  logic                  first_offer,
  input  page_t                 first_page,

  // next page
  output logic                  page_request,
  output logic [BANKS-1:0]      page_prefer_not,
  input  logic                  page_offer,
  input  page_t                 page_offer_page,
  output logic                  page_take,

  // read of the walker in this cycle
  input  logic                  reader_valid,
  input  logic [BANK_BITS-1:0]  reader_bank,

  // page store write
  output logic                  write_valid,
  output logic [BANK_BITS-1:0]  write_bank,
  output logic [7:0]            write_address,
  output logic [DATA_BITS-1:0]  write_data,

  // admission decisions from S3
  input  logic                  decision_valid,
  input  logic [SEQ_BITS-1:0]   decision_seq,
  input  logic                  decision_admit,
  input  logic                  decision_zero,

  // record writes
  output logic                  link_valid  [2],
  output page_t                 link_page   [2],
  output record_t               link_record [2],
  output logic                  link_next   [2],
  output logic                  link_info   [2],
  input  logic [2:0]            link_space,
  input  logic [LINK_QUEUE_DEPTH-1:0] link_pending,
  input  page_t                 link_pending_page [LINK_QUEUE_DEPTH],

  // retire
  output logic                  free_valid,
  output page_t                 free_page,
  input  logic                  free_ready,
  output logic                  unreserve,
  output logic [8:0]            unreserve_pages,
  output logic                  malformed_event,

  // packet still being written
  output logic                  open_valid,
  output page_t                 open_page,

  output logic                  busy
);

  localparam int CLOSE_DEPTH = 4;

  // ==========================================================================
  // Decisions by packet sequence number
  // ==========================================================================
  logic [(1<<SEQ_BITS)-1:0] decided;
  logic [(1<<SEQ_BITS)-1:0] admitted;
  logic [(1<<SEQ_BITS)-1:0] zero_length;
  logic                     retire_done;
  logic [SEQ_BITS-1:0]      retire_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= '0;
    end else begin
      for (int i = 0; i < (1 << SEQ_BITS); i++) begin
        if (decision_valid && decision_seq == SEQ_BITS'(i)) begin
          decided[i] <= 1'b1;
        end else if (retire_done && retire_seq == SEQ_BITS'(i)) begin
          decided[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      admitted[decision_seq]    <= decision_admit;
      zero_length[decision_seq] <= decision_zero;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================
  logic                        active;
  logic                        skip;
  logic [SEQ_BITS-1:0]         seq;
  logic [SEQ_BITS-1:0]         next_seq;
  page_t                       first;
  page_t                       second;
  logic                        second_valid;
  page_t                       page;
  logic [9:0]                  beats;
  logic [9:0]                  expected;
  logic [8:0]                  reserved;
  logic [8:0]                  used;
  packet_info_t                info;

  logic                        dropped;
  logic                        known;

  assign known   = decided[seq];
  assign dropped = decided[seq] & ~admitted[seq];

  // ==========================================================================
  // Close queue toward retire
  // ==========================================================================
  logic [CLOSE_DEPTH-1:0] close_valid;
  logic [SEQ_BITS-1:0]    close_seq          [CLOSE_DEPTH];
  logic                   close_first_valid  [CLOSE_DEPTH];
  page_t                  close_first        [CLOSE_DEPTH];
  logic                   close_second_valid [CLOSE_DEPTH];
  page_t                  close_second       [CLOSE_DEPTH];
  logic [8:0]             close_unused       [CLOSE_DEPTH];
  logic                   close_malformed    [CLOSE_DEPTH];
  logic [1:0]             close_read;
  logic [1:0]             close_write;
  logic                   close_full;

  assign close_full = close_valid[close_write];

  // ==========================================================================
  // Beat handling
  // ==========================================================================
  logic                 start;
  logic                 start_page_valid;
  page_t                start_page;
  logic [9:0]           start_expected;
  logic [8:0]           start_reserved;
  logic                 start_skip;
  logic                 new_page;
  page_t                target;
  logic                 conflict;
  logic                 stall;
  logic                 writing;
  logic                 closing;
  logic                 close_malformed_now;
  logic                 late;
  logic                 drop_now;
  logic                 push_close;
  logic [9:0]           beat_index;
  logic [2:0]           link_need;

  assign start            = head_valid & head_sop;
  assign start_page_valid = head_fresh ? first_offer : head_page_valid;
  assign start_page       = head_fresh ? first_page : head_page;
  assign start_expected   = 10'((15'(head_info.length) + 15'd31) >> 5);
  assign start_reserved   = 9'((15'(head_info.length) + 15'd63) >> 6);
  assign start_skip       = ~start_page_valid | (head_info.length == '0)
                          | (decided[next_seq] & ~admitted[next_seq]);

  assign beat_index = start ? 10'd0 : beats;
  assign drop_now   = ~start & active & dropped;
  assign new_page   = ~start & active & ~dropped & ~beat_index[0];
  assign writing    = start ? ~start_skip : (active & ~dropped);
  assign target     = start ? start_page : (new_page ? page_offer_page : page);
  assign conflict   = writing & reader_valid & (reader_bank == target[PAGE_BITS-1 -: BANK_BITS]);

  assign page_request    = head_valid & new_page;
  assign page_prefer_not = BANKS'(1) << page[PAGE_BITS-1 -: BANK_BITS];

  // Closing: end of packet, or the reserved beats are all in
  always_comb begin
    closing             = 1'b0;
    close_malformed_now = 1'b0;
    late                = 1'b0;
    if (start && !start_skip) begin
      closing             = head_eop | (start_expected == 10'd1);
      close_malformed_now = head_eop ^ (start_expected == 10'd1);
      late                = ~head_eop & (start_expected == 10'd1);
    end else if (writing) begin
      closing             = head_eop | (beat_index + 10'd1 == expected);
      close_malformed_now = head_eop ^ (beat_index + 10'd1 == expected);
      late                = ~head_eop & (beat_index + 10'd1 == expected);
    end
  end

  assign push_close = (start & (start_skip | closing)) | drop_now | (~start & writing & closing);
  assign link_need  = 3'(new_page & (beat_index >= 10'd4)) + 3'(closing);

  always_comb begin
    stall = 1'b0;
    if (conflict) begin
      stall = 1'b1;
    end
    if (writing && link_space < link_need) begin
      stall = 1'b1;
    end
    if (push_close && close_full) begin
      stall = 1'b1;
    end
    if (new_page && (!page_offer || (!known && second_valid))) begin
      stall = 1'b1;
    end
  end

  assign pop       = head_valid & ~stall;
  assign page_take = pop & new_page;

  assign write_valid   = pop & writing;
  assign write_bank    = target[PAGE_BITS-1 -: BANK_BITS];
  assign write_address = {target[INDEX_BITS-1:0], beat_index[0]};
  assign write_data    = head_data;

  // ==========================================================================
  // Record writes: link of the previous page, and the first page at close
  // ==========================================================================
  logic [8:0] used_now;
  page_t      second_now;
  logic       second_valid_now;

  assign used_now         = start ? 9'd1 : used + 9'(new_page);
  assign second_valid_now = ~start & (second_valid | (new_page & (beat_index == 10'd2)));
  assign second_now       = (new_page && beat_index == 10'd2) ? page_offer_page : second;

  always_comb begin
    record_t      closed;
    packet_info_t source;
    source         = start ? head_info : info;
    closed.profile = source.profile;
    closed.flow    = source.flow;
    closed.length  = source.length;
    closed.next_packet = '0;
    closed.next    = second_now;
    if (close_malformed_now) begin
      closed.length = '0;
      closed.flow   = META_FLOW_BITS'({used_now, source.length});
    end
    link_valid[0]  = pop & new_page & (beat_index >= 10'd4);
    link_page[0]   = page;
    link_record[0] = '0;
    link_record[0].next = page_offer_page;
    link_next[0]   = 1'b1;
    link_info[0]   = 1'b0;
    link_valid[1]  = pop & writing & closing;
    link_page[1]   = start ? start_page : first;
    link_record[1] = closed;
    link_next[1]   = second_valid_now;
    link_info[1]   = 1'b1;
  end

  // ==========================================================================
  // State update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      skip         <= 1'b0;
      seq          <= '0;
      next_seq     <= '0;
      second_valid <= 1'b0;
      beats        <= '0;
      used         <= '0;
    end else if (pop) begin
      if (start) begin
        seq          <= next_seq;
        next_seq     <= next_seq + 1'b1;
        active       <= ~start_skip & ~closing;
        skip         <= (start_skip & ~head_eop) | late;
        second_valid <= 1'b0;
        beats        <= 10'd1;
        used         <= 9'd1;
      end else if (skip || !active) begin
        skip <= skip & ~head_eop;
      end else if (drop_now) begin
        active <= 1'b0;
        skip   <= ~head_eop;
      end else begin
        active       <= ~closing;
        skip         <= late;
        beats        <= beat_index + 10'd1;
        used         <= used_now;
        second_valid <= second_valid_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (start) begin
        first    <= start_page;
        page     <= start_page;
        expected <= start_expected;
        reserved <= start_reserved;
        info     <= head_info;
      end else if (new_page) begin
        page <= page_offer_page;
        if (beat_index == 10'd2) begin
          second <= page_offer_page;
        end
      end
    end
  end

  assign open_valid = active;
  assign open_page  = first;

  // ==========================================================================
  // Close queue
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= '0;
      close_write <= '0;
    end else begin
      if (pop && push_close) begin
        close_valid[close_write] <= 1'b1;
        close_write              <= close_write + 1'b1;
      end
      if (retire_done) begin
        close_valid[close_read] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && push_close) begin
      if (start) begin
        close_seq[close_write]          <= next_seq;
        close_first_valid[close_write]  <= start_page_valid;
        close_first[close_write]        <= start_page;
        close_second_valid[close_write] <= 1'b0;
        close_unused[close_write]       <= start_reserved - 9'd1;
        close_malformed[close_write]    <= close_malformed_now;
      end else begin
        close_seq[close_write]          <= seq;
        close_first_valid[close_write]  <= 1'b1;
        close_first[close_write]        <= first;
        close_second_valid[close_write] <= second_valid_now;
        close_second[close_write]       <= second_now;
        close_unused[close_write]       <= reserved - used_now;
        close_malformed[close_write]    <= close_malformed_now;
      end
    end
  end

  // ==========================================================================
  // Retire: return a dropped packet's pages, or the unused reservation
  // ==========================================================================
  logic retire_ready;
  logic retire_admitted;
  logic retire_second;
  logic retire_blocked;
  page_t retire_page;

  assign retire_seq      = close_seq[close_read];
  assign retire_ready    = close_valid[close_read] & decided[retire_seq];
  assign retire_admitted = admitted[retire_seq];
  assign retire_page     = retire_second ? close_second[close_read] : close_first[close_read];

  // A queued record write must reach its macro before the page can be reused
  always_comb begin
    retire_blocked = 1'b0;
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      if (link_pending[i] && link_pending_page[i] == retire_page) begin
        retire_blocked = 1'b1;
      end
    end
  end

  always_comb begin
    free_valid      = 1'b0;
    free_page       = retire_page;
    retire_done     = 1'b0;
    unreserve       = 1'b0;
    unreserve_pages = close_unused[close_read];
    malformed_event = 1'b0;
    if (retire_ready) begin
      if (retire_admitted) begin
        retire_done     = 1'b1;
        unreserve       = close_unused[close_read] != '0;
        malformed_event = close_malformed[close_read];
      end else if (!retire_second && !close_first_valid[close_read]) begin
        retire_done     = 1'b1;
        malformed_event = zero_length[retire_seq];
      end else if (free_ready && !retire_blocked) begin
        free_valid      = 1'b1;
        retire_done     = retire_second | ~close_second_valid[close_read];
        malformed_event = retire_done & zero_length[retire_seq];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_read    <= '0;
      retire_second <= 1'b0;
    end else begin
      if (retire_done) begin
        close_read    <= close_read + 1'b1;
        retire_second <= 1'b0;
      end else if (free_valid) begin
        retire_second <= 1'b1;
      end
    end
  end

  assign busy = active | skip | (|close_valid) | (|decided);

endmodule
