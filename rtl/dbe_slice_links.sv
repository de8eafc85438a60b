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
  logic [LINK_QUEUE_DEPTH-1:0] queue_valid;
  page_t                       queue_page   [LINK_QUEUE_DEPTH];
  record_t                     queue_record [LINK_QUEUE_DEPTH];
  logic [LINK_QUEUE_DEPTH-1:0] queue_next;
  logic [LINK_QUEUE_DEPTH-1:0] queue_info;
  logic [PTR_BITS-1:0]         queue_read;
  logic [PTR_BITS-1:0]         queue_write;
  logic [PTR_BITS:0]           queue_count;
  logic                        drain;
  page_t                       drain_page;

  assign drain_page  = queue_page[queue_read];
  assign drain       = queue_valid[queue_read]
                     & ~(link_valid & (link_page[PAGE_BITS-1 -: BANK_BITS] == drain_page[PAGE_BITS-1 -: BANK_BITS]));
  assign queue_space = 3'(LINK_QUEUE_DEPTH) - 3'(queue_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      logic [PTR_BITS-1:0] slot;
      logic [PTR_BITS:0]   pushed;
      slot   = queue_write;
      pushed = '0;
      if (drain) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read              <= queue_read + 1'b1;
      end
      for (int k = 0; k < 2; k++) begin
        if (write_valid[k]) begin
          queue_valid[slot] <= 1'b1;
          slot   = slot + 1'b1;
          pushed = pushed + 1'b1;
        end
      end
      queue_write <= slot;
      queue_count <= queue_count + pushed - (PTR_BITS+1)'(drain);
    end
  end

  always_ff @(posedge clk) begin
    logic [PTR_BITS-1:0] slot;
    slot = queue_write;
    for (int k = 0; k < 2; k++) begin
      if (write_valid[k]) begin
        queue_page[slot]   <= write_page[k];
        queue_record[slot] <= write_record[k];
        queue_next[slot]   <= write_next[k];
        queue_info[slot]   <= write_info[k];
        slot = slot + 1'b1;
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
      end else if (drain && drain_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(b)) begin
        bank_write      = 1'b1;
        bank_address    = drain_page[INDEX_BITS-1:0];
        bank_write_data = 64'(queue_record[queue_read]);
        bank_write_mask = (queue_next[queue_read] ? NEXT_MASK : 64'd0)
                        | (queue_info[queue_read] ? INFO_MASK : 64'd0);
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

  assign busy = link_valid | (queue_count != 0);

endmodule
