// ----------------------------------------------------------------------------
// dbe_tb_tests.svh : directed runs of the engine testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Run workload
  // ==========================================================================
  task automatic test_workload();
    int          ingress_rate;
    int          egress_rate;
    int          unused_rate;
    logic [31:0] status;
    longint      start;

    watchdog = dbe_log::cycle + 40000;
    open_profiles();

    // DR-5, DR-13 full rate with releases
    start = dbe_log::cycle;
    fork
      stream(start + 7000, 0, SLICES, 16, 33, 512, 1200, OPEN_NOTIFY, OPEN_QUIET);
      begin
        cycles(1700);
        measure("load", 5000, ingress_rate, egress_rate);
      end
    join
    $display("FIGURE ingress_beats_per_kcycle %0d", ingress_rate);
    $display("FIGURE egress_beats_per_kcycle %0d", egress_rate);
    dbe_log::check(ingress_rate == 1000, $sformatf("ingress rate %0d beats per 1000 cycles, not 1000", ingress_rate));
    dbe_log::check(egress_rate == 1000, $sformatf("egress rate %0d beats per 1000 cycles, not 1000", egress_rate));
    checkpoint();

    // Idle window with every context empty
    cycles(200);
    read_status(status);
    dbe_log::check(status[0] === 1'b1 && status[15:8] === 8'h00,
                   $sformatf("STATUS %h with every context empty, expected core ready and every slice clock stopped", status));
    measure("idle", 2000, unused_rate, unused_rate);
    read_status(status);
    dbe_log::check(status[15:8] === 8'h00, $sformatf("STATUS %h after the idle window", status));
  endtask

  // ==========================================================================
  // Run one_slice
  // ==========================================================================
  task automatic test_one_slice();
    int     slice = env.generator.range(0, SLICES - 1);
    int     delay = (2 * env.contexts - 64 < 300) ? 2 * env.contexts - 64 : 300;
    int     ingress_rate;
    int     egress_rate;
    int     single_rate;
    int     triple_rate;
    longint start;

    watchdog = dbe_log::cycle + 40000;
    open_profiles();

    // DR-5, DR-17 16-beat packets
    start = dbe_log::cycle;
    fork
      stream(start + 5000, slice, 1, 32, 512, 512, 400, OPEN_NOTIFY, OPEN_QUIET);
      begin
        cycles(800);
        measure("slice_long", 4000, ingress_rate, egress_rate);
      end
    join
    $display("FIGURE one_slice_16_ingress_beats_per_kcycle %0d", ingress_rate);
    $display("FIGURE one_slice_16_egress_beats_per_kcycle %0d", egress_rate);
    dbe_log::check(ingress_rate == 1000 && egress_rate == 1000,
                   $sformatf("one slice, 16-beat packets: ingress %0d, egress %0d beats per 1000 cycles", ingress_rate, egress_rate));
    drain();

    // DR-18 2-beat packets, each released by its own command
    start = dbe_log::cycle;
    fork
      stream(start + delay + 4600, slice, 1, env.contexts, 64, 64, delay, OPEN_NOTIFY, OPEN_QUIET, 1);
      begin
        cycles(delay + 400);
        measure("slice_short", 4000, ingress_rate, egress_rate);
      end
    join
    $display("FIGURE one_slice_2_ingress_beats_per_kcycle %0d", ingress_rate);
    $display("FIGURE one_slice_2_egress_beats_per_kcycle %0d", egress_rate);
    dbe_log::check(ingress_rate == 1000 && egress_rate == 1000,
                   $sformatf("one slice, 2-beat packets: ingress %0d, egress %0d beats per 1000 cycles", ingress_rate, egress_rate));
    drain();

    // Longest packet behind a one-beat packet, which no batch can join
    void'(env.send(context_of(slice, 12), OPEN_NOTIFY, 20));
    void'(env.send(context_of(slice, 12), OPEN_QUIET, 16383));
    void'(env.send(context_of((slice + 1) % SLICES, 12), OPEN_NOTIFY, 20));
    void'(env.send(context_of((slice + 1) % SLICES, 12), OPEN_QUIET, 16383));
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(context_of(slice, 12));
    env.release_context(context_of((slice + 1) % SLICES, 12));
    settle();

    // One-beat packets to one slice
    // No command, record or arm makes a waiting operation here, and 480 cycles
    // from an empty store stay clear of a full one, so 16 of 17 has margin.
    start = dbe_log::cycle;
    fork
      stream(start + 480, slice, 1, 50, 1, BEAT_BYTES, 100000, OPEN_QUIET, OPEN_QUIET);
      begin
        cycles(40);
        measure("slice_single", 400, ingress_rate, egress_rate);
      end
    join
    $display("FIGURE one_slice_1_ingress_beats_per_kcycle %0d", ingress_rate);
    checkpoint();
    dbe_log::check(ingress_rate * 17 >= 16 * 1000,
                   $sformatf("one slice, one-beat packets: ingress %0d beats per 1000 cycles, below 16 of 17", ingress_rate));

    // One release of stored one-beat and three-beat packets
    release_rate(slice, 1, 360, single_rate);
    $display("FIGURE one_slice_1_release_egress_beats_per_kcycle %0d", single_rate);
    release_rate(slice, 3, 120, triple_rate);
    $display("FIGURE one_slice_3_release_egress_beats_per_kcycle %0d", triple_rate);
    checkpoint();
    dbe_log::check(single_rate == 1000,
                   $sformatf("one slice, release of 360 stored one-beat packets: egress %0d beats per 1000 cycles", single_rate));
    dbe_log::check(triple_rate == 1000,
                   $sformatf("one slice, release of 120 stored three-beat packets: egress %0d beats per 1000 cycles", triple_rate));
  endtask

  // ==========================================================================
  // Egress of one release of stored packets
  // ==========================================================================
  // The packets go to one context and are all stored before the release, so
  // the slice can batch at least four beats at every offer. The window starts
  // 30 cycles after the first packet has left egress and takes 300 cycles,
  // inside the 360 beats of the release.
  localparam int RELEASE_LEAD   = 30;
  localparam int RELEASE_WINDOW = 300;

  task automatic release_rate(int slice, int beats, int count, output int egress_rate);
    logic [10:0] released = context_of(slice, 70);
    dbe_packet   sent[$];
    int          ingress_rate;

    repeat (count) begin
      sent.push_back(env.send(released, OPEN_QUIET, env.generator.range((beats - 1) * BEAT_BYTES + 1, beats * BEAT_BYTES)));
    end
    wait_ingress();
    cycles(50);
    env.release_context(released);
    for (int wait_cycles = 0; wait_cycles < 1000 && sent[0].out_last < 0; wait_cycles++) begin
      @(posedge clk_core);
    end
    cycles(RELEASE_LEAD);
    measure($sformatf("slice_release_%0d", beats), RELEASE_WINDOW, ingress_rate, egress_rate);
    settle();
  endtask

  // ==========================================================================
  // Run limits
  // ==========================================================================
  task automatic test_limits();
    logic [10:0] context_id;
    logic [10:0] other;

    watchdog = dbe_log::cycle + 150000;
    open_profiles();
    write_profile(2, limits(5, 65535, 0, 1));
    write_profile(3, limits(1023, 1000, 0, 1));
    write_profile(4, limits(1023, 65535, 0, 0));
    write_profile(5, limits(4, 65535, 0, 1));
    write_profile(LIMIT_TWO, limits(2, 65535, 0, 1));

    // Packet limit, and counts restarting after a release
    context_id = context_of(1, 3);
    repeat (8) void'(env.send(context_id, 2, 100));
    settle();
    env.release_context(context_id);
    settle();
    repeat (6) void'(env.send(context_id, 2, 40));
    settle();
    env.release_context(context_id);
    settle();

    // Byte limit reached exactly, then one byte over
    context_id = context_of(2, 7);
    repeat (4) void'(env.send(context_id, 3, 300));
    void'(env.send(context_id, 3, 100));
    void'(env.send(context_id, 3, 1));
    settle();
    env.release_context(context_id);
    settle();

    // Byte limit under a release
    bytes_under_release();

    // Profile never written
    context_id = context_of(3, 9);
    repeat (3) void'(env.send(context_id, 5'd31, 64));
    settle();
    env.release_context(context_id);
    settle();

    // Full page store
    context_id = context_of(5, 1);
    other      = context_of(5, 2);
    repeat (70) void'(env.send(context_id, 4, 512));
    void'(env.send(other, OPEN_QUIET, 32));
    settle();
    env.release_context(context_id);
    settle();
    void'(env.send(other, OPEN_QUIET, 32));
    settle();
    env.release_context(other);
    settle();

    // DR-13 ingress near a full store under release
    context_id = context_of(5, 3);
    other      = context_of(5, 4);
    repeat (60) void'(env.send(context_id, 4, 512));
    wait_ingress();
    cycles(60);
    env.release_context(context_id);
    repeat (20) void'(env.send(other, 4, 512));
    settle();
    env.release_context(other);
    settle();

    // DR-13 free pages in one bank
    free_pages_in_one_bank(5, 0);
    free_pages_in_one_bank(6, 1);
    pairs_in_each_bank(0);
    pairs_in_each_bank(7);

    // First beats that wait behind a held slice until their own slice stops
    first_beats_behind_held_slice();

    drops_under_release(3);
    count_past_256();

    // DR-12 context index out of range
    if (env.contexts < 256) begin
      index_out_of_range();
    end

    arrival_at_limit();

    // DR-1 arrivals at the limit during a release
    context_id = context_of(6, 11);
    repeat (4) void'(env.send(context_id, 5, 2048));
    void'(env.send(context_id, 5, 256));
    wait_ingress();
    cycles(60);
    env.release_context(context_id);
    for (int i = 0; i < 8; i++) begin
      void'(env.send(context_id, 5, 256, 110));
    end
    settle();
    env.release_context(context_id);
    settle();

    checkpoint();
  endtask

  // ==========================================================================
  // Free pages in one bank
  // ==========================================================================
  // One-beat packets to four contexts in turn fill the store bank by bank, so
  // that each context holds the pages of one bank. With the first bank freed,
  // a second context is released while one-beat packets join the other two
  // (or the walked one and one other), so the writer must share a bank with
  // the walker, its record writes queue up and beats wait in the input buffer.
  // The joins start once the walk runs, so that two banks can supply pages.
  task automatic free_pages_in_one_bank(int slice, bit join_walked);
    logic [10:0] held[4];

    foreach (held[j]) begin
      held[j] = context_of(slice, 20 + j);
    end
    for (int k = 0; k < PAGES - PAGE_RESERVE; k++) begin
      void'(env.send(held[k % 4], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(held[3]);
    settle();

    env.release_context(held[2]);
    cycles(20);
    for (int k = 0; k < 120; k++) begin
      void'(env.send(held[join_walked ? 2 * (k % 2) : k % 2], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    settle();
    foreach (held[j]) begin
      env.release_context(held[j]);
    end
    settle();
  endtask

  // ==========================================================================
  // Packets of one and two pages with one bank free
  // ==========================================================================
  // One-beat packets to four contexts in turn leave each context holding one
  // bank. Each context is released in turn, so that every bank of the slice
  // is once the only one with pages to give, whichever bank the slice took
  // first. A context then takes 120 packets, a three-beat one in every 3, and
  // is released every 24 cycles. With more than 100 pages free, none may be
  // dropped. The released context then fills its bank again.
  localparam int PAIRS_PACKETS  = 120;
  localparam int PAIRS_INTERVAL = 24;

  task automatic pairs_in_each_bank(int slice);
    logic [10:0] held[4];
    logic [10:0] chased = context_of(slice, 30);
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];

    foreach (held[j]) begin
      held[j] = context_of(slice, 20 + j);
    end
    for (int k = 0; k < PAGES - PAGE_RESERVE; k++) begin
      void'(env.send(held[k % 4], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);

    foreach (held[j]) begin
      env.release_context(held[j]);
      settle();
      read_counter_words(start_counts);
      for (int k = 0; k < PAIRS_PACKETS; k++) begin
        void'(env.send(chased, OPEN_QUIET, (k % 3 == 2) ? env.generator.range(2 * BEAT_BYTES + 1, 3 * BEAT_BYTES)
                                                        : env.generator.range(1, BEAT_BYTES)));
      end
      while (env.ingress_queue.size() > 0) begin
        cycles(PAIRS_INTERVAL);
        env.release_context(chased);
      end
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
      read_counter_words(end_counts);
      check_rise(end_counts, start_counts, EVENT_DROPPED, 0,
                 $sformatf("packets of one and two pages in slice %0d with the bank of context %0d free", slice, held[j]));
      env.release_context(chased);
      settle();
      repeat ((PAGES - PAGE_RESERVE) / 4) void'(env.send(held[j], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
    end
    foreach (held[j]) begin
      env.release_context(held[j]);
    end
    settle();
  endtask

  // ==========================================================================
  // First beats behind a held slice
  // ==========================================================================
  // Slice 6 has free pages in one bank only, and a release walks 60 pages of
  // that bank while one-beat packets to another context of the slice arrive,
  // so its writer waits on the walker and the west stage holds its beats. A
  // one-beat first packet to a sleeping slice follows 26 to 30 of them, which
  // brackets the start of the hold, so that it waits behind the held beats
  // until its slice has stopped again and must be woken from the west stage.
  // Each of the seven other slices takes each offset.
  localparam int HELD_SLICE  = 6;
  localparam int HELD_AHEAD  = 26;
  localparam int HELD_ROUNDS = 5 * (SLICES - 1);

  task automatic first_beats_behind_held_slice();
    logic [10:0] held[4];
    logic [10:0] walked = context_of(HELD_SLICE, 31);
    logic [10:0] loaded = context_of(HELD_SLICE, 32);
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];
    logic [31:0] status;

    foreach (held[j]) begin
      held[j] = context_of(HELD_SLICE, 20 + j);
    end
    for (int k = 0; k < PAGES - PAGE_RESERVE; k++) begin
      void'(env.send(held[k % 4], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(held[3]);
    settle();

    read_counter_words(start_counts);
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      int          late_slice = (HELD_SLICE + 1 + round % (SLICES - 1)) % SLICES;
      int          ahead      = HELD_AHEAD + round / (SLICES - 1);
      logic [10:0] late       = context_of(late_slice, 40 + round);
      dbe_packet   last;
      dbe_packet   woken;

      repeat (60) void'(env.send(walked, OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
      read_status(status);
      dbe_log::check(!status[8 + late_slice], $sformatf("STATUS %h before round %0d, expected slice %0d stopped",
                                                        status, round, late_slice));

      env.release_context(walked);
      repeat (ahead) void'(env.send(loaded, OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
      woken = env.send(late, OPEN_QUIET, env.generator.range(1, BEAT_BYTES));
      repeat (20) last = env.send(loaded, OPEN_QUIET, env.generator.range(1, BEAT_BYTES));
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
      env.release_context(loaded);
      env.release_context(late);
      for (int wait_cycles = 0; wait_cycles < 2000 && (last.out_last < 0 || woken.out_last < 0); wait_cycles++) begin
        @(posedge clk_core);
      end
      dbe_log::check(woken.fate == FATE_SENT, $sformatf("first beat behind a held slice, %0d packets ahead: %s not sent",
                                                        ahead, woken.describe()));
    end
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_DROPPED, 0, "first beats behind a held slice");
    foreach (held[j]) begin
      env.release_context(held[j]);
    end
    settle();
  endtask

  // ==========================================================================
  // Byte limit under a release
  // ==========================================================================
  // Egress is held while every slice releases twelve packets of 8 bytes under
  // a byte limit of 100, so that each walk stops part way. A packet of 101
  // bytes to the same context exceeds the limit alone and must be dropped,
  // however many bytes the walk has fetched.
  localparam logic [4:0] BYTES_100 = 5'd23;

  task automatic bytes_under_release();
    write_profile(BYTES_100, limits(1023, 100));
    for (int slice = 0; slice < SLICES; slice++) begin
      repeat (12) void'(env.send(context_of(slice, 15), BYTES_100, 8));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.egress_mode = READY_LOW;
    for (int slice = 0; slice < SLICES; slice++) begin
      env.release_context(context_of(slice, 15));
    end
    cycles(100);
    for (int slice = 0; slice < SLICES; slice++) begin
      void'(env.send(context_of(slice, 15), BYTES_100, 101));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.egress_mode = READY_HIGH;
    settle();
  endtask

  // ==========================================================================
  // Dropped packets under a release
  // ==========================================================================
  // The walker frees a page in every cycle while dropped one-beat packets
  // return theirs, then the full store shows that no page was lost.
  localparam logic [4:0] LIMIT_ONE = 5'd17;

  task automatic drops_under_release(int slice);
    logic [10:0] released = context_of(slice, 50);
    logic [10:0] full     = context_of(slice, 51);

    write_profile(LIMIT_ONE, limits(1, 65535));
    fill_profile();
    repeat (100) void'(env.send(released, OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    void'(env.send(full, LIMIT_ONE, BEAT_BYTES));
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(released);
    cycles(10);
    repeat (100) void'(env.send(full, LIMIT_ONE, env.generator.range(1, BEAT_BYTES)));
    settle();
    env.release_context(full);
    settle();
    begin
      logic [10:0] filled[$] = '{context_of(slice, 52)};
      fill_stores(filled);
    end
  endtask

  // ==========================================================================
  // Packet counts above 256
  // ==========================================================================
  localparam logic [4:0] LIMIT_MANY = 5'd16;
  localparam int         MANY       = 258;

  task automatic count_past_256();
    write_profile(LIMIT_MANY, limits(MANY, 65535));
    for (int k = 0; k < MANY + 4; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(env.send(context_of(slice, 40), LIMIT_MANY, env.generator.range(1, BEAT_BYTES)));
      end
    end
    settle();
    for (int slice = 0; slice < SLICES; slice++) begin
      env.release_context(context_of(slice, 40));
    end
    settle();
  endtask

  // ==========================================================================
  // Context index out of range
  // ==========================================================================
  // Each index at or above CONTEXTS has a twin in range with the same low
  // seven bits, which holds packets throughout and must keep them.
  task automatic index_out_of_range();
    int          indices[3] = '{env.contexts, (env.contexts + 255) / 2, 255};
    int          slices[3]  = '{4, 7, 2};
    logic [10:0] twins[3];
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];

    foreach (twins[k]) begin
      twins[k] = env.context_id(slices[k], indices[k] % 128);
      repeat (2) void'(env.send(twins[k], OPEN_NOTIFY, 200));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);

    read_counter_words(start_counts);
    foreach (indices[k]) begin
      logic [10:0] outside = env.context_id(slices[k], indices[k]);
      void'(env.send(outside, OPEN_QUIET, 32));
      void'(env.send(outside, OPEN_NOTIFY, 700));
      env.release_context(outside);
      discard(outside);
    end
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_DROPPED, 6, "packets to contexts out of range");
    check_rise(end_counts, start_counts, EVENT_ADMITTED, 0, "packets to contexts out of range");
    check_rise(end_counts, start_counts, EVENT_REJECTED, 6, "commands to contexts out of range");
    check_rise(end_counts, start_counts, EVENT_FREED, 0, "commands to contexts out of range");
    check_rise(end_counts, start_counts, EVENT_NOTIFIED, 0, "packets to contexts out of range");

    foreach (twins[k]) begin
      env.release_context(twins[k]);
    end
    settle();
  endtask

  // ==========================================================================
  // Arrival at the packet limit under a release
  // ==========================================================================
  // Two packets at a packet limit of 2, a release, and a third packet at a
  // swept offset after the command, one offset in each slice at once. Until
  // the walker has read the first packet, the third may be dropped.
  localparam logic [4:0] LIMIT_TWO = 5'd15;

  task automatic arrival_at_limit();
    int        offsets[16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 16, 24, 32, 48};
    dbe_packet third[16];
    string     dropped     = "";

    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        repeat (2) void'(env.send(context_of(slice, 1 + round), LIMIT_TWO, BEAT_BYTES));
      end
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [10:0] a = context_of(slice, 1 + round);
        third[8 * round + slice] = env.packet(a, LIMIT_TWO, BEAT_BYTES);
        command_at(8 * slice, OPCODE_RELEASE, a);
        packet_at(8 * slice + offsets[8 * round + slice], third[8 * round + slice]);
      end
      cycles(8 * SLICES + 60);
      settle();
    end

    // Third packets left for a new buffering period go too
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        env.release_context(context_of(slice, 1 + round));
      end
    end
    settle();
    foreach (third[i]) begin
      if (third[i].fate == FATE_DROPPED) begin
        dropped = $sformatf("%s %0d", dropped, offsets[i]);
      end
    end
    dbe_log::note($sformatf("arrival at the packet limit: third packet dropped at offsets%s", dropped));
  endtask

  // ==========================================================================
  // Run release
  // ==========================================================================
  task automatic test_release();
    logic [10:0] a;
    logic [10:0] b;
    logic [10:0] c;
    dbe_packet   long_packet;
    dbe_packet   behind;
    longint      start;

    watchdog = dbe_log::cycle + 110000;
    open_profiles();
    write_profile(6, limits(1023, 65535, 2, 1));
    fill_profile();
    write_tick(1024);

    // DR-1 back-to-back packets under release
    a = context_of(2, 4);
    b = context_of(2, 5);
    repeat (20) void'(env.send(a, OPEN_NOTIFY, 256));
    repeat (4) void'(env.send(b, OPEN_QUIET, 200));
    wait_ingress();
    cycles(50);
    env.release_context(a);
    for (int i = 0; i < 60; i++) begin
      void'(env.send(a, OPEN_QUIET, 128));
      if (i % 10 == 0) begin
        void'(env.send(b, OPEN_QUIET, 96));
      end
    end
    settle();
    // Packets that came while the walk ran went with it (DR-15)
    dbe_log::check(env.model.stored_count(a) <= 2,
                   $sformatf("%0d packets of context %0d that came during its release were left behind",
                             env.model.stored_count(a), a));
    env.release_context(a);
    env.release_context(b);
    settle();

    // DR-4, DR-15 pauses inside packets under release
    a = context_of(3, 2);
    b = context_of(4, 3);
    repeat (6) void'(env.send(b, OPEN_QUIET, 1024));
    long_packet = env.packet(a, OPEN_QUIET, 2048);
    foreach (long_packet.gap[i]) begin
      long_packet.gap[i] = env.generator.range(0, 4);
    end
    env.push(long_packet);
    for (int i = 0; i < 4; i++) begin
      dbe_packet paused = env.packet(a, OPEN_QUIET, 300 + 100 * i);
      foreach (paused.gap[j]) begin
        paused.gap[j] = env.generator.range(0, 3);
      end
      env.push(paused);
      if (i == 0) begin
        behind = paused;
      end
    end
    while (long_packet.first_cycle < 0) begin
      @(posedge clk_core);
    end
    cycles(60);
    env.release_context(a);
    env.release_context(b);
    settle();
    // The walk reads the long packet for longer than the next one takes to arrive
    dbe_log::check(behind.fate == FATE_SENT,
                   $sformatf("%s, admitted while the release read the packet before it, was not sent by that release",
                             behind.describe()));

    // DR-2 discard during a long packet
    for (int round = 0; round < 3; round++) begin
      a = context_of(6, 1);
      b = context_of(6, 2);
      repeat (5) void'(env.send(b, OPEN_QUIET, env.generator.range(64, 700)));
      repeat (3) void'(env.send(a, OPEN_NOTIFY, 300));
      long_packet = env.packet(a, OPEN_QUIET, (round == 0) ? 16383 : env.generator.range(3000, 9000));
      env.push(long_packet);
      while (long_packet.first_cycle < 0) begin
        @(posedge clk_core);
      end
      cycles(60 + 30 * round);
      discard(a);
      wait_ingress();
      settle();
      repeat (3) void'(env.send(a, OPEN_NOTIFY, 100));
      repeat (2) void'(env.send(b, OPEN_QUIET, 100));
      settle();
      env.release_context(b);
      if (round == 2) begin
        env.release_context(a);
      end
      settle();
    end

    // DR-2 expiry during long packets
    a = context_of(7, 5);
    b = context_of(7, 6);
    repeat (4) void'(env.send(b, OPEN_QUIET, 500));
    void'(env.send(a, 6, 1000));
    start = dbe_log::cycle;
    while (dbe_log::cycle < start + 3600) begin
      void'(env.send(a, 6, 2048, 40));
      if (env.generator.chance(20)) begin
        void'(env.send(b, OPEN_QUIET, 200));
      end
      wait_ingress();
    end
    env.release_context(a);
    env.release_context(b);
    settle();

    // DR-14 command order on one context
    a = context_of(0, 20);
    b = context_of(0, 21);
    repeat (3) void'(env.send(a, OPEN_QUIET, 700));
    wait_ingress();
    cycles(60);
    env.release_context(a);
    discard(a);
    settle();
    repeat (3) void'(env.send(a, OPEN_QUIET, 700));
    wait_ingress();
    cycles(60);
    discard(a);
    env.release_context(a);
    settle();
    repeat (3) void'(env.send(a, OPEN_QUIET, 700));
    wait_ingress();
    cycles(60);
    env.release_context(a);
    env.release_context(a);
    settle();
    repeat (3) void'(env.send(a, OPEN_QUIET, 700));
    repeat (3) void'(env.send(b, OPEN_QUIET, 300));
    wait_ingress();
    cycles(60);
    env.release_context(a);
    discard(a);
    env.release_context(b);
    settle();

    // DR-3 one-beat A-x-x-A and A-x-A
    for (int round = 0; round < 6; round++) begin
      logic [10:0] x = context_of(1, 60 + 3 * round);
      logic [10:0] y = context_of(1, 61 + 3 * round);
      a = context_of(1, 62 + 3 * round);
      case (round % 3)
        0: begin
          void'(env.send(a, OPEN_NOTIFY, 32));
          void'(env.send(x, OPEN_NOTIFY, 17));
          void'(env.send(y, OPEN_NOTIFY, 1));
          void'(env.send(a, OPEN_NOTIFY, 20));
        end
        1: begin
          void'(env.send(a, OPEN_NOTIFY, 32));
          void'(env.send(x, OPEN_NOTIFY, 9));
          void'(env.send(a, OPEN_NOTIFY, 31));
          void'(env.send(x, OPEN_NOTIFY, 2));
          void'(env.send(a, OPEN_NOTIFY, 5));
        end
        default: begin
          void'(env.send(a, OPEN_NOTIFY, 32));
          void'(env.send(a, OPEN_NOTIFY, 12));
          void'(env.send(x, OPEN_NOTIFY, 3));
          void'(env.send(y, OPEN_NOTIFY, 30));
          void'(env.send(a, OPEN_NOTIFY, 8));
        end
      endcase
      wait_ingress();
      cycles(50);
      env.release_context(a);
      env.release_context(x);
      env.release_context(y);
      settle();
    end

    // DR-9 one-beat packets on two contexts
    a = context_of(0, 30);
    b = context_of(0, 31);
    void'(env.send(a, OPEN_NOTIFY, 64));
    void'(env.send(b, OPEN_NOTIFY, 64));
    wait_ingress();
    cycles(40);
    for (int i = 0; i < 100; i++) begin
      void'(env.send((i % 2) ? b : a, OPEN_QUIET, env.generator.range(1, 32)));
    end
    wait_ingress();
    cycles(40);
    env.release_context(a);
    env.release_context(b);
    settle();

    discard_then_release();
    pipeline_same_context();
    arrival_at_walk_end();
    walk_behind_writer(5);

    end_queue_counts();
    end_queue_bytes();

    // DR-22 held command queues of the south row
    for (int ahead = 0; ahead < WALK_DEPTH; ahead++) begin
      queue_held_by_release(7, ahead);
    end
    queue_held_by_discard(4);

    // A batch of exactly 64 beats in every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      void'(env.send(context_of(slice, 90), OPEN_QUIET, 64 * BEAT_BYTES));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    for (int slice = 0; slice < SLICES; slice++) begin
      env.release_context(context_of(slice, 90));
    end
    settle();

    // Every page of slice 0 and the counts of A returned
    begin
      logic [10:0] filled[$] = '{context_of(0, 1)};
      fill_stores(filled);
    end

    // Release and discard of a context that short packets stream to
    commands_under_stream();

    end_queue_second_bytes();

    checkpoint();
  endtask

  // ==========================================================================
  // Commands under a stream of short packets
  // ==========================================================================
  // Packets of one length in beats stream to one context back to back, and a
  // release or discard of the context is accepted 150 cycles after the first
  // of them, while the stream goes on for 400 cycles more. The command waits
  // at most 16 cycles for a cycle without a first beat (Specification, section
  // 5), so the release must have sent the first packet, or the discard freed
  // every packet held at the command, within 300 cycles. The packets held at a
  // release must all have left by the end of the stream, and no packet may be
  // dropped. The command is accepted in each cycle of a packet in turn.
  localparam int STREAM_LEAD  = 150;
  localparam int STREAM_AFTER = 400;
  localparam int STREAM_BOUND = 300;

  task automatic command_under_stream(logic [10:0] streamed, logic [1:0] opcode, int beats, int phase);
    string       what = $sformatf("%s of context %0d under a stream of %0d-beat packets, phase %0d",
                                  (opcode == OPCODE_RELEASE) ? "release" : "discard", streamed, beats, phase);
    logic [31:0] freed_start = '0;
    logic [31:0] freed       = '0;
    dbe_packet   made[$];
    dbe_packet   held[$];
    longint      accepted;
    int          unsent  = 0;
    bit          feeding = 1;

    fork
      while (feeding) begin
        @(posedge clk_core);
        while (env.ingress_queue.size() < 4) begin
          made.push_back(env.send(streamed, OPEN_QUIET,
                                  env.generator.range((beats - 1) * BEAT_BYTES + 1, beats * BEAT_BYTES)));
        end
      end
      begin
        while (made.size() == 0 || made[0].first_cycle < 0) begin
          @(posedge clk_core);
        end
        accepted = made[0].first_cycle + STREAM_LEAD + phase;
        read_register(ADDRESS_COUNTER + 12'(8 * EVENT_FREED), freed_start);
        while (dbe_log::cycle < accepted - 1) begin
          @(posedge clk_core);
        end
        @(negedge clk_core);
        env.command(opcode, streamed);
        while (env.command_queue.size() > 0) begin
          @(posedge clk_core);
        end
        accepted = dbe_log::cycle;
        foreach (made[i]) begin
          if (made[i].first_cycle >= 0 && made[i].first_cycle + ADMIT_LATENCY < accepted) begin
            held.push_back(made[i]);
          end
        end

        while (dbe_log::cycle < accepted + STREAM_BOUND) begin
          @(posedge clk_core);
        end
        if (opcode == OPCODE_DISCARD) begin
          read_register(ADDRESS_COUNTER + 12'(8 * EVENT_FREED), freed);
        end
        while (dbe_log::cycle < accepted + STREAM_AFTER) begin
          @(posedge clk_core);
        end
        foreach (held[i]) begin
          unsent += (held[i].out_last < 0) ? 1 : 0;
        end
        feeding = 0;
      end
    join
    dbe_log::note($sformatf("%s: command in cycle %0d with %0d packets held, first packet out in cycle %0d", what,
                            accepted, held.size(), made[0].out_first));

    if (opcode == OPCODE_RELEASE) begin
      dbe_log::check(made[0].out_first >= 0 && made[0].out_first <= accepted + STREAM_BOUND,
                     $sformatf("%s: first packet not on egress within %0d cycles of the command, with %0d packets held",
                               what, STREAM_BOUND, held.size()));
      dbe_log::check(unsent == 0, $sformatf("%s: %0d of the %0d packets held at the command not sent within %0d cycles",
                                            what, unsent, held.size(), STREAM_AFTER));
    end else begin
      dbe_log::check(freed - freed_start >= held.size(),
                     $sformatf("%s: counter 3 rose by %0d in the %0d cycles after the command, with %0d packets held",
                               what, freed - freed_start, STREAM_BOUND, held.size()));
      env.release_context(streamed);
    end
  endtask

  task automatic commands_under_stream();
    longint start_counts[COUNTERS];
    longint end_counts[COUNTERS];
    int     lengths[3] = '{1, 2, 3};
    int     rounds     = 0;

    read_counter_words(start_counts);
    foreach (lengths[k]) begin
      for (int phase = 0; phase < lengths[k]; phase++) begin
        command_under_stream(context_of(rounds % SLICES, 140 + rounds / SLICES), OPCODE_RELEASE, lengths[k], phase);
        rounds++;
        command_under_stream(context_of(rounds % SLICES, 140 + rounds / SLICES), OPCODE_DISCARD, lengths[k], phase);
        rounds++;
      end
    end
    settle();
    for (int round = 0; round < rounds; round++) begin
      env.release_context(context_of(round % SLICES, 140 + round / SLICES));
    end
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_DROPPED, 0, "commands under a stream of short packets");
  endtask

  // ==========================================================================
  // End queue with two finished walks
  // ==========================================================================
  // Egress is held while A (ten packets) and B (two) of one slice are
  // released, so that both walks finish and wait in the end queue before the
  // reader reaches the last page of A. A then resumes into a slow packet, and
  // the packets behind it must find the count of A net of the ten sent.
  localparam logic [4:0] LIMIT_TEN = 5'd21;
  localparam logic [4:0] BYTES_500 = 5'd22;

  task automatic end_queue_counts();
    write_profile(LIMIT_TEN, limits(10, 65535));
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [10:0] a = context_of(slice, 30);
      logic [10:0] b = context_of(slice, 31);
      dbe_packet   slow;

      repeat (10) void'(env.send(a, LIMIT_TEN, BEAT_BYTES));
      repeat (2) void'(env.send(b, OPEN_QUIET, BEAT_BYTES));
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
      env.egress_mode = READY_LOW;
      command_at(0, OPCODE_RELEASE, a);
      command_at(1, OPCODE_RELEASE, b);
      cycles(30);

      slow = env.packet(a, LIMIT_TEN, 16 * BEAT_BYTES);
      foreach (slow.gap[i]) begin
        slow.gap[i] = 5;
      end
      slow.gap[slow.beats - 1] = 0;
      env.push(slow);
      repeat (3) void'(env.send(a, LIMIT_TEN, BEAT_BYTES));
      cycles(80);
      env.egress_mode = READY_HIGH;
      wait_ingress();
      cycles(100);
    end
    settle();
    for (int slice = 0; slice < SLICES; slice++) begin
      env.release_context(context_of(slice, 30));
      env.release_context(context_of(slice, 31));
    end
    settle();
  endtask

  // ==========================================================================
  // Byte limit met exactly behind a finished walk
  // ==========================================================================
  // The same two walks wait in the end queue, and full ingress to the slice
  // then holds back the release end of A. Once the two packets of B (63
  // bytes) have left egress, a packet of exactly the byte limit of B goes
  // ahead of the load and must be admitted.
  task automatic end_queue_bytes();
    write_profile(BYTES_500, limits(1023, 500));
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [10:0] a = context_of(slice, 33);
      logic [10:0] b = context_of(slice, 34);
      logic [10:0] load = context_of(slice, 35);
      dbe_packet   last;
      dbe_packet   fit;
      bit          stop;
      longint      limit;

      repeat (10) void'(env.send(a, OPEN_QUIET, BEAT_BYTES));
      void'(env.send(b, BYTES_500, 31));
      last = env.send(b, BYTES_500, 32);
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
      env.egress_mode = READY_LOW;
      command_at(0, OPCODE_RELEASE, a);
      command_at(1, OPCODE_RELEASE, b);
      cycles(60);

      fit  = env.packet(b, BYTES_500, 500);
      stop = 0;
      fork
        while (!stop) begin
          @(posedge clk_core);
          while (env.ingress_queue.size() < 2) begin
            void'(env.send(load, OPEN_QUIET, BEAT_BYTES));
          end
        end
        begin
          cycles(2);
          env.egress_mode = READY_HIGH;
          limit = dbe_log::cycle + 100;
          while (last.out_last < 0 && dbe_log::cycle < limit) begin
            @(posedge clk_core);
          end
          env.ingress_queue.push_front(fit);
          while (fit.first_cycle < 0) begin
            @(posedge clk_core);
          end
          cycles(30);
          stop = 1;
        end
      join
      cycles(100);
    end
    settle();
    for (int slice = 0; slice < SLICES; slice++) begin
      env.release_context(context_of(slice, 33));
      env.release_context(context_of(slice, 34));
      env.release_context(context_of(slice, 35));
    end
    settle();
  endtask

  // ==========================================================================
  // Byte limit met exactly behind the end of another walk
  // ==========================================================================
  // Every slice releases A (ten packets) and B (31 + 32 bytes) with egress
  // held, and egress stays held until a packet of exactly the byte limit of B
  // has been checked. The reader then stops short of the last page of A, so
  // the release end of A waits in the first entry of the end queue and that
  // of B in the second. The check must credit all 63 bytes, an odd count, for
  // the packet to be admitted, and a second release of B then sends it.
  task automatic end_queue_second_bytes();
    logic [31:0] admitted_start;
    logic [31:0] dropped_start;
    logic [31:0] admitted;
    logic [31:0] dropped;
    dbe_packet   last[SLICES];
    dbe_packet   fit[SLICES];

    read_register(ADDRESS_COUNTER + 12'(8 * EVENT_ADMITTED), admitted_start);
    read_register(ADDRESS_COUNTER + 12'(8 * EVENT_DROPPED), dropped_start);

    for (int slice = 0; slice < SLICES; slice++) begin
      repeat (10) void'(env.send(context_of(slice, 36), OPEN_QUIET, BEAT_BYTES));
      void'(env.send(context_of(slice, 37), BYTES_500, 31));
      last[slice] = env.send(context_of(slice, 37), BYTES_500, 32);
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);

    // Both walks end while egress is held
    env.egress_mode = READY_LOW;
    for (int slice = 0; slice < SLICES; slice++) begin
      command_at(2 * slice, OPCODE_RELEASE, context_of(slice, 36));
      command_at(2 * slice + 1, OPCODE_RELEASE, context_of(slice, 37));
    end
    cycles(2 * SLICES + 60);

    // Exact fit checked behind the two ends
    for (int slice = 0; slice < SLICES; slice++) begin
      fit[slice] = env.send(context_of(slice, 37), BYTES_500, 500);
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 10);
    env.egress_mode = READY_HIGH;

    // Second release once the first has sent B
    foreach (last[slice]) begin
      while (last[slice].out_last < 0) begin
        @(posedge clk_core);
      end
    end
    cycles(20);
    for (int slice = 0; slice < SLICES; slice++) begin
      env.release_context(context_of(slice, 37));
    end
    settle();

    read_register(ADDRESS_COUNTER + 12'(8 * EVENT_ADMITTED), admitted);
    read_register(ADDRESS_COUNTER + 12'(8 * EVENT_DROPPED), dropped);
    dbe_log::check(admitted - admitted_start == 32'(13 * SLICES),
                   $sformatf("byte limit met behind the end of another walk: counter 0 rose by %0d, expected %0d",
                             admitted - admitted_start, 13 * SLICES));
    dbe_log::check(dropped == dropped_start,
                   $sformatf("byte limit met behind the end of another walk: counter 1 rose by %0d, expected 0",
                             dropped - dropped_start));
    foreach (fit[slice]) begin
      dbe_log::check(fit[slice].fate == FATE_SENT,
                     $sformatf("%s, exactly at the byte limit behind the end of another walk, ended %s",
                               fit[slice].describe(), fit[slice].fate.name()));
    end
  endtask

  // ==========================================================================
  // Discard then release on one context
  // ==========================================================================
  // Each slice takes one order of the two commands and one gap between them.
  task automatic discard_then_release();
    int     gaps[4] = '{0, 1, 3, 8};
    longint start_counts[COUNTERS];
    longint end_counts[COUNTERS];

    for (int slice = 0; slice < SLICES; slice++) begin
      repeat (2) void'(env.send(context_of(slice, 1), OPEN_NOTIFY, BEAT_BYTES));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);

    read_counter_words(start_counts);
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [10:0] a      = context_of(slice, 1);
      logic [1:0]  first  = (slice % 2 == 0) ? OPCODE_DISCARD : OPCODE_RELEASE;
      logic [1:0]  second = (slice % 2 == 0) ? OPCODE_RELEASE : OPCODE_DISCARD;
      command_at(12 * slice, first, a);
      command_at(12 * slice + 1 + gaps[slice / 2], second, a);
    end
    cycles(12 * SLICES + 20);
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_FREED, 2 * (SLICES / 2), "discard then release");
    check_rise(end_counts, start_counts, EVENT_SENT, 2 * (SLICES / 2), "release then discard");
    check_rise(end_counts, start_counts, EVENT_REJECTED, SLICES, "second command of each pair");
  endtask

  // ==========================================================================
  // Pipeline A-x-x-A on one context
  // ==========================================================================
  // Eight pairs of contexts of slice 0 take gaps of 1 to 4 cycles between the
  // two packets of A, filled with packets to B or left idle, each pair
  // followed by 8 idle cycles.
  task automatic pipeline_same_context();
    for (int pair = 0; pair < 8; pair++) begin
      logic [10:0] a   = context_of(0, 1 + 2 * pair);
      logic [10:0] b   = context_of(0, 2 + 2 * pair);
      int          gap = 1 + pair / 2;
      if (pair % 2 == 0) begin
        void'(env.send(a, OPEN_NOTIFY, BEAT_BYTES));
        repeat (gap - 1) void'(env.send(b, OPEN_NOTIFY, BEAT_BYTES));
      end else begin
        void'(env.send(a, OPEN_NOTIFY, BEAT_BYTES, gap - 1));
      end
      void'(env.send(a, OPEN_NOTIFY, BEAT_BYTES, 8));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    for (int pair = 0; pair < 8; pair++) begin
      env.release_context(context_of(0, 1 + 2 * pair));
      if (pair % 2 == 0 && pair > 0) begin
        env.release_context(context_of(0, 2 + 2 * pair));
      end
    end
    settle();
  endtask

  // ==========================================================================
  // Arrival while the last page is walked
  // ==========================================================================
  // Two packets of A and a release, then packets to A, B, A and B in
  // consecutive cycles from an offset after the command that sweeps the end
  // of the release.
  task automatic arrival_at_walk_end();
    logic [10:0] a = context_of(0, 1);
    logic [10:0] b = context_of(0, 2);

    for (int offset = 0; offset < 42; offset += 3) begin
      repeat (2) void'(env.send(a, OPEN_NOTIFY, BEAT_BYTES));
      wait_ingress();
      cycles(ADMIT_LATENCY + 20);
      command_at(0, OPCODE_RELEASE, a);
      for (int i = 0; i < 4; i++) begin
        packet_at(offset + i, env.packet((i % 2) ? b : a, OPEN_NOTIFY, BEAT_BYTES));
      end
      cycles(offset + 80);
    end
    env.release_context(a);
    env.release_context(b);
    settle();
  endtask

  // ==========================================================================
  // Walk at the page writer's heels
  // ==========================================================================
  // With free pages in one bank only, every record write and tail link goes to
  // one link macro, so the record queue fills, the writer stalls and first
  // beats wait in the input buffer. A release of a context whose packets are
  // still buffered then walks into packets that are being written.
  localparam int CHASE_ROUNDS = 24;

  task automatic walk_behind_writer(int slice);
    logic [10:0] held[4];
    logic [10:0] load = context_of(slice, 30);
    bit          stop = 0;

    foreach (held[j]) begin
      held[j] = context_of(slice, 20 + j);
    end
    for (int k = 0; k < PAGES - PAGE_RESERVE; k++) begin
      void'(env.send(held[k % 4], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(held[3]);
    settle();

    fork
      begin
        while (!stop) begin
          @(posedge clk_core);
          while (env.ingress_queue.size() < 4) begin
            void'(env.send(load, OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
          end
        end
      end
      begin
        for (int round = 0; round < CHASE_ROUNDS; round++) begin
          logic [10:0] chased = context_of(slice, 40 + round);
          repeat (3) void'(env.send(chased, OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
          env.release_context(load);
          command_at(round % 16, OPCODE_RELEASE, chased);
          cycles(40);
          env.release_context(chased);
        end
        stop = 1;
      end
    join
    settle();
    env.release_context(load);
    for (int round = 0; round < CHASE_ROUNDS; round++) begin
      env.release_context(context_of(slice, 40 + round));
    end
    foreach (held[j]) begin
      env.release_context(held[j]);
    end
    settle();
  endtask

  // ==========================================================================
  // Held command queue of one slice
  // ==========================================================================
  // The release of A waits on held egress, so the discard of A behind it holds
  // the slice's command queue, and the releases of B behind that fill the
  // queue and then the command stage of the top. Each B holds one packet, so
  // a command lost on the way leaves a packet behind.
  //
  // Walks leave the walk queue from its front entry, so a walk started behind
  // n others sits in entry n. Releases of other contexts started first put
  // the walk of A into each entry in turn. The first of them stalls on held
  // egress in place of A, so no walk moves up during the window.
  localparam int HELD_FOLLOWERS = 8;

  task automatic queue_held_by_release(int slice, int ahead);
    logic [10:0] a = context_of(slice, 110);
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];
    longint      commands;
    longint      start;
    longint      taken;
    int          stalls = 0;

    repeat (4) void'(env.send(a, OPEN_QUIET, 1024));
    for (int i = 0; i < HELD_FOLLOWERS; i++) begin
      void'(env.send(context_of(slice, 111 + i), OPEN_QUIET, 64));
    end
    for (int j = 0; j < ahead; j++) begin
      repeat ((j == 0) ? 4 : 1) void'(env.send(context_of(slice, 120 + j), OPEN_QUIET, (j == 0) ? 1024 : 64));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);

    read_counter_words(start_counts);
    env.egress_mode = READY_LOW;

    // Started one at a time, so that the round-robin pick keeps their order
    for (int j = 0; j < ahead; j++) begin
      env.release_context(context_of(slice, 120 + j));
      cycles(40);
    end

    commands = env.commands;
    env.release_context(a);
    discard(a);
    for (int i = 0; i < HELD_FOLLOWERS; i++) begin
      env.release_context(context_of(slice, 111 + i));
    end
    start = dbe_log::cycle;
    while (dbe_log::cycle < start + 400) begin
      @(posedge clk_core);
      stalls += (cmd_valid && cmd_ready !== 1'b1) ? 1 : 0;
    end
    taken = env.commands - commands;
    dbe_log::note($sformatf("held queue of slice %0d, %0d walks ahead: command port held for %0d of 400 cycles, %0d commands taken",
                            slice, ahead, stalls, taken));
    dbe_log::check(stalls > 0, $sformatf("held queue of slice %0d, %0d walks ahead: cmd_ready never fell with %0d commands behind a held one",
                                         slice, ahead, HELD_FOLLOWERS));
    dbe_log::check(taken < HELD_FOLLOWERS + 2,
                   $sformatf("held queue of slice %0d, %0d walks ahead: all %0d commands taken while the discard of A waited",
                             slice, ahead, taken));
    env.egress_mode = READY_HIGH;
    settle();
    read_counter_words(end_counts);

    dbe_log::check(env.commands - commands == HELD_FOLLOWERS + 2,
                   $sformatf("held queue of slice %0d, %0d walks ahead: %0d commands taken, expected %0d", slice, ahead,
                             env.commands - commands, HELD_FOLLOWERS + 2));
    check_rise(end_counts, start_counts, EVENT_SENT, 4 + HELD_FOLLOWERS + ((ahead > 0) ? 3 + ahead : 0),
               "releases behind a held queue");
    check_rise(end_counts, start_counts, EVENT_FREED, 0, "discard behind a release");
    check_rise(end_counts, start_counts, EVENT_REJECTED, 1, "discard behind a release");
  endtask

  // A discard of 60 packets runs while the release of the same context waits
  // behind it, with releases of other contexts queued behind that.
  task automatic queue_held_by_discard(int slice);
    logic [10:0] a = context_of(slice, 110);
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];
    longint      commands = env.commands;

    repeat (60) void'(env.send(a, OPEN_QUIET, 512));
    for (int i = 0; i < HELD_FOLLOWERS; i++) begin
      void'(env.send(context_of(slice, 111 + i), OPEN_QUIET, 64));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);

    read_counter_words(start_counts);
    discard(a);
    env.release_context(a);
    for (int i = 0; i < HELD_FOLLOWERS; i++) begin
      env.release_context(context_of(slice, 111 + i));
    end
    settle();
    read_counter_words(end_counts);

    dbe_log::check(env.commands - commands == HELD_FOLLOWERS + 2,
                   $sformatf("held queue of slice %0d: %0d commands taken, expected %0d", slice,
                             env.commands - commands, HELD_FOLLOWERS + 2));
    check_rise(end_counts, start_counts, EVENT_FREED, 60, "discard ahead of a release");
    check_rise(end_counts, start_counts, EVENT_SENT, HELD_FOLLOWERS, "releases behind a held queue");
    check_rise(end_counts, start_counts, EVENT_REJECTED, 1, "release behind a discard");
  endtask

  // ==========================================================================
  // Run expiry
  // ==========================================================================
  task automatic test_expiry();
    int          slice = env.generator.range(0, SLICES - 1);
    logic [10:0] held;
    logic [10:0] skipped;
    longint      start;

    watchdog = dbe_log::cycle + 70000;
    open_profiles();
    write_profile(7, limits(1023, 65535, 1, 1));
    write_profile(8, limits(1023, 65535, 3, 0));
    write_profile(9, limits(1023, 65535, 0, 1));
    write_profile(10, limits(1023, 65535, 2, 1));
    write_tick(1024);

    expiry_under_load();

    // A context that never expires
    held = context_of((slice + 2) % SLICES, 5);
    void'(env.send(held, 9, 200));

    // DR-14 expiry skipped under release
    skipped = context_of((slice + 1) % SLICES, 9);
    repeat (2) void'(env.send(skipped, 10, 1500));
    wait_ingress();
    cycles(60);
    env.egress_mode = READY_LOW;
    env.release_context(skipped);

    // DR-6 burst of first packets
    start = dbe_log::cycle;
    for (int i = 0; i < env.contexts; i++) begin
      void'(env.send(env.context_id(slice, i), (i % 2) ? 5'd8 : 5'd7, env.generator.range(1, 32)));
    end
    wait_ingress();
    while (dbe_log::cycle < start + 3500) begin
      @(posedge clk_core);
    end
    env.egress_mode = READY_HIGH;
    while (dbe_log::cycle < start + 5 * 1024 + 1200) begin
      @(posedge clk_core);
    end
    settle();

    expiry_behind_record();
    expiry_every_phase();

    // First-packet record ahead of an expiry that the record port held
    record_ahead_of_expiry();

    // First-packet records ahead of expiries paced with the generator
    expiry_paced_with_records();

    checkpoint();
  endtask

  // ==========================================================================
  // Expiry at every phase of the wheel pointer
  // ==========================================================================
  // In eight tick periods in turn, a first packet with expiry 1 goes to a new
  // context of every slice, so that each slice arms a context at every value
  // of the low three bits of its slot pointer.
  task automatic expiry_every_phase();
    for (int period = 0; period < 8; period++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(env.send(context_of(slice, 120 + period), 7, BEAT_BYTES));
      end
      cycles(1024);
    end
    cycles(2 * 1024 + EXPIRY_LATENCY);
    settle();
  endtask

  // ==========================================================================
  // Expiry under full ingress to one slice
  // ==========================================================================
  // Every waiting operation of the slice must then wait for the cycle that its
  // withheld credit opens, so one slot of expiries outlasts several ticks. The
  // load goes to a context at its packet limit and is dropped. Once the slot
  // has expired, only empty slots are scanned and a beat enters every cycle.
  localparam logic [4:0] EXPIRE_QUIET = 5'd18;
  localparam logic [4:0] HOLD_ONE     = 5'd19;
  localparam int         LOADED       = 1;

  bit flood_stop = 0;

  task automatic expiry_under_load();
    int          armed   = env.contexts - 3;
    logic [10:0] full    = context_of(LOADED, env.contexts - 2);
    int          expired = env.model.records_expired;
    longint      limit;
    int          ingress_rate;
    int          egress_rate;

    write_profile(EXPIRE_QUIET, limits(1023, 65535, 1, 0));
    write_profile(HOLD_ONE, limits(1, 65535));

    // The first packets come no faster than arms are applied, so that no arm
    // waits in the pending bitmap for an operation cycle. An expiry and its
    // discard then each wait up to 17 cycles.
    env.model.expiry_slack = 40 * armed;
    for (int i = 0; i < armed; i++) begin
      void'(env.send(context_of(LOADED, i), EXPIRE_QUIET, BEAT_BYTES, 2));
    end
    void'(env.send(full, HOLD_ONE, BEAT_BYTES));
    wait_ingress();
    env.model.expiry_slack = 0;

    limit = dbe_log::cycle + 3 * 1024 + 40 * armed;
    fork
      begin
        while (!flood_stop) begin
          @(posedge clk_core);
          while (env.ingress_queue.size() < 4) begin
            void'(env.send(full, HOLD_ONE, env.generator.range(1, BEAT_BYTES)));
          end
        end
      end
      begin
        while (env.model.records_expired - expired < armed && dbe_log::cycle < limit) begin
          @(posedge clk_core);
        end
        cycles(100);
        measure("loaded_after_expiry", 1024, ingress_rate, egress_rate);
        flood_stop = 1;
      end
    join
    flood_stop = 0;
    dbe_log::check(env.model.records_expired - expired == armed,
                   $sformatf("expiry under load: %0d of %0d expired records by cycle %0d",
                             env.model.records_expired - expired, armed, limit));
    dbe_log::check(ingress_rate == 1000,
                   $sformatf("expiry under load: ingress %0d beats per 1000 cycles once the slot had expired", ingress_rate));
    settle();
    env.release_context(full);
    settle();
  endtask

  // ==========================================================================
  // Expiry while a first-packet record waits
  // ==========================================================================
  // With the record port held, first packets of other contexts fill the record
  // path ahead of A in four slices at once, from 4 to 16 of them. A has expiry
  // 1 and is held for two ticks.
  task automatic expiry_behind_record();
    dbe_packet first[4];

    env.record_mode = READY_LOW;
    foreach (first[slice]) begin
      for (int i = 0; i < 4 * (slice + 1); i++) begin
        void'(env.send(context_of(slice, 100 + i), OPEN_NOTIFY, 64));
      end
    end
    foreach (first[slice]) begin
      first[slice] = env.send(context_of(slice, 1), 7, 100);
    end
    wait_ingress();
    cycles(2 * 1024 + 200);
    env.record_mode = READY_HIGH;
    settle();

    foreach (first[slice]) begin
      dbe_log::check(first[slice].record_seen && first[slice].expired_cycle > first[slice].record_cycle,
                     $sformatf("expiry behind a record: %s has first-packet record at %0d, expired record at %0d",
                               first[slice].describe(), first[slice].record_cycle, first[slice].expired_cycle));
    end
  endtask

  // ==========================================================================
  // First-packet record ahead of a held expiry
  // ==========================================================================
  // With the record port held, one-beat first packets to 48 contexts of one
  // slice fill the record path, and a two-beat first packet with expiry 1 arms
  // context C to expire at a tick 1.5 periods later. The port opens shortly
  // before that tick, so C expires while the generator still works through
  // the pending records and the first-packet record of C waits. The generator
  // takes pending contexts round-robin, and each round's C sits just below the
  // last one, so its record is taken last. The tick is known only to within
  // the TICK_PERIOD access, so the port opens 30 and 60 cycles ahead of it in
  // turn. The run's final drain releases the contexts.
  localparam int ORDER_SLICE   = 5;
  localparam int ORDER_CONTEXT = 100;
  localparam int ORDER_AHEAD   = 48;

  task automatic record_ahead_of_expiry();
    int        leads[2] = '{30, 60};
    longint    period   = env.model.tick_period;
    longint    origin   = (env.model.tick_start + env.model.tick_finish) / 2;
    longint    tick     = origin + period * ((dbe_log::cycle + 1600 - origin) / period + 1);
    int        ahead[$];
    dbe_packet timed[2];

    for (int i = 0; i < env.contexts; i++) begin
      if (i < ORDER_CONTEXT - 1 || i > ORDER_CONTEXT) begin
        ahead.push_back(i);
      end
    end

    foreach (leads[round]) begin
      env.record_mode = READY_LOW;
      for (int i = 0; i < ORDER_AHEAD; i++) begin
        void'(env.send(context_of(ORDER_SLICE, ahead[ORDER_AHEAD * round + i]), OPEN_NOTIFY,
                       env.generator.range(1, BEAT_BYTES)));
      end
      while (dbe_log::cycle < tick - period - period / 2) begin
        @(posedge clk_core);
      end
      timed[round] = env.send(context_of(ORDER_SLICE, ORDER_CONTEXT - round), 7, 2 * BEAT_BYTES);
      while (dbe_log::cycle < tick - leads[round]) begin
        @(posedge clk_core);
      end
      env.record_mode = READY_HIGH;
      cycles(300);
      tick += 2 * period;
    end

    foreach (timed[round]) begin
      dbe_log::check(timed[round].record_seen && timed[round].expired_cycle > timed[round].record_cycle,
                     $sformatf("record port opened %0d cycles before the expiry tick: %s has first-packet record at %0d, %s",
                               leads[round], timed[round].describe(), timed[round].record_cycle,
                               $sformatf("expired record at %0d", timed[round].expired_cycle)));
    end
  endtask

  // ==========================================================================
  // First-packet records ahead of expiries paced with the generator
  // ==========================================================================
  // With the record port held, one-beat first packets to 16 contexts of one
  // slice fill the record path and leave the rest pending. First packets with
  // expiry 1 then arm 64 more contexts for a tick 1.5 periods later, their
  // first-packet records pending too. The port opens ahead of the tick, so the
  // generator is still working up through the armed contexts when the scan
  // starts behind it. Expired records built straight into the FIFO slow the
  // generator, and the scan catches up until both take one context a cycle
  // apart. With fewer armed contexts the catch-up seldom comes in time. The
  // tick is known only to within the TICK_PERIOD access, so the port opens
  // 40 to 96 cycles ahead of it in turn. Each round releases the 16 contexts
  // and the armed ones expire, so every round reuses them all.
  localparam int PACED_SLICE       = 6;
  localparam int PACED_AHEAD       = 136;
  localparam int PACED_AHEAD_COUNT = 16;
  localparam int PACED_ARMED       = 32;
  localparam int PACED_ARMED_COUNT = 64;
  localparam int PACED_ROUNDS      = 5;

  task automatic expiry_paced_with_records();
    int        leads[PACED_ROUNDS] = '{40, 54, 68, 82, 96};
    longint    period              = env.model.tick_period;
    longint    origin              = (env.model.tick_start + env.model.tick_finish) / 2;
    longint    tick;
    dbe_packet armed[PACED_ROUNDS][PACED_ARMED_COUNT];

    foreach (leads[round]) begin
      tick = origin + period * ((dbe_log::cycle + 1600 - origin) / period + 1);

      // Record path full
      env.record_mode = READY_LOW;
      for (int i = 0; i < PACED_AHEAD_COUNT; i++) begin
        void'(env.send(context_of(PACED_SLICE, PACED_AHEAD + i), OPEN_NOTIFY, env.generator.range(1, BEAT_BYTES)));
      end

      // Contexts armed for the tick
      while (dbe_log::cycle < tick - period - period / 2) begin
        @(posedge clk_core);
      end
      for (int i = 0; i < PACED_ARMED_COUNT; i++) begin
        armed[round][i] = env.send(context_of(PACED_SLICE, PACED_ARMED + i), 7, env.generator.range(1, BEAT_BYTES));
      end

      // Port open ahead of the tick
      while (dbe_log::cycle < tick - leads[round]) begin
        @(posedge clk_core);
      end
      env.record_mode = READY_HIGH;

      // Released only after the scan, as a release start in S0 would take
      // cycles from the expiries.
      cycles(400);
      for (int i = 0; i < PACED_AHEAD_COUNT; i++) begin
        env.release_context(context_of(PACED_SLICE, PACED_AHEAD + i));
      end
      settle();
    end

    foreach (armed[round]) begin
      for (int i = 0; i < PACED_ARMED_COUNT; i++) begin
        dbe_log::check(armed[round][i].record_seen && armed[round][i].expired_cycle > armed[round][i].record_cycle,
                       $sformatf("record port opened %0d cycles before the expiry tick: %s has first-packet record at %0d, %s",
                                 leads[round], armed[round][i].describe(), armed[round][i].record_cycle,
                                 $sformatf("expired record at %0d", armed[round][i].expired_cycle)));
      end
    end
  endtask

  // ==========================================================================
  // Run malformed
  // ==========================================================================
  task automatic test_malformed();
    logic [10:0] fill;
    logic [10:0] y;
    logic [10:0] z;
    logic [10:0] w;

    watchdog = dbe_log::cycle + 40000;
    open_profiles();
    write_profile(4, limits(1023, 65535, 0, 0));
    fill_profile();
    fill = context_of(4, 1);
    y    = context_of(4, 2);
    z    = context_of(4, 3);
    w    = context_of(4, 4);

    // Store capacity before
    repeat (66) void'(env.send(fill, 4, 512));
    settle();
    env.release_context(fill);
    settle();

    // DR-8 malformed packets among good ones
    void'(env.send(y, OPEN_NOTIFY, 100));
    env.push(env.packet(y, OPEN_QUIET, 320, KIND_EARLY_END, 4));
    void'(env.send(y, OPEN_QUIET, 64));
    env.push(env.packet(y, OPEN_QUIET, 2048, KIND_EARLY_END, 1));
    env.push(env.packet(z, OPEN_NOTIFY, 64, KIND_LATE_END, 6));
    void'(env.send(z, OPEN_QUIET, 500));
    env.push(env.packet(z, OPEN_QUIET, 1, KIND_LATE_END, 3));
    env.push(env.packet(y, OPEN_QUIET, 16383, KIND_EARLY_END, 2));
    env.push(env.packet(z, OPEN_QUIET, 0, KIND_ZERO_LENGTH, 1));
    env.push(env.packet(y, OPEN_QUIET, 0, KIND_ZERO_LENGTH, 3));
    void'(env.send(y, OPEN_QUIET, 1000));
    env.push(env.packet(z, OPEN_QUIET, 200, KIND_LATE_END, 40));
    env.push(env.packet(z, OPEN_QUIET, 96, KIND_STRAY, 3));
    void'(env.send(z, OPEN_QUIET, 33));
    env.push(env.packet(y, OPEN_NOTIFY, 64, KIND_STRAY, 1));
    settle();
    env.release_context(y);
    env.release_context(z);
    settle();

    // DR-15 releases during malformed packets
    for (int round = 0; round < 2; round++) begin
      dbe_packet cut;
      repeat (2) void'(env.send(y, OPEN_QUIET, 400));
      cut = (round == 0) ? env.packet(y, OPEN_QUIET, 2048, KIND_EARLY_END, 20)
                         : env.packet(y, OPEN_QUIET, 64, KIND_LATE_END, 30);
      foreach (cut.gap[i]) begin
        cut.gap[i] = 2;
      end
      env.push(cut);
      void'(env.send(y, OPEN_QUIET, 250));
      while (cut.first_cycle < 0) begin
        @(posedge clk_core);
      end
      cycles(12);
      env.release_context(y);
      settle();
      env.release_context(y);
      settle();
    end

    // A discard of a context that holds a malformed packet
    void'(env.send(w, OPEN_NOTIFY, 150));
    env.push(env.packet(w, OPEN_QUIET, 900, KIND_EARLY_END, 7));
    void'(env.send(w, OPEN_QUIET, 150));
    settle();
    discard(w);
    settle();

    // Store capacity after, the same 64 packets
    repeat (66) void'(env.send(fill, 4, 512));
    settle();
    env.release_context(fill);
    settle();

    discard_into_open_packet();
    late_end_under_walk();

    checkpoint();
  endtask

  // ==========================================================================
  // Discard into a packet still being written
  // ==========================================================================
  // Ingress never interleaves packets, so B's packets go before and after
  // A's open packet and the pause inside it is idle.
  task automatic discard_into_open_packet();
    logic [10:0] a          = context_of(0, 1);
    logic [10:0] b          = context_of(0, 2);
    int          pauses[5]  = '{30, 30, 30, 60, 60};
    int          delays[5]  = '{5, 15, 25, 45, 55};
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];

    read_counter_words(start_counts);
    for (int round = 0; round < 5; round++) begin
      dbe_packet open_packet;
      repeat (2) void'(env.send(b, OPEN_NOTIFY, env.generator.range(1, 200)));
      void'(env.send(a, OPEN_NOTIFY, BEAT_BYTES));
      open_packet = env.packet(a, OPEN_NOTIFY, 4 * BEAT_BYTES);
      open_packet.gap[1] = pauses[round];
      env.push(open_packet);
      repeat (2) void'(env.send(b, OPEN_NOTIFY, env.generator.range(1, 200)));
      while (open_packet.first_cycle < 0) begin
        @(posedge clk_core);
      end
      command_at(1 + delays[round], OPCODE_DISCARD, a);
      cycles(delays[round] + 4);
      wait_ingress();
      cycles(80);
    end
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_FREED, 10, "discard into a packet still being written");
    check_rise(end_counts, start_counts, EVENT_SENT, 0, "discard into a packet still being written");
    env.release_context(b);
    settle();
  endtask

  // ==========================================================================
  // Late end under a walk
  // ==========================================================================
  // A 64-byte packet that ends on its fourth beat, with a pause of 20 cycles
  // before the third, and a release or discard of its context a few cycles
  // after its first beat.
  task automatic late_end_under_walk();
    logic [10:0] a = context_of(0, 1);
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];

    read_counter_words(start_counts);
    for (int round = 0; round < 8; round++) begin
      dbe_packet late  = env.packet(a, OPEN_NOTIFY, 2 * BEAT_BYTES, KIND_LATE_END, 4);
      int        delay = 1 + 3 * (round / 2);
      late.gap[1] = 20;
      env.push(late);
      while (late.first_cycle < 0) begin
        @(posedge clk_core);
      end
      command_at(delay, (round % 2 == 0) ? OPCODE_RELEASE : OPCODE_DISCARD, a);
      cycles(delay + 4);
      wait_ingress();
      cycles(80);
    end
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_MALFORMED, 8, "late end under a walk");
    check_rise(end_counts, start_counts, EVENT_SENT, 0, "late end under a walk");

    // Packets that came after their command, then the full store in A
    env.release_context(a);
    settle();
    begin
      logic [10:0] filled[$] = '{a};
      fill_stores(filled);
    end
  endtask

  // ==========================================================================
  // Run backpressure
  // ==========================================================================
  task automatic test_backpressure();
    logic [10:0] used[$];
    longint      start;
    longint      stalls = 0;

    watchdog = dbe_log::cycle + 70000;
    open_profiles();

    // Egress held low while releases are pending in every slice
    env.egress_mode = READY_LOW;
    for (int i = 0; i < 40; i++) begin
      logic [10:0] context_id = context_of(env.generator.range(0, SLICES - 1), env.generator.range(0, 3));
      void'(env.send(context_id, OPEN_QUIET, env.generator.range(33, 2048)));
      used.push_back(context_id);
    end
    wait_ingress();
    cycles(60);
    foreach (used[i]) begin
      env.release_context(used[i]);
    end
    cycles(3000);
    env.egress_mode = READY_HIGH;
    settle();

    // Egress ready 30% of cycles under traffic
    env.egress_mode    = READY_RANDOM;
    env.egress_percent = 30;
    stream(dbe_log::cycle + 3000, 0, SLICES, 8, 33, 1024, 300, OPEN_NOTIFY, OPEN_QUIET);
    env.egress_mode = READY_HIGH;
    drain();

    // DR-16 releases and expiries behind held records
    write_profile(14, limits(1023, 65535, 1, 1));
    write_tick(1024);
    used.delete();
    env.record_mode = READY_LOW;
    for (int i = 0; i < 8; i++) begin
      void'(env.send(context_of(6, 40 + i), 14, 300));
    end
    for (int i = 0; i < 24; i++) begin
      used.push_back(context_of(3, 40 + i));
      void'(env.send(used[i], OPEN_NOTIFY, 100));
    end
    for (int i = 0; i < 8; i++) begin
      used.push_back(context_of(5, 40 + i));
      void'(env.send(used[24 + i], OPEN_NOTIFY, 600));
    end
    wait_ingress();
    cycles(60);
    foreach (used[i]) begin
      env.release_context(used[i]);
    end
    cycles(3500);
    env.record_mode = READY_HIGH;
    settle();
    slot_behind_held_records();
    write_tick(0);

    // Records and egress at random under traffic
    env.record_mode    = READY_RANDOM;
    env.record_percent = 20;
    env.egress_mode    = READY_RANDOM;
    env.egress_percent = 60;
    stream(dbe_log::cycle + 2500, 0, SLICES, 32, 1, 600, 200, OPEN_NOTIFY, OPEN_NOTIFY);
    env.record_mode = READY_HIGH;
    env.egress_mode = READY_HIGH;
    drain();

    // Commands held behind a stalled release fill the command queue
    env.egress_mode = READY_LOW;
    used.delete();
    for (int i = 0; i < 6; i++) begin
      used.push_back(context_of(2, 70 + i));
      repeat (2) void'(env.send(used[i], OPEN_QUIET, 1024));
    end
    wait_ingress();
    cycles(60);
    foreach (used[i]) begin
      env.release_context(used[i]);
      discard(used[i]);
    end
    for (int i = 0; i < 20; i++) begin
      env.release_context(context_of(2, 90 + i));
    end
    start = dbe_log::cycle;
    while (dbe_log::cycle < start + 2000) begin
      @(posedge clk_core);
      stalls += (cmd_valid && cmd_ready !== 1'b1) ? 1 : 0;
    end
    dbe_log::note($sformatf("command port held for %0d of 2000 cycles", stalls));
    env.egress_mode = READY_HIGH;
    settle();

    release_behind_record();
    start_racing_first_packet();

    // DR-22 records of the south row under single-cycle stalls
    records_south_pulsed();

    // New buffering period while the walk of the last one waits on egress
    period_behind_walk();

    checkpoint();
  endtask

  // ==========================================================================
  // A whole slot expiring behind held records
  // ==========================================================================
  // Every context of every slice takes a first packet with expiry 1 while the
  // record port is held, so that both records of each context wait in the
  // pending bitmaps of its slice. Once the port runs, the two halves of the
  // die (slices 0, 1, 4 and 5, and slices 2, 3, 6 and 7) take it in turn, and
  // so do the two bands (slices 0 to 3 and slices 4 to 7).
  localparam int FAIR_RECORDS = 128;

  task automatic slot_behind_held_records();
    int     half_records[2] = '{0, 0};
    int     band_records[2] = '{0, 0};
    longint limit;

    // Every record of the engine waits behind the held port and then drains at one per cycle
    env.model.expiry_slack = 4 * SLICES * env.contexts;
    env.record_mode = READY_LOW;
    for (int i = 0; i < env.contexts; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(env.send(context_of(slice, i), 14, BEAT_BYTES));
      end
    end
    wait_ingress();
    env.model.expiry_slack = 0;
    cycles(2 * 1024 + 300);

    env.scoreboard.record_log.delete();
    env.scoreboard.log_records = 1;
    env.record_mode = READY_HIGH;
    limit = dbe_log::cycle + 4 * FAIR_RECORDS;
    while (env.scoreboard.record_log.size() < FAIR_RECORDS && dbe_log::cycle < limit) begin
      @(posedge clk_core);
    end
    env.scoreboard.log_records = 0;
    foreach (env.scoreboard.record_log[i]) begin
      if (i < FAIR_RECORDS) begin
        half_records[env.scoreboard.record_log[i][1]]++;
        band_records[env.scoreboard.record_log[i][2]]++;
      end
    end
    dbe_log::check(half_records[0] >= FAIR_RECORDS * 3 / 8 && half_records[1] >= FAIR_RECORDS * 3 / 8,
                   $sformatf("records from both halves waiting: the first %0d taken are %0d and %0d by half",
                             FAIR_RECORDS, half_records[0], half_records[1]));
    dbe_log::check(band_records[0] >= FAIR_RECORDS * 3 / 8 && band_records[1] >= FAIR_RECORDS * 3 / 8,
                   $sformatf("records from both bands waiting: the first %0d taken are %0d north and %0d south",
                             FAIR_RECORDS, band_records[0], band_records[1]));
    settle();
  endtask

  // ==========================================================================
  // Release behind an unbuilt record
  // ==========================================================================
  // Sixteen first packets of other contexts fill the record path of each of
  // four slices ahead of A, more than the slice and the top can hold, and A
  // is released 45 to 105 cycles after its first beat.
  task automatic release_behind_record();
    dbe_packet first[4];
    longint    rise;

    env.record_mode = READY_LOW;
    foreach (first[slice]) begin
      for (int i = 0; i < 16; i++) begin
        void'(env.send(context_of(slice, 100 + i), OPEN_NOTIFY, 64));
      end
    end
    foreach (first[slice]) begin
      first[slice] = env.send(context_of(slice, 1), OPEN_NOTIFY, 100);
    end
    wait_ingress();
    foreach (first[slice]) begin
      command_at(ADMIT_LATENCY + 5 + 20 * slice, OPCODE_RELEASE, context_of(slice, 1));
    end
    cycles(700);
    rise = dbe_log::cycle + 1;
    env.record_mode = READY_HIGH;
    settle();

    foreach (first[slice]) begin
      dbe_log::check(first[slice].record_seen, $sformatf("release behind a record: no first-packet record for %s",
                                                         first[slice].describe()));
      if (first[slice].out_first >= 0) begin
        dbe_log::check(first[slice].out_first > rise,
                       $sformatf("release behind a record: %s left egress in cycle %0d, before ddn_ready rose in %0d",
                                 first[slice].describe(), first[slice].out_first, rise));
      end
    end
  endtask

  // ==========================================================================
  // Command start racing a first packet
  // ==========================================================================
  // A release and a one-beat first packet to an empty context, the packet
  // from 8 cycles ahead of the command to 15 behind it, one offset in each
  // slice at a time. The first-packet record is due in every order.
  task automatic start_racing_first_packet();
    dbe_packet raced[$];

    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [10:0] a      = context_of(slice, 1 + round);
        int          offset = -8 + 8 * round + slice;
        dbe_packet   made   = env.packet(a, OPEN_NOTIFY, BEAT_BYTES);
        command_at(8 + 24 * slice, OPCODE_RELEASE, a);
        packet_at(8 + 24 * slice + offset, made);
        raced.push_back(made);
      end
      cycles(24 * SLICES + 40);
    end
    settle();

    foreach (raced[i]) begin
      dbe_log::check(raced[i].record_seen, $sformatf("command start racing a first packet: no first-packet record for %s",
                                                     raced[i].describe()));
    end
  endtask

  // ==========================================================================
  // Records of the south row under single-cycle stalls
  // ==========================================================================
  // One-beat first packets go to slices 4 to 7 in turn, one a cycle, so the
  // south group offers a record in every cycle, while ddn_ready falls in single
  // cycles. Every packet opens a buffering period with notify enable, so
  // exactly one record is due for each.
  localparam int PULSED_ROUNDS = 96;

  task automatic records_south_pulsed();
    longint    start_counts[COUNTERS];
    longint    end_counts[COUNTERS];
    longint    records = env.records;
    longint    start;
    longint    stalls;
    dbe_packet sent[$];

    read_counter_words(start_counts);
    start  = dbe_log::cycle;
    stalls = env.model.record_stalls;
    env.record_mode    = READY_PULSE;
    env.record_percent = 50;
    for (int round = 0; round < PULSED_ROUNDS; round++) begin
      for (int slice = 4; slice < SLICES; slice++) begin
        sent.push_back(env.send(context_of(slice, 20 + round), OPEN_NOTIFY, BEAT_BYTES));
      end
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 200);
    env.record_mode = READY_HIGH;
    dbe_log::note($sformatf("south records under single-cycle stalls: %0d taken in %0d cycles with ddn_ready low %0d times",
                            env.records - records, dbe_log::cycle - start, env.model.record_stalls - stalls));
    settle();
    read_counter_words(end_counts);

    dbe_log::check(env.records - records == sent.size(),
                   $sformatf("south records under single-cycle stalls: %0d taken, expected %0d",
                             env.records - records, sent.size()));
    check_rise(end_counts, start_counts, EVENT_NOTIFIED, sent.size(), "south records under single-cycle stalls");
    check_rise(end_counts, start_counts, EVENT_ADMITTED, sent.size(), "south records under single-cycle stalls");
    foreach (sent[i]) begin
      dbe_log::check(sent[i].record_seen, $sformatf("south records under single-cycle stalls: no record for %s",
                                                    sent[i].describe()));
    end
  endtask

  // ==========================================================================
  // New buffering period behind a waiting walk
  // ==========================================================================
  // Egress is held while every slice releases context O, which holds four
  // 16-beat packets, so that the walker of each slice waits on O. Context C
  // then ends its buffering period of one packet at a tick, by an expiry
  // (slices 0 to 2), a release (3 to 5) or a discard (6 and 7), and a first
  // packet with expiry 1 opens a new period 20, 170 or 320 cycles later, while
  // the walk of the old period still waits behind O. Egress stays held past
  // the new period's second tick, at which the new period must expire. The
  // run's final drain releases the contexts.
  localparam logic [4:0] PERIOD_PROFILE = 5'd14;
  localparam int         PERIOD_LOAD    = 4;
  localparam int         PERIOD_LOADED  = 150;
  localparam int         PERIOD_CONTEXT = 151;

  // The new first packet goes the given number of cycles after the expired
  // record of the last period leaves, or after the command is accepted.
  task automatic restart_after(int slice, int ending, int offset, logic [10:0] restarted, dbe_packet last,
                               dbe_packet fresh, longint tick);
    fork
      begin
        longint ended;
        if (ending == 0) begin
          while (last.expired_cycle < 0 && dbe_log::cycle < tick + EXPIRY_LATENCY) begin
            @(posedge clk_core);
          end
          ended = dbe_log::cycle;
        end else begin
          while (dbe_log::cycle < tick + 4 * slice) begin
            @(posedge clk_core);
          end
          @(negedge clk_core);
          env.command((ending == 1) ? OPCODE_RELEASE : OPCODE_DISCARD, restarted);
          while (!env.model.active.exists(int'(restarted)) || env.model.active[int'(restarted)].size() == 0) begin
            @(posedge clk_core);
          end
          ended = env.model.active[int'(restarted)][0].cycle;
        end
        while (dbe_log::cycle < ended + offset) begin
          @(posedge clk_core);
        end
        @(negedge clk_core);
        env.push(fresh);
      end
    join_none
  endtask

  task automatic period_behind_walk();
    int        endings[SLICES] = '{0, 0, 0, 1, 1, 1, 2, 2};
    int        offsets[SLICES] = '{20, 170, 320, 20, 170, 320, 20, 320};
    string     names[3]        = '{"expiry", "release", "discard"};
    longint    period;
    longint    origin;
    longint    tick;
    dbe_packet last[SLICES];
    dbe_packet fresh[SLICES];

    write_profile(PERIOD_PROFILE, limits(1023, 65535, 1, 1));
    write_tick(1024);
    period = env.model.tick_period;
    origin = (env.model.tick_start + env.model.tick_finish) / 2;

    // Loads of the walkers
    for (int slice = 0; slice < SLICES; slice++) begin
      repeat (PERIOD_LOAD) void'(env.send(context_of(slice, PERIOD_LOADED), OPEN_QUIET, 16 * BEAT_BYTES));
    end
    tick = origin + period * ((dbe_log::cycle + 2100 - origin) / period + 1);
    while (dbe_log::cycle < tick - period - period / 2) begin
      @(posedge clk_core);
    end

    // Last buffering period of C, armed for the tick in the expiry slices
    for (int slice = 0; slice < SLICES; slice++) begin
      last[slice]  = env.send(context_of(slice, PERIOD_CONTEXT), (endings[slice] == 0) ? PERIOD_PROFILE : OPEN_QUIET,
                              2 * BEAT_BYTES);
      fresh[slice] = env.packet(context_of(slice, PERIOD_CONTEXT), PERIOD_PROFILE, 2 * BEAT_BYTES);
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.egress_mode = READY_LOW;
    for (int slice = 0; slice < SLICES; slice++) begin
      env.release_context(context_of(slice, PERIOD_LOADED));
    end

    // New periods, egress held past their expiry tick
    for (int slice = 0; slice < SLICES; slice++) begin
      restart_after(slice, endings[slice], offsets[slice], context_of(slice, PERIOD_CONTEXT), last[slice], fresh[slice], tick);
    end
    while (dbe_log::cycle < tick + 2 * period + 200) begin
      @(posedge clk_core);
    end
    env.egress_mode = READY_HIGH;
    while (dbe_log::cycle < tick + 2 * period + EXPIRY_LATENCY + 100) begin
      @(posedge clk_core);
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      string what = $sformatf("context %0d, new period %0d cycles after the %s of the last behind a waiting walk",
                              context_of(slice, PERIOD_CONTEXT), offsets[slice], names[endings[slice]]);
      dbe_log::note($sformatf("%s: first beat in cycle %0d, first-packet record in %0d, expired record in %0d", what,
                              fresh[slice].first_cycle, fresh[slice].record_cycle, fresh[slice].expired_cycle));
      if (endings[slice] == 0) begin
        dbe_log::check(last[slice].expired_cycle >= 0, $sformatf("%s: the last period did not expire", what));
      end
      if (endings[slice] == 0 || offsets[slice] > ADMIT_LATENCY) begin
        dbe_log::check(fresh[slice].record_seen,
                       $sformatf("%s: no first-packet record for %s", what, fresh[slice].describe()));
      end
      if (fresh[slice].record_seen) begin
        dbe_log::check(fresh[slice].expired_cycle >= 0,
                       $sformatf("%s: %s, first packet of the new period, did not expire by cycle %0d", what,
                                 fresh[slice].describe(), tick + 2 * period + EXPIRY_LATENCY + 100));
      end
    end
  endtask

  // ==========================================================================
  // Run clock_gate
  // ==========================================================================
  task automatic test_clock_gate();
    logic [31:0] status;
    logic [10:0] context_id;

    watchdog = dbe_log::cycle + 55000;
    open_profiles();
    write_profile(11, limits(1023, 65535, 1, 1));

    // Every gate closed after reset with no traffic
    cycles(300);
    read_status(status);
    dbe_log::check(status[0] === 1'b1 && status[15:8] === 8'h00,
                   $sformatf("STATUS %h at rest, expected core ready and every slice clock stopped", status));

    // DR-10 commands to sleeping slices
    env.release_context(context_of(2, 7));
    discard(context_of(5, 8));
    settle();

    // DR-10 packet held across idle time
    context_id = context_of(6, 9);
    void'(env.send(context_id, OPEN_NOTIFY, 300));
    cycles(1000);
    read_status(status);
    dbe_log::check(status[15:8] === 8'b0100_0000,
                   $sformatf("STATUS %h while only slice 6 holds a packet", status));
    env.release_context(context_id);
    settle();
    cycles(200);
    read_status(status);
    dbe_log::check(status[15:8] === 8'h00, $sformatf("STATUS %h after the release emptied slice 6", status));

    // DR-10 wake around the closing count
    for (int delay = 4; delay <= 40; delay += 3) begin
      context_id = context_of(delay % SLICES, delay);
      void'(env.send(context_id, OPEN_NOTIFY, 64 + delay));
      wait_ingress();
      cycles(delay);
      env.release_context(context_id);
      cycles(delay + 10);
    end
    settle();

    // A command and a beat for one context meet at a sleeping slice
    for (int k = 0; k < 6; k++) begin
      context_id = context_of(1, 50 + k);
      void'(env.send(context_id, OPEN_QUIET, 100));
      env.release_context(context_id);
      cycles(40);
    end
    settle();
    drain();

    // DR-10 ticks to sleeping slices
    write_tick(1024);
    cycles(2500);
    context_id = context_of(4, 12);
    void'(env.send(context_id, 11, 64));
    cycles(2600);
    settle();
    write_tick(0);
    cycles(300);
    read_status(status);
    dbe_log::check(status[15:8] === 8'h00, $sformatf("STATUS %h with the timer stopped and every context empty", status));

    // DR-23 first beats to sleeping slices, back to back
    first_edge_wakes();

    // DR-23 packets dropped by the byte limit across a sleep
    dropped_across_sleep();

    // DR-21 bursts among sleeping slices
    wake_bursts();
  endtask

  // Cycles in which a beat on the port meets ing_ready low
  int ingress_stalls = 0;

  task automatic count_ingress_stalls(ref bit counting);
    while (counting) begin
      @(posedge clk_core);
      ingress_stalls += (ing_valid === 1'b1 && ing_ready !== 1'b1) ? 1 : 0;
    end
  endtask

  task automatic expect_all_asleep(string what);
    logic [31:0] status;
    cycles(300);
    read_status(status);
    dbe_log::check(status[15:8] === 8'h00, $sformatf("STATUS %h %s, expected every slice clock stopped", status, what));
  endtask

  // ==========================================================================
  // First beats to sleeping slices
  // ==========================================================================
  // With every slice asleep, one-beat packets to a north and a south slice and
  // a three-beat packet to a third slice follow each other without a gap, so
  // each first beat reaches its slice on the edges right after the gate opens.
  // A wake costs no ingress cycle here.
  task automatic first_edge_wakes();
    longint    start_counts[COUNTERS];
    longint    end_counts[COUNTERS];
    dbe_packet round_packets[$];
    bit        counting = 1;

    expect_all_asleep("before the first-edge wakes");
    read_counter_words(start_counts);
    ingress_stalls = 0;
    fork
      count_ingress_stalls(counting);
      begin
        for (int round = 0; round < SLICES; round++) begin
          int slices[3] = '{round, (round + 4) % SLICES, (round + 3) % SLICES};
          round_packets.delete();
          round_packets.push_back(env.send(context_of(slices[0], 80 + round), OPEN_QUIET, BEAT_BYTES));
          round_packets.push_back(env.send(context_of(slices[1], 80 + round), OPEN_QUIET, 17));
          round_packets.push_back(env.send(context_of(slices[2], 80 + round), OPEN_QUIET, 3 * BEAT_BYTES));
          wait_ingress();
          cycles(ADMIT_LATENCY + 20);
          foreach (round_packets[i]) begin
            env.release_context(round_packets[i].context_id);
          end
          for (int wait_cycles = 0; wait_cycles < 1000 && (round_packets[0].out_last < 0 ||
               round_packets[1].out_last < 0 || round_packets[2].out_last < 0); wait_cycles++) begin
            @(posedge clk_core);
          end
          expect_all_asleep($sformatf("after first-edge round %0d", round));
        end
        counting = 0;
      end
    join
    dbe_log::check(ingress_stalls == 0,
                   $sformatf("first beats to sleeping slices: ing_ready low under %0d beats", ingress_stalls));
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_ADMITTED, 3 * SLICES, "first beats to sleeping slices");
    check_rise(end_counts, start_counts, EVENT_SENT, 3 * SLICES, "first beats to sleeping slices");
  endtask

  // ==========================================================================
  // Packets dropped across a sleep
  // ==========================================================================
  // A packet over the byte limit alone is dropped at its first beat, and the
  // slice may stop its clock in a 40-cycle gap before the packet's last beat
  // unless an open dropped packet keeps it busy. That beat must still
  // reach the slice with no ingress cycle lost, and the packet behind it must
  // be taken whole. The later beats name another slice in their context ID,
  // which the top ignores.
  localparam int DROP_GAP      = 40;
  localparam int DROP_GAP_LONG = 200;

  task automatic dropped_across_sleep();
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];
    dbe_packet   dropped[$];
    dbe_packet   behind[$];
    logic [31:0] status;
    bit          counting = 1;
    int          trials   = SLICES + 1;

    write_profile(BYTES_100, limits(1023, 100));
    expect_all_asleep("before the dropped packets");
    read_counter_words(start_counts);
    ingress_stalls = 0;
    fork
      count_ingress_stalls(counting);
      begin
        // The last trial's long gap leaves room for a STATUS read inside it
        for (int trial = 0; trial < trials; trial++) begin
          int        slice = (trial < SLICES) ? (7 * trial + 4) % SLICES : 7;
          dbe_packet over  = env.packet(context_of(slice, 70 + trial), BYTES_100, 200);
          over.gap[over.beats - 2] = (trial < SLICES) ? DROP_GAP : DROP_GAP_LONG;
          over.later_slice         = (slice + 3) % SLICES;
          env.push(over);
          dropped.push_back(over);
          behind.push_back(env.send(context_of(slice, 70 + trial), BYTES_100, 64));
          if (trial == trials - 1) begin
            while (over.first_cycle < 0) begin
              @(posedge clk_core);
            end
            cycles(DROP_GAP_LONG / 2);
            read_status(status);
            dbe_log::note($sformatf("dropped packet across a sleep: STATUS %h inside the gap of slice %0d",
                                    status, slice));
          end

          // Each slice is empty again before the next trial
          wait_ingress();
          cycles(ADMIT_LATENCY + 20);
          env.release_context(behind[trial].context_id);
          for (int wait_cycles = 0; wait_cycles < 1000 && behind[trial].out_last < 0; wait_cycles++) begin
            @(posedge clk_core);
          end
          cycles(100);
        end
        counting = 0;
      end
    join
    dbe_log::check(ingress_stalls == 0,
                   $sformatf("packets dropped across a sleep: ing_ready low under %0d beats", ingress_stalls));
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_DROPPED, trials, "packets dropped across a sleep");
    check_rise(end_counts, start_counts, EVENT_ADMITTED, trials, "packets behind those dropped across a sleep");
    check_rise(end_counts, start_counts, EVENT_SENT, trials, "packets behind those dropped across a sleep");
    foreach (behind[i]) begin
      dbe_log::check(dropped[i].fate == FATE_DROPPED && behind[i].fate == FATE_SENT,
                     $sformatf("packets dropped across a sleep: %s ended %s, %s ended %s", dropped[i].describe(),
                               dropped[i].fate.name(), behind[i].describe(), behind[i].fate.name()));
    end
  endtask

  // Each burst is one packet of 24 beats, and the slices take turns, so a
  // slice sees seven bursts to other slices between two of its own. A burst is
  // released 41 cycles after its first beat, which leaves the slice about 60
  // cycles asleep before its next burst even at full rate.
  localparam int WAKE_BEATS  = 24;
  localparam int WAKE_LEAD   = 400;
  localparam int WAKE_WINDOW = 4800;

  task automatic wake_bursts();
    dbe_packet   bursts[$];
    longint      read_start[$];
    longint      read_end[$];
    logic [7:0]  read_running[$];
    logic [31:0] status;
    int          first_slice = env.generator.range(0, SLICES - 1);
    int          released    = 0;
    bit          feeding     = 1;
    longint      window_start = -1;
    longint      window_end;
    int          valid_low    = 0;
    int          ingress_rate;
    int          egress_rate;
    int          judged      = 0;
    int          asleep      = 0;
    int          asleep_in_slice[SLICES];

    fork
      // Traffic
      while (feeding) begin
        @(posedge clk_core);
        while (env.ingress_queue.size() < 3) begin
          int slice = (first_slice + bursts.size()) % SLICES;
          bursts.push_back(env.send(context_of(slice, env.generator.range(0, env.contexts - 1)), OPEN_QUIET,
                                    env.generator.range((WAKE_BEATS - 1) * BEAT_BYTES + 1, WAKE_BEATS * BEAT_BYTES)));
        end
        while (released < bursts.size() && bursts[released].first_cycle >= 0 &&
               dbe_log::cycle > bursts[released].first_cycle + ADMIT_LATENCY) begin
          env.release_context(bursts[released].context_id);
          released++;
        end
      end

      // Slice clocks
      while (feeding) begin
        read_status(status);
        read_start.push_back(u_apb.start_cycle);
        read_end.push_back(u_apb.end_cycle);
        read_running.push_back(status[15:8]);
      end

      // Ingress held busy
      while (feeding) begin
        @(posedge clk_core);
        if (window_start >= 0 && ing_valid !== 1'b1) begin
          valid_low++;
        end
      end

      // Rate
      begin
        cycles(WAKE_LEAD);
        window_start = dbe_log::cycle;
        measure("wake", WAKE_WINDOW, ingress_rate, egress_rate);
        window_end = dbe_log::cycle;
        feeding = 0;
      end
    join
    $display("FIGURE wake_ingress_beats_per_kcycle %0d", ingress_rate);
    dbe_log::check(valid_low == 0, $sformatf("ing_valid was low in %0d cycles of the wake window", valid_low));
    checkpoint();

    // A read counts for a burst only if it started after the slice's last
    // burst had left egress and ended before this burst's first beat was on
    // the port. Nothing else is sent to the slice in that time, so a stopped
    // clock seen then was still stopped when the burst came.
    foreach (asleep_in_slice[s]) begin
      asleep_in_slice[s] = 0;
    end
    for (int i = SLICES; i < bursts.size(); i++) begin
      dbe_packet earlier = bursts[i - SLICES];
      longint    shown   = bursts[i - 1].last_cycle;
      bit        stopped = 0;
      if (bursts[i].first_cycle < window_start || bursts[i].first_cycle >= window_end) begin
        continue;
      end
      judged++;
      foreach (read_end[r]) begin
        if (earlier.out_last >= 0 && read_start[r] > earlier.out_last && read_end[r] < shown &&
            !read_running[r][bursts[i].slice()]) begin
          stopped = 1;
        end
      end
      if (stopped) begin
        asleep++;
        asleep_in_slice[bursts[i].slice()]++;
      end
    end
    $display("FIGURE wake_bursts %0d", judged);
    $display("FIGURE wake_bursts_seen_asleep %0d", asleep);
    dbe_log::check(judged > 0 && asleep * 4 >= judged,
                   $sformatf("STATUS showed the slice asleep before %0d of %0d bursts, fewer than one in four", asleep, judged));
    foreach (asleep_in_slice[s]) begin
      dbe_log::check(asleep_in_slice[s] >= 2,
                     $sformatf("STATUS showed slice %0d asleep before %0d of its bursts, expected at least 2", s, asleep_in_slice[s]));
    end

    // The first error ends a run in Verilator, so the rate is judged last
    dbe_log::check(ingress_rate == 1000,
                   $sformatf("bursts among sleeping slices: ingress %0d beats per 1000 cycles, not 1000", ingress_rate));
  endtask

  // ==========================================================================
  // Run apb
  // ==========================================================================
  task automatic test_apb();
    logic [31:0] data;
    logic [10:0] context_id;
    longint      start;
    limits_t     old_value;
    limits_t     new_value;

    watchdog = dbe_log::cycle + 40000;

    // DR-12 identification and configuration
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONFIG, {7'd0, 9'(SCAN_CHAINS), 4'd8, 3'd0, 9'(CONTEXTS)}, 32'h01FF_F1FF);
    expect_register(ADDRESS_STATUS, 32'h1, 32'h1);

    // Unmapped and unaligned addresses, and writes to read-only registers
    read_register(12'h010, data, 1);
    read_register(12'h0FC, data, 1);
    read_register(12'h240, data, 1);
    read_register(12'hFFC, data, 1);
    read_register(12'h001, data, 1);
    read_register(12'h106, data, 1);
    write_register(12'h300, 32'h1234_5678, 1);
    write_register(ADDRESS_ID, 32'h0, 1);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 1);
    write_register(ADDRESS_COUNTER + 12'h008, 32'h1, 1);
    write_register(ADDRESS_COUNTER + 12'h00C, 32'h1, 1);
    expect_register(ADDRESS_ID, ID_VALUE);

    // High words before any capture
    for (int k = 0; k < COUNTERS; k++) begin
      expect_register(ADDRESS_COUNTER + 12'(8 * k + 4), 32'h0);
    end

    // Tick periods 1 to 1023 refused
    expect_register(ADDRESS_TICK_PERIOD, 32'h0, 32'h000F_FFFF);
    write_register(ADDRESS_TICK_PERIOD, 32'd1, 1);
    write_register(ADDRESS_TICK_PERIOD, 32'd1023, 1);
    expect_register(ADDRESS_TICK_PERIOD, 32'h0, 32'h000F_FFFF);
    write_tick(1024);
    expect_register(ADDRESS_TICK_PERIOD, 32'd1024, 32'h000F_FFFF);
    write_tick(20'hF_FFFF);
    expect_register(ADDRESS_TICK_PERIOD, 32'h000F_FFFF, 32'h000F_FFFF);
    write_tick(0);

    // Expiry 63 refused, and both words read back
    open_profiles();
    write_register(ADDRESS_PROFILE + 12'(8 * 12), {15'd0, 1'b1, 6'd63, 10'd7}, 1);
    write_profile(12, limits(517, 40000, 9, 1));
    expect_register(ADDRESS_PROFILE + 12'(8 * 12), profile_low(limits(517, 40000, 9, 1)), 32'h0001_FFFF);
    expect_register(ADDRESS_PROFILE + 12'(8 * 12 + 4), 32'd40000, 32'h0000_FFFF);

    // DR-11 profile written under traffic
    context_id = context_of(0, 5);
    for (int round = 0; round < 2; round++) begin
      old_value = (round == 0) ? limits(1023, 0) : limits(0, 65535);
      new_value = (round == 0) ? limits(0, 65535) : limits(1023, 0);
      write_profile(10, old_value);
      start = dbe_log::cycle;
      fork
        begin
          while (dbe_log::cycle < start + 1500) begin
            void'(env.send(context_id, 10, 32));
            wait_ingress();
          end
        end
        begin
          cycles(200);
          write_register(ADDRESS_PROFILE + 12'(8 * 10), profile_low(new_value));
          expect_register(ADDRESS_PROFILE + 12'(8 * 10), profile_low(old_value), 32'h0001_FFFF);
          cycles(300);
          write_profile(10, new_value);
        end
      join
      settle();
    end
    write_profile(10, limits(1023, 65535, 0, 1));
    repeat (5) void'(env.send(context_id, 10, 500));
    settle();
    env.release_context(context_id);
    settle();

    // Rejected commands have no other effect
    context_id = context_of(3, 33);
    repeat (3) void'(env.send(context_id, OPEN_NOTIFY, 128));
    wait_ingress();
    cycles(60);
    env.command(2'd2, context_id);
    env.command(2'd3, context_id);
    push_command_word({1'b1, 18'd0, context_id, OPCODE_RELEASE});
    push_command_word({18'd0, 1'b1, context_id, OPCODE_DISCARD});
    if (env.contexts < 256) begin
      env.release_context(env.context_id(3, 255));
    end
    cycles(300);
    env.release_context(context_of(3, 34));
    discard(context_of(3, 35));
    settle();
    env.release_context(context_id);
    settle();

    // Counter capture after traffic
    read_register(ADDRESS_COUNTER, data);
    expect_register(ADDRESS_COUNTER + 4, 32'h0);

    back_to_back_accesses();

    checkpoint();
  endtask

  // ==========================================================================
  // Back-to-back APB accesses
  // ==========================================================================
  // Each access after the first starts its setup phase in the cycle after the
  // last one completed, with apb_psel held high.
  task automatic chained_access(bit write, logic [11:0] address, logic [31:0] value, bit expect_error,
                                output logic [31:0] data);
    bit error;
    bit done;
    u_apb.access(write, address, value, data, error, done, 1);
    dbe_log::check(done && error == expect_error,
                   $sformatf("back-to-back %s of %h: done %0d error %0d, expected error %0d",
                             write ? "write" : "read", address, done, error, expect_error));
    if (!mapped(address)) begin
      return;
    end
    if (apb_domain(address, write)) begin
      dbe_log::check(u_apb.waited == 0, $sformatf("back-to-back access to %h took %0d wait states", address,
                                                  u_apb.waited));
    end else begin
      dbe_log::check(u_apb.waited < APB_CORE_WAIT,
                     $sformatf("back-to-back access to %h took %0d cycles of access phase", address, u_apb.waited + 1));
    end
  endtask

  task automatic back_to_back_accesses();
    logic [31:0] data;
    logic [31:0] counter_low;
    limits_t     value = limits(300, 20000, 0, 1);

    read_register(ADDRESS_ID, data);
    chained_access(1, ADDRESS_TICK_PERIOD, 32'd4096, 0, data);
    env.model.tick_write(4096, u_apb.start_cycle, u_apb.end_cycle);
    chained_access(0, ADDRESS_TICK_PERIOD, 32'd0, 0, data);
    dbe_log::check(data[19:0] === 20'd4096, $sformatf("back-to-back TICK_PERIOD read gives %h, expected 4096", data));
    chained_access(1, ADDRESS_TICK_PERIOD, 32'd0, 0, data);
    env.model.tick_write(0, u_apb.start_cycle, u_apb.end_cycle);
    chained_access(1, ADDRESS_TICK_PERIOD, 32'd100, 1, data);
    chained_access(0, ADDRESS_TICK_PERIOD, 32'd0, 0, data);
    dbe_log::check(data[19:0] === 20'd0, $sformatf("back-to-back TICK_PERIOD read gives %h, expected 0", data));

    // Counter capture, high word, and a profile written and read back
    chained_access(0, ADDRESS_COUNTER, 32'd0, 0, counter_low);
    dbe_log::check(counter_low != 0, "back-to-back COUNTER_LO 0 reads zero after traffic");
    chained_access(0, ADDRESS_COUNTER + 4, 32'd0, 0, data);
    dbe_log::check(data === 32'h0, $sformatf("back-to-back COUNTER_HI 0 gives %h", data));
    chained_access(1, ADDRESS_PROFILE + 12'(8 * 17), profile_low(value), 0, data);
    chained_access(1, ADDRESS_PROFILE + 12'(8 * 17 + 4), {16'd0, value.bytes}, 0, data);
    env.model.profile_write(17, value, u_apb.start_cycle, u_apb.end_cycle);
    chained_access(0, ADDRESS_PROFILE + 12'(8 * 17), 32'd0, 0, data);
    dbe_log::check(data[16:0] === profile_low(value)[16:0], $sformatf("back-to-back PROFILE_LO 17 gives %h", data));
    chained_access(0, ADDRESS_PROFILE + 12'(8 * 17 + 4), 32'd0, 0, data);
    dbe_log::check(data[15:0] === value.bytes, $sformatf("back-to-back PROFILE_HI 17 gives %h", data));
    chained_access(0, 12'h010, 32'd0, 1, data);
    chained_access(0, ADDRESS_CONFIG, 32'd0, 0, data);
    dbe_log::check(data[8:0] === 9'(CONTEXTS), $sformatf("back-to-back CONFIG gives %h", data));
  endtask

  function automatic void push_command_word(logic [31:0] word);
    env.command_queue.push_back(word);
  endfunction

  // ==========================================================================
  // Run reset_core
  // ==========================================================================
  // An access to a core register that completes before initialization ends
  // must end in an error, and must leave the register at its reset value.
  task automatic core_access_after_reset(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit          error;
    bit          done;
    u_apb.access(1, address, value, data, error, done);
    dbe_log::check(done && error, $sformatf("write of %h to %h right after core reset: done %0d error %0d", value, address, done, error));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit          error;
    bit          done;
    longint      start;
    longint      asserted;
    longint      length;
    int          offsets;

    watchdog = dbe_log::cycle + 60000;
    open_profiles();

    // DR-7 core reset in mid-traffic
    start = dbe_log::cycle;
    fork
      stream(start + 100000, 0, SLICES, 16, 1, 1024, 300, OPEN_NOTIFY, OPEN_QUIET);
      begin
        cycles(900 + env.generator.range(0, 50));
        core_reset_assert();
      end
    join
    read_register(ADDRESS_COUNTER + 4, data);
    read_register(ADDRESS_COUNTER, data, 1);
    read_register(ADDRESS_STATUS, data);
    dbe_log::check(data[0] === 1'b0, $sformatf("STATUS %h during core reset", data));
    void'(env.send(context_of(1, 1), OPEN_NOTIFY, 64));
    env.release_context(context_of(2, 2));
    fork
      core_reset_release();
      begin
        @(posedge rst_core_n);
        core_access_after_reset(ADDRESS_TICK_PERIOD, 32'd4096);
        cycles(30);
        read_register(ADDRESS_STATUS, data);
        dbe_log::check(data === 32'h0000_FF00, $sformatf("STATUS %h during initialization, expected 0000ff00", data));
      end
    join
    wait_initialized();
    expect_register(ADDRESS_TICK_PERIOD, 32'h0, 32'h000F_FFFF);
    expect_register(ADDRESS_PROFILE + 4, 32'h0, 32'h0000_FFFF);
    settle();
    check_counters();

    // DR-7 core reset across a register transfer
    u_apb.access(1, ADDRESS_TICK_PERIOD, 32'd2048, data, error, done);
    length  = u_apb.end_cycle - u_apb.start_cycle;
    offsets = int'(length) + 12;
    write_tick(0);
    for (int offset = 0; offset < offsets; offset++) begin
      fork
        begin
          u_apb.access(1, ADDRESS_TICK_PERIOD, 32'd2048 + 32'(offset), data, error, done);
        end
        begin
          while (!u_apb.busy) begin
            @(posedge clk_core);
          end
          cycles(offset);
          core_reset_assert();
          asserted = dbe_log::cycle;
        end
      join
      // Before its request can have reached the core, the access must fail
      dbe_log::check(done, $sformatf("TICK_PERIOD write with core reset at offset %0d did not complete", offset));
      if (asserted <= u_apb.start_cycle + 2) begin
        dbe_log::check(error, $sformatf("TICK_PERIOD write with core reset at offset %0d completed without error", offset));
      end
      core_reset_release();
      wait_initialized();
      expect_register(ADDRESS_TICK_PERIOD, 32'h0, 32'h000F_FFFF);
    end

    // Normal service after the last reset
    open_profiles();
    stream(dbe_log::cycle + 1500, 0, SLICES, 8, 1, 700, 200, OPEN_NOTIFY, OPEN_QUIET);
    checkpoint();
  endtask

  // ==========================================================================
  // Run reset_apb
  // ==========================================================================
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] high;
    bit          error;
    bit          done;
    limits_t     old_value;
    limits_t     new_value;
    longint      start;

    watchdog = dbe_log::cycle + 40000;
    open_profiles();

    // APB reset in mid-traffic
    start = dbe_log::cycle;
    fork
      stream(start + 2500, 0, SLICES, 16, 1, 1024, 300, OPEN_NOTIFY, OPEN_QUIET);
      begin
        cycles(700);
        fork
          u_apb.access(1, ADDRESS_PROFILE + 4, 32'd65535, data, error, done);
          begin
            cycles(3);
            apb_reset_assert();
          end
        join
        apb_reset_release();
        u_apb.access(0, ADDRESS_ID, 32'h0, data, error, done, 1);
        dbe_log::check(done && !error && data === ID_VALUE,
                       $sformatf("ID read in the first cycle after APB reset: done %0d error %0d data %h", done, error, data));
        write_tick(1024);
        expect_register(ADDRESS_TICK_PERIOD, 32'd1024, 32'h000F_FFFF);
        write_tick(0);
      end
    join
    drain();

    // DR-7, DR-11 APB reset across a profile commit
    for (int offset = 0; offset < 8; offset++) begin
      old_value = limits(100 + offset, 3000, 0, 0);
      new_value = limits(900 - offset, 60000, 5, 1);
      write_profile(13, old_value);
      write_register(ADDRESS_PROFILE + 12'(8 * 13), profile_low(new_value));
      fork
        u_apb.access(1, ADDRESS_PROFILE + 12'(8 * 13 + 4), {16'd0, new_value.bytes}, data, error, done);
        begin
          @(posedge apb_pclk);
          repeat (offset) @(posedge apb_pclk);
          apb_reset_assert();
        end
      join
      apb_reset_release();

      // The first access after the reset reaches the core
      u_apb.access(1, ADDRESS_TICK_PERIOD, 32'd1024 + 32'(offset), data, error, done, 1);
      dbe_log::check(done && !error, $sformatf("TICK_PERIOD write in the first cycle after APB reset (offset %0d): error %0d", offset, error));
      expect_register(ADDRESS_TICK_PERIOD, 32'd1024 + 32'(offset), 32'h000F_FFFF);
      write_tick(0);

      // The commit took effect completely or not at all
      read_register(ADDRESS_PROFILE + 12'(8 * 13), data);
      read_register(ADDRESS_PROFILE + 12'(8 * 13 + 4), high);
      if (data[16:0] === profile_low(new_value)[16:0] && high[15:0] === new_value.bytes) begin
        env.model.profile_settle(13, new_value, dbe_log::cycle);
      end else if (data[16:0] === profile_low(old_value)[16:0] && high[15:0] === old_value.bytes) begin
        env.model.profile_settle(13, old_value, dbe_log::cycle);
      end else begin
        dbe_log::error($sformatf("profile 13 reads %h %h after APB reset at offset %0d, neither old nor new", data, high, offset));
      end
      expect_register(ADDRESS_COUNTER + 4, 32'h0);
    end

    // Traffic on the profile that was written across the resets
    repeat (4) void'(env.send(context_of(2, 6), 13, 200));
    settle();
    env.release_context(context_of(2, 6));
    settle();
    checkpoint();
  endtask

  // ==========================================================================
  // Run reset_both
  // ==========================================================================
  task automatic test_reset_both();
    logic [31:0] data;
    bit          error;
    bit          done;
    longint      start;

    watchdog = dbe_log::cycle + 40000;

    for (int round = 0; round < 3; round++) begin
      open_profiles();
      write_tick(2048);
      start = dbe_log::cycle;
      fork
        stream(start + 100000, 0, SLICES, 16, 1, 1024, 250, OPEN_NOTIFY, OPEN_QUIET);
        begin
          cycles(600 + 37 * round);
          fork
            u_apb.access(1, ADDRESS_PROFILE + 12'(8 * 3 + 4), 32'd100, data, error, done);
            begin
              cycles(5 + 7 * round);
              @(negedge clk_core);
              rst_core_n  = 1'b0;
              apb_presetn = 1'b0;
              env.core_in_reset = 1;
              env.core_reset(dbe_log::cycle);
              release_cycle = -1;
              ready_cycle   = -1;
            end
          join
        end
      join

      // First accesses after each reset ends, the resets released in either order
      void'(env.send(context_of(round, 3), OPEN_NOTIFY, 64));
      env.release_context(context_of(round + 1, 4));
      if (round == 1) begin
        apb_reset_release();
        u_apb.access(0, ADDRESS_STATUS, 32'h0, data, error, done, 1);
        dbe_log::check(done && !error && data[0] === 1'b0,
                       $sformatf("STATUS after APB reset with the core in reset: done %0d error %0d data %h", done, error, data));
        cycles(40);
        core_reset_release();
      end else begin
        fork
          core_reset_release();
          apb_reset_release();
        join
        u_apb.access(0, ADDRESS_COUNTER + 4, 32'h0, data, error, done, 1);
        dbe_log::check(done && !error && data === 32'h0,
                       $sformatf("COUNTER_HI after both resets: done %0d error %0d data %h", done, error, data));
      end
      u_apb.access(1, ADDRESS_PROFILE, 32'd1, data, error, done);
      if (ready_cycle < 0 || u_apb.end_cycle < ready_cycle) begin
        dbe_log::check(done && error, $sformatf("profile write during initialization: done %0d error %0d", done, error));
      end
      wait_initialized();
      expect_register(ADDRESS_TICK_PERIOD, 32'h0, 32'h000F_FFFF);
      expect_register(ADDRESS_PROFILE + 4, 32'h0, 32'h0000_FFFF);
      settle();
      check_counters();
    end

    // DR-7 both resets across a register transfer
    write_tick(1024);
    for (int offset = 0; offset < 40; offset++) begin
      fork
        u_apb.access(1, ADDRESS_TICK_PERIOD, 32'd3000, data, error, done);
        begin
          while (!u_apb.busy) begin
            @(posedge clk_core);
          end
          cycles(offset);
          @(negedge clk_core);
          rst_core_n  = 1'b0;
          apb_presetn = 1'b0;
          env.core_in_reset = 1;
          env.core_reset(dbe_log::cycle);
          release_cycle = -1;
          ready_cycle   = -1;
        end
      join
      if (offset % 2 == 0) begin
        fork
          core_reset_release();
          apb_reset_release();
        join
      end else begin
        apb_reset_release();
        core_reset_release();
      end
      wait_initialized();
      expect_register(ADDRESS_TICK_PERIOD, 32'h0, 32'h000F_FFFF);
    end

    open_profiles();
    stream(dbe_log::cycle + 1500, 0, SLICES, 8, 1, 700, 200, OPEN_NOTIFY, OPEN_QUIET);
    checkpoint();
  endtask

  // ==========================================================================
  // Run free_bank_drop
  // ==========================================================================
  // One-beat packets to four contexts in turn leave each context holding one
  // bank and one page free in every bank. A slice takes its first page from
  // bank 1, so the fourth context holds bank 0. With that context released,
  // 131 pages are free but only bank 0 has more than one.
  localparam int BANK_SLICE   = 2;
  localparam int BANK_PACKETS = 120;

  task automatic test_free_bank_drop();
    logic [10:0] held[4];
    dbe_packet   joined[$];
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];
    int          free_pages = PAGES - 3 * (PAGES - PAGE_RESERVE) / 4;
    string       lost       = "";

    watchdog = dbe_log::cycle + 40000;
    open_profiles();

    // One bank per context
    foreach (held[j]) begin
      held[j] = context_of(BANK_SLICE, 20 + j);
    end
    for (int k = 0; k < PAGES - PAGE_RESERVE; k++) begin
      void'(env.send(held[k % 4], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(held[3]);
    settle();

    // Back-to-back packets into bank 0
    read_counter_words(start_counts);
    for (int k = 0; k < BANK_PACKETS; k++) begin
      joined.push_back(env.send(held[k % 2], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_DROPPED, 0,
               $sformatf("%0d one-beat packets with %0d pages free", BANK_PACKETS, free_pages));
    check_rise(end_counts, start_counts, EVENT_ADMITTED, BANK_PACKETS,
               $sformatf("%0d one-beat packets with %0d pages free", BANK_PACKETS, free_pages));

    // Releases send every packet
    for (int j = 0; j < 3; j++) begin
      env.release_context(held[j]);
    end
    settle();
    foreach (joined[k]) begin
      if (joined[k].fate != FATE_SENT) begin
        lost = $sformatf("%s %0d", lost, k);
      end
    end
    dbe_log::note($sformatf("packets into bank 0 not sent, by position:%s", lost));
    checkpoint();
  endtask

  // ==========================================================================
  // Run expiry_under_load
  // ==========================================================================
  // First packets at one per cycle outrun the arm queue, so about half of the
  // arms wait in the pending bitmap. The load behind them goes to a context at
  // its packet limit and is dropped, and each pending arm then waits 16 cycles
  // for a withheld credit. The load stops once the slot has been scanned, so
  // that the expiries of the slot come within the bench's latency bound.
  task automatic test_expiry_under_load();
    int          armed   = env.contexts - 3;
    logic [10:0] full    = context_of(LOADED, env.contexts - 2);
    int          expired = env.model.records_expired;
    dbe_packet   first[$];
    longint      scanned = 0;
    longint      closed  = 0;
    string       missing = "";

    watchdog = dbe_log::cycle + 40000;
    write_tick(1024);
    write_profile(EXPIRE_QUIET, limits(1023, 65535, 1, 0));
    write_profile(HOLD_ONE, limits(1, 65535));

    // Burst of first packets, then the load
    for (int i = 0; i < armed; i++) begin
      first.push_back(env.send(context_of(LOADED, i), EXPIRE_QUIET, BEAT_BYTES));
    end
    void'(env.send(full, HOLD_ONE, BEAT_BYTES));
    fork
      begin
        while (!flood_stop) begin
          @(posedge clk_core);
          while (env.ingress_queue.size() < 4) begin
            void'(env.send(full, HOLD_ONE, env.generator.range(1, BEAT_BYTES)));
          end
        end
      end
      begin
        while (first[armed - 1].first_cycle < 0) begin
          @(posedge clk_core);
        end

        // Latest tick of the slot, and the end of every expiry window
        foreach (env.model.arms[i]) begin
          dbe_arm arm = env.model.arms[i];
          if (arm.context_id[2:0] == 3'(LOADED) && int'(arm.context_id[10:3]) < armed) begin
            scanned = (arm.latest - EXPIRY_LATENCY > scanned) ? arm.latest - EXPIRY_LATENCY : scanned;
            closed  = (arm.latest > closed) ? arm.latest : closed;
          end
        end

        // The first expired record shows that the slot has been read
        while (env.model.records_expired == expired && dbe_log::cycle < scanned + 100) begin
          @(posedge clk_core);
        end
        flood_stop = 1;
      end
    join
    flood_stop = 0;
    dbe_log::note($sformatf("first packets in cycles %0d to %0d, slot due by cycle %0d, load stopped after %0d expiries",
                            first[0].first_cycle, first[armed - 1].first_cycle, scanned,
                            env.model.records_expired - expired));

    while (dbe_log::cycle <= closed) begin
      @(posedge clk_core);
    end
    dbe_log::check(env.model.records_expired - expired == armed,
                   $sformatf("expiry under load: %0d of %0d armed contexts expired by cycle %0d",
                             env.model.records_expired - expired, armed, closed));
    settle();
    foreach (first[i]) begin
      if (first[i].expired_cycle < 0) begin
        missing = $sformatf("%s %0d", missing, first[i].index());
      end
    end
    dbe_log::note($sformatf("contexts of slice %0d not expired, by index:%s", LOADED, missing));
    checkpoint();
  endtask

  // ==========================================================================
  // Run paired_page_drop
  // ==========================================================================
  // The banks are shared out as in free_bank_drop, so that only bank 0 has
  // pages to give. One-beat packets with a three-beat packet in every eight
  // then go to one context, which is released every 24 cycles, so that the
  // walker frees pages of bank 0 while the writer takes them.
  localparam int PAIRED_PACKETS = 240;

  task automatic test_paired_page_drop();
    logic [10:0] held[4];
    logic [10:0] chased = context_of(BANK_SLICE, 30);
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];

    watchdog = dbe_log::cycle + 40000;
    open_profiles();

    // One bank per context
    foreach (held[j]) begin
      held[j] = context_of(BANK_SLICE, 20 + j);
    end
    for (int k = 0; k < PAGES - PAGE_RESERVE; k++) begin
      void'(env.send(held[k % 4], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(held[3]);
    settle();

    // Packets of one and two pages under releases
    read_counter_words(start_counts);
    for (int k = 0; k < PAIRED_PACKETS; k++) begin
      void'(env.send(chased, OPEN_QUIET, (k % 8 == 7) ? env.generator.range(2 * BEAT_BYTES + 1, 3 * BEAT_BYTES)
                                                      : env.generator.range(1, BEAT_BYTES)));
    end
    while (env.ingress_queue.size() > 0) begin
      cycles(24);
      env.release_context(chased);
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_DROPPED, 0,
               $sformatf("%0d packets of one or two pages with bank 0 free", PAIRED_PACKETS));

    env.release_context(chased);
    foreach (held[j]) begin
      env.release_context(held[j]);
    end
    settle();
    checkpoint();
  endtask

  // ==========================================================================
  // Run paired_page_sweep
  // ==========================================================================
  // The state of paired_page_drop, with only bank 0 free, under nine
  // patterns in turn: a three-beat packet in every 3 to 5 packets, and the
  // context released every 12, 24 or 40 cycles. Each pattern sends 120
  // packets, and with more than 100 pages free none may be dropped. A
  // three-beat packet in every 2 needs 180 pages against the 131 free, so
  // that pattern drops packets by right and is left out.
  task automatic test_paired_page_sweep();
    int          spacings[3]  = '{3, 4, 5};
    int          intervals[3] = '{12, 24, 40};
    logic [10:0] held[4];
    logic [10:0] chased = context_of(BANK_SLICE, 30);
    longint      start_counts[COUNTERS];
    longint      end_counts[COUNTERS];
    string       failed = "";

    watchdog = dbe_log::cycle + 80000;
    open_profiles();

    // One bank per context
    foreach (held[j]) begin
      held[j] = context_of(BANK_SLICE, 20 + j);
    end
    for (int k = 0; k < PAGES - PAGE_RESERVE; k++) begin
      void'(env.send(held[k % 4], OPEN_QUIET, env.generator.range(1, BEAT_BYTES)));
    end
    wait_ingress();
    cycles(ADMIT_LATENCY + 20);
    env.release_context(held[3]);
    settle();

    // Patterns
    foreach (spacings[p]) begin
      foreach (intervals[q]) begin
        read_counter_words(start_counts);
        for (int k = 0; k < 120; k++) begin
          void'(env.send(chased, OPEN_QUIET,
                         (k % spacings[p] == spacings[p] - 1) ? env.generator.range(2 * BEAT_BYTES + 1, 3 * BEAT_BYTES)
                                                              : env.generator.range(1, BEAT_BYTES)));
        end
        while (env.ingress_queue.size() > 0) begin
          cycles(intervals[q]);
          env.release_context(chased);
        end
        wait_ingress();
        cycles(ADMIT_LATENCY + 20);
        read_counter_words(end_counts);
        check_rise(end_counts, start_counts, EVENT_DROPPED, 0,
                   $sformatf("three-beat packet in every %0d, release every %0d cycles", spacings[p], intervals[q]));
        if (end_counts[EVENT_DROPPED] != start_counts[EVENT_DROPPED]) begin
          failed = $sformatf("%s %0d/%0d", failed, spacings[p], intervals[q]);
        end
        env.release_context(chased);
        settle();
      end
    end
    dbe_log::note($sformatf("patterns with drops, spacing/interval:%s", failed));

    foreach (held[j]) begin
      env.release_context(held[j]);
    end
    settle();
    checkpoint();
  endtask

  // ==========================================================================
  // Run expiry_paced
  // ==========================================================================
  task automatic test_expiry_paced();
    watchdog = dbe_log::cycle + 30000;
    open_profiles();
    write_profile(7, limits(1023, 65535, 1, 1));
    write_tick(1024);
    expiry_paced_with_records();
    checkpoint();
  endtask
