// ----------------------------------------------------------------------------
// dbe_slice_freelist.sv : per-bank free-page FIFOs and page allocation
// ----------------------------------------------------------------------------

module dbe_slice_freelist
  import dbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_active,
  input  logic [INDEX_BITS-1:0] init_index,

  // next page of the writer
  input  logic                  writer_request,
  input  logic [BANKS-1:0]      writer_avoid,
  input  logic [BANKS-1:0]      writer_prefer_not,
  output logic                  writer_offer,
  output page_t                 writer_page,
  input  logic                  writer_take,

  // first page of a packet, taken in S1
  input  logic                  first_request,
  input  logic [BANKS-1:0]      first_avoid,
  output logic                  first_offer,
  output page_t                 first_page,

  // freed pages
  input  logic                  end_free,
  input  page_t                 end_page,
  input  logic                  reader_free,
  input  page_t                 reader_page,
  output logic                  reader_free_ready,
  input  logic                  fetcher_free,
  input  page_t                 fetcher_page,
  output logic                  fetcher_free_ready,
  input  logic                  writer_free,
  input  page_t                 writer_free_page,
  output logic                  writer_free_ready,

  // pages that no admitted packet holds or has reserved
  input  logic                  reserve,
  input  logic [8:0]            reserve_pages,
  input  logic                  unreserve,
  input  logic [8:0]            unreserve_pages,
  output logic [9:0]            unreserved
);

  function automatic logic [BANK_BITS-1:0] rotate_first(input logic [BANKS-1:0] mask,
                                                       input logic [BANK_BITS-1:0] start);
    rotate_first = start;
    for (int i = BANKS - 1; i >= 0; i--) begin
      logic [BANK_BITS-1:0] bank;
      bank = start + BANK_BITS'(i);
      if (mask[bank]) begin
        rotate_first = bank;
      end
    end
  endfunction

  // ==========================================================================
  // Free-page FIFOs in the register file, one 16-bit lane per bank
  // ==========================================================================
  logic [INDEX_BITS-1:0] fifo_head  [BANKS];
  logic [INDEX_BITS-1:0] fifo_tail  [BANKS];
  logic [7:0]            fifo_count [BANKS];

  logic                  memory_read;
  logic [INDEX_BITS-1:0] memory_read_address;
  logic [63:0]           memory_read_data;
  logic                  memory_write;
  logic [INDEX_BITS-1:0] memory_write_address;
  logic [63:0]           memory_write_data;
  logic [63:0]           memory_write_mask;

  dbe_sram_regfile u_free_list (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    (memory_write_mask)
  );

  // ==========================================================================
  // Ready pages, three per bank, refilled one read per cycle
  // ==========================================================================
  // A read lands one cycle after it is issued, so a bank that gives one page
  // every cycle needs a third register to keep its refill reads back to back.
  logic [INDEX_BITS-1:0] ready_page  [BANKS][3];
  logic [1:0]            ready_count [BANKS];
  logic [BANKS-1:0]      refill_pending;
  logic [BANK_BITS-1:0]  refill_bank;
  logic                  refill_valid;
  logic [BANK_BITS-1:0]  refill_bank_q;
  logic                  refill_valid_q;
  logic [BANK_BITS-1:0]  refill_pointer;
  logic [BANKS-1:0]      refill_empty;
  logic [BANKS-1:0]      refill_short;
  logic [BANKS-1:0]      refill_low;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] held;
      held = 3'(ready_count[b]) + 3'(refill_pending[b]);
      refill_empty[b] = (held == 3'd0) & (fifo_count[b] != 0);
      refill_short[b] = (held == 3'd1) & (fifo_count[b] != 0);
      refill_low[b]   = (held == 3'd2) & (fifo_count[b] != 0);
    end
  end

  assign refill_valid = ~init_active & (|refill_empty | |refill_short | |refill_low);
  assign refill_bank  = (|refill_empty) ? rotate_first(refill_empty, refill_pointer)
                      : (|refill_short) ? rotate_first(refill_short, refill_pointer)
                                        : rotate_first(refill_low, refill_pointer);

  assign memory_read         = refill_valid;
  assign memory_read_address = fifo_head[refill_bank];

  // ==========================================================================
  // Allocation
  // ==========================================================================
  logic [BANKS-1:0]     available;
  logic [BANKS-1:0]     writer_available;
  logic [BANKS-1:0]     writer_best;
  logic [BANKS-1:0]     writer_good;
  logic [BANK_BITS-1:0] writer_bank;
  logic [BANKS-1:0]     first_good;
  logic [BANK_BITS-1:0] first_bank;
  logic [BANK_BITS-1:0] allocate_pointer;
  logic                 first_take;
  logic                 writer_second;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      available[b] = ready_count[b] != 2'd0;
    end
  end

  // The first page of a packet goes ahead of the writer's next page. The
  // writer can wait a cycle for its page, but a first beat without a page is
  // dropped.
  assign first_good  = available & ~first_avoid;
  assign first_bank  = (|first_good) ? rotate_first(first_good, allocate_pointer + 2'd1)
                                     : rotate_first(available, allocate_pointer + 2'd1);
  assign first_offer = first_request & (|available);
  assign first_take  = first_offer;
  assign first_page  = {first_bank, ready_page[first_bank][0]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (first_offer && first_bank == BANK_BITS'(b)) begin
        writer_available[b] = ready_count[b] >= 2'd2;
      end else begin
        writer_available[b] = available[b];
      end
    end
  end

  assign writer_best   = writer_available & ~writer_avoid & ~writer_prefer_not;
  assign writer_good   = writer_available & ~writer_avoid;
  assign writer_bank   = (|writer_best) ? rotate_first(writer_best, allocate_pointer)
                       : (|writer_good) ? rotate_first(writer_good, allocate_pointer)
                       : rotate_first(writer_available, allocate_pointer);
  // The writer takes a page only if first beats of the next two cycles still
  // find one, counting the refill that lands now and the one issued now, while
  // the FIFOs can still refill. A read takes two cycles to become a ready page,
  // and the writer can wait where a first beat can't.
  logic [3:0] ready_total;
  logic [3:0] ready_left;
  logic [3:0] ready_soon;
  logic       refill_ahead;

  always_comb begin
    ready_total  = '0;
    refill_ahead = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      ready_total  = ready_total + 4'(ready_count[b]);
      refill_ahead = refill_ahead | (fifo_count[b] != 0) | refill_pending[b];
    end
  end

  assign ready_left    = ready_total - 4'(first_offer);
  assign ready_soon    = ready_left + 4'(refill_valid_q) + 4'(refill_valid);
  assign writer_offer  = writer_request & (|writer_available) & ((ready_soon >= 4'd3) | ~refill_ahead);
  assign writer_second = first_offer && first_bank == writer_bank;
  assign writer_page   = {writer_bank, writer_second ? ready_page[writer_bank][1] : ready_page[writer_bank][0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        ready_count[b] <= '0;
      end
      refill_pending   <= '0;
      refill_valid_q   <= 1'b0;
      refill_bank_q    <= '0;
      refill_pointer   <= '0;
      allocate_pointer <= '0;
    end else begin
      refill_valid_q <= refill_valid;
      refill_bank_q  <= refill_bank;
      if (refill_valid) begin
        refill_pointer <= refill_bank + 2'd1;
      end
      if ((writer_offer && writer_take) || first_take) begin
        allocate_pointer <= allocate_pointer + 2'd1;
      end
      for (int b = 0; b < BANKS; b++) begin
        logic                  writer_here;
        logic                  first_here;
        logic [2:0]            keep;
        logic                  arrive;
        logic [INDEX_BITS-1:0] entry [3];
        logic [1:0]            left;
        writer_here = writer_offer && writer_take && writer_bank == BANK_BITS'(b);
        first_here  = first_take && first_bank == BANK_BITS'(b);
        keep[0]     = (ready_count[b] != 2'd0) & ~first_here & ~(writer_here & ~writer_second);
        keep[1]     = (ready_count[b] >= 2'd2) & ~(writer_here & writer_second);
        keep[2]     = ready_count[b] == 2'd3;
        arrive      = refill_valid_q && refill_bank_q == BANK_BITS'(b);
        entry       = ready_page[b];
        left        = '0;
        for (int i = 0; i < 3; i++) begin
          if (keep[i]) begin
            entry[left] = ready_page[b][i];
            left        = left + 2'd1;
          end
        end
        if (arrive) begin
          entry[left] = memory_read_data[b*16 +: INDEX_BITS];
        end
        ready_page[b]  <= entry;
        ready_count[b] <= left + 2'(arrive);
        if (refill_valid && refill_bank == BANK_BITS'(b)) begin
          refill_pending[b] <= 1'b1;
        end else if (arrive) begin
          refill_pending[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Freed pages wait in one register per source
  // ==========================================================================
  logic  end_held;
  logic  reader_held;
  logic  fetcher_held;
  logic  writer_held;
  page_t end_held_page;
  page_t reader_held_page;
  page_t fetcher_held_page;
  page_t writer_held_page;
  logic  push;
  page_t push_page;
  logic  push_end;
  logic  push_reader;
  logic  push_fetcher;
  logic  push_writer;

  assign push_end     = end_held;
  assign push_reader  = reader_held & ~end_held;
  assign push_fetcher = fetcher_held & ~end_held & ~reader_held;
  assign push_writer  = writer_held & ~end_held & ~reader_held & ~fetcher_held;
  assign push         = push_end | push_reader | push_fetcher | push_writer;
  assign push_page    = push_end     ? end_held_page
                      : push_reader  ? reader_held_page
                      : push_fetcher ? fetcher_held_page
                      : writer_held_page;

  // A source may free again in the cycle in which its held page is pushed
  assign reader_free_ready  = ~reader_held | push_reader;
  assign fetcher_free_ready = ~fetcher_held | push_fetcher;
  assign writer_free_ready  = ~writer_held | push_writer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_held     <= 1'b0;
      reader_held  <= 1'b0;
      fetcher_held <= 1'b0;
      writer_held  <= 1'b0;
    end else begin
      end_held     <= end_free | (end_held & ~push_end);
      reader_held  <= reader_free | (reader_held & ~push_reader);
      fetcher_held <= fetcher_free | (fetcher_held & ~push_fetcher);
      writer_held  <= writer_free | (writer_held & ~push_writer);
    end
  end

  always_ff @(posedge clk) begin
    if (end_free) begin
      end_held_page <= end_page;
    end
    if (reader_free) begin
      reader_held_page <= reader_page;
    end
    if (fetcher_free) begin
      fetcher_held_page <= fetcher_page;
    end
    if (writer_free) begin
      writer_held_page <= writer_free_page;
    end
  end

  // ==========================================================================
  // FIFO pointers and the register file write port
  // ==========================================================================
  logic [BANK_BITS-1:0] push_bank;

  assign push_bank = push_page[PAGE_BITS-1 -: BANK_BITS];

  always_comb begin
    memory_write         = 1'b0;
    memory_write_address = '0;
    memory_write_data    = '0;
    memory_write_mask    = '0;
    if (init_active) begin
      memory_write         = 1'b1;
      memory_write_address = init_index;
      for (int b = 0; b < BANKS; b++) begin
        memory_write_data[b*16 +: INDEX_BITS] = init_index;
        memory_write_mask[b*16 +: INDEX_BITS] = '1;
      end
    end else if (push) begin
      memory_write         = 1'b1;
      memory_write_address = fifo_tail[push_bank];
      // Select the lane by comparison. A lane offset computed from push_bank
      // becomes a negative part-select in the netlist, which simulates as zero.
      for (int b = 0; b < BANKS; b++) begin
        if (push_bank == BANK_BITS'(b)) begin
          memory_write_data[b*16 +: INDEX_BITS] = push_page[INDEX_BITS-1:0];
          memory_write_mask[b*16 +: INDEX_BITS] = '1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        fifo_head[b]  <= '0;
        fifo_tail[b]  <= '0;
        fifo_count[b] <= 8'd128;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic pop_here;
        logic push_here;
        pop_here  = refill_valid && refill_bank == BANK_BITS'(b);
        push_here = push && push_bank == BANK_BITS'(b);
        if (pop_here) begin
          fifo_head[b] <= fifo_head[b] + 1'b1;
        end
        if (push_here) begin
          fifo_tail[b] <= fifo_tail[b] + 1'b1;
        end
        fifo_count[b] <= fifo_count[b] + 8'(push_here) - 8'(pop_here);
      end
    end
  end

  // ==========================================================================
  // Unreserved pages
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreserved <= 10'(PAGES);
    end else begin
      unreserved <= unreserved
                  - (reserve ? 10'(reserve_pages) : 10'd0)
                  + (unreserve ? 10'(unreserve_pages) : 10'd0)
                  + 10'(end_free) + 10'(reader_free) + 10'(fetcher_free);
    end
  end

endmodule
