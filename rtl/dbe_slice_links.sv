// ----------------------------------------------------------------------------
// dbe_slice_links.sv : link records, write queue and walker bypass
// ----------------------------------------------------------------------------

module dbe_slice_links
  import dbe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // walker reads, record one cycle later
  input  logic       read_valid,
  input  page_t      read_page,
  output record_t    read_record,

  // tail link from the descriptor pipeline
  input  logic       tail_valid,
  input  page_t      tail_page,
  input  page_t      tail_next,

  // record writes of the page writer
  input  logic       write_valid  [2],
  input  page_t      write_page   [2],
  input  record_t    write_record [2],
  input  logic       write_next   [2],
  input  logic       write_info   [2],
  output logic [2:0] queue_space,
  output logic [LINK_QUEUE_DEPTH-1:0] queue_pending,
  output page_t      queue_pages [LINK_QUEUE_DEPTH],

  output logic       busy
);

  localparam int PTR_BITS = $clog2(LINK_QUEUE_DEPTH);

  // ==========================================================================
  // Tail link register, written ahead of the queue
  // ==========================================================================
  logic  link_valid;
  page_t link_page;
  page_t link_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= tail_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid) begin
      link_page <= tail_page;
      link_next <= tail_next;
    end
  end

  // ==========================================================================
  // Write queue of the page writer
  // ==========================================================================
  // Each macro writes the oldest entry of its own bank, so an entry blocked by
  // the tail link does not hold back the others. An in-order drain would lose
  // about one cycle in four to one-beat packets joining non-empty contexts.
  logic [LINK_QUEUE_DEPTH-1:0] queue_valid;
  page_t                       queue_page   [LINK_QUEUE_DEPTH];
  record_t                     queue_record [LINK_QUEUE_DEPTH];
  logic [LINK_QUEUE_DEPTH-1:0] queue_next;
  logic [LINK_QUEUE_DEPTH-1:0] queue_info;
  logic [LINK_QUEUE_DEPTH-1:0] queue_older [LINK_QUEUE_DEPTH];
  logic [LINK_QUEUE_DEPTH-1:0] drain;
  logic [LINK_QUEUE_DEPTH-1:0] free_slot;
  logic [PTR_BITS-1:0]         push_slot [2];
  logic [2:0]                  queue_count;

  function automatic logic [BANK_BITS-1:0] bank_of(input page_t page);
    bank_of = page[PAGE_BITS-1 -: BANK_BITS];
  endfunction

  // Drain: oldest entry of each bank, unless the tail link takes that macro
  always_comb begin
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      drain[i] = queue_valid[i]
               & ~(link_valid & (bank_of(link_page) == bank_of(queue_page[i])));
      for (int j = 0; j < LINK_QUEUE_DEPTH; j++) begin
        if (j != i && queue_valid[j] && queue_older[j][i]
            && bank_of(queue_page[j]) == bank_of(queue_page[i])) begin
          drain[i] = 1'b0;
        end
      end
    end
  end

  // Push: lowest free slots, counted before this cycle's drains
  always_comb begin
    free_slot    = ~queue_valid;
    push_slot[0] = '0;
    push_slot[1] = '0;
    for (int i = LINK_QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (free_slot[i]) begin
        push_slot[0] = PTR_BITS'(i);
      end
    end
    for (int i = LINK_QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (free_slot[i] && PTR_BITS'(i) != push_slot[0]) begin
        push_slot[1] = PTR_BITS'(i);
      end
    end
    queue_count = '0;
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  assign queue_space = 3'(LINK_QUEUE_DEPTH) - queue_count;

  logic [LINK_QUEUE_DEPTH-1:0] push_first;
  logic [LINK_QUEUE_DEPTH-1:0] push_second;

  // Write 0 takes the first free slot, write 1 the next free one
  always_comb begin
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      push_first[i]  = write_valid[0] & (push_slot[0] == PTR_BITS'(i));
      push_second[i] = write_valid[1] & ((write_valid[0] ? push_slot[1] : push_slot[0]) == PTR_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
        queue_older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
        if (push_first[i] || push_second[i]) begin
          queue_valid[i] <= 1'b1;
          for (int j = 0; j < LINK_QUEUE_DEPTH; j++) begin
            queue_older[i][j] <= 1'b0;
            queue_older[j][i] <= queue_valid[j] | (push_second[i] & push_first[j]);
          end
        end else if (drain[i]) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      if (push_first[i]) begin
        queue_page[i]   <= write_page[0];
        queue_record[i] <= write_record[0];
        queue_next[i]   <= write_next[0];
        queue_info[i]   <= write_info[0];
      end else if (push_second[i]) begin
        queue_page[i]   <= write_page[1];
        queue_record[i] <= write_record[1];
        queue_next[i]   <= write_next[1];
        queue_info[i]   <= write_info[1];
      end
    end
  end

  // ==========================================================================
  // Macros, one per bank
  // ==========================================================================
  localparam logic [63:0] NEXT_MASK   = 64'((64'd1 << PAGE_BITS) - 1);
  localparam logic [63:0] PACKET_MASK = NEXT_MASK << PAGE_BITS;
  localparam logic [63:0] INFO_MASK   = ~(NEXT_MASK | PACKET_MASK);

  logic [63:0]          bank_data [BANKS];
  logic [BANK_BITS-1:0] read_bank_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  bank_write;
    logic [INDEX_BITS-1:0] bank_address;
    logic [63:0]           bank_write_data;
    logic [63:0]           bank_write_mask;
    logic                  link_here;

    assign link_here = link_valid & (link_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(b));

    always_comb begin
      bank_write      = 1'b0;
      bank_address    = '0;
      bank_write_data = '0;
      bank_write_mask = '0;
      if (link_here) begin
        bank_write      = 1'b1;
        bank_address    = link_page[INDEX_BITS-1:0];
        bank_write_data = 64'(link_next) << PAGE_BITS;
        bank_write_mask = PACKET_MASK;
      end else begin
        for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
          if (drain[i] && bank_of(queue_page[i]) == BANK_BITS'(b)) begin
            bank_write      = 1'b1;
            bank_address    = queue_page[i][INDEX_BITS-1:0];
            bank_write_data = 64'(queue_record[i]);
            bank_write_mask = (queue_next[i] ? NEXT_MASK : 64'd0)
                            | (queue_info[i] ? INFO_MASK : 64'd0);
          end
        end
      end
    end

    dbe_sram_regfile u_links (
      .clk           (clk),
      .read_enable   (read_valid & (read_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(b))),
      .read_address  (read_page[INDEX_BITS-1:0]),
      .read_data     (bank_data[b]),
      .write_enable  (bank_write),
      .write_address (bank_address),
      .write_data    (bank_write_data),
      .write_mask    (bank_write_mask)
    );
  end

  // ==========================================================================
  // Bypass of writes still queued when the read is issued
  // ==========================================================================
  logic    bypass_next;
  logic    bypass_packet;
  logic    bypass_info;
  record_t bypass_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= '0;
      bypass_next   <= 1'b0;
      bypass_packet <= 1'b0;
      bypass_info   <= 1'b0;
    end else if (read_valid) begin
      logic    next_hit;
      logic    packet_hit;
      logic    info_hit;
      record_t merged;
      next_hit   = 1'b0;
      packet_hit = 1'b0;
      info_hit   = 1'b0;
      merged   = '0;
      for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
        if (queue_valid[i] && queue_page[i] == read_page) begin
          if (queue_next[i]) begin
            next_hit    = 1'b1;
            merged.next = queue_record[i].next;
          end
          if (queue_info[i]) begin
            info_hit       = 1'b1;
            merged.profile = queue_record[i].profile;
            merged.flow    = queue_record[i].flow;
            merged.length  = queue_record[i].length;
          end
        end
      end
      if (link_valid && link_page == read_page) begin
        packet_hit         = 1'b1;
        merged.next_packet = link_next;
      end
      read_bank_q   <= read_page[PAGE_BITS-1 -: BANK_BITS];
      bypass_next   <= next_hit;
      bypass_packet <= packet_hit;
      bypass_info   <= info_hit;
      bypass_record <= merged;
    end
  end

  always_comb begin
    record_t stored;
    stored      = record_t'(bank_data[read_bank_q]);
    read_record = stored;
    if (bypass_next) begin
      read_record.next = bypass_record.next;
    end
    if (bypass_packet) begin
      read_record.next_packet = bypass_record.next_packet;
    end
    if (bypass_info) begin
      read_record.profile = bypass_record.profile;
      read_record.flow    = bypass_record.flow;
      read_record.length  = bypass_record.length;
    end
  end

  assign queue_pending = queue_valid;
  assign queue_pages   = queue_page;

  assign busy = link_valid | (|queue_valid);

endmodule
