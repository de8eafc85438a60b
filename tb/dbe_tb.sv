// ----------------------------------------------------------------------------
// dbe_tb.sv : self-checking testbench of the engine top
// ----------------------------------------------------------------------------

module dbe_tb;

  import dbe_pkg::*;
  import dbe_tb_pkg::*;
  // Both packages declare PAGES, which the simulator then refuses as an
  // ambiguous wildcard import, so the bench's own value is imported by name.
  import dbe_tb_pkg::PAGES;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic   clk_core    = 1'b0;
  logic   apb_pclk    = 1'b0;
  logic   rst_core_n  = 1'b1;
  logic   apb_presetn = 1'b1;
  real    period_ns   = 1.111;
  real    apb_phase   = 2.3;
  longint seed        = 1;
  string  test        = "workload";

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $ceil(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk_core = 1'b1;
      #(period_ns - high) clk_core = 1'b0;
      dbe_log::cycle++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    apb_phase = 0.35 + 0.53 * real'(seed % 17);
    #(apb_phase);
    forever begin
      #5.0 apb_pclk = 1'b1;
      #5.0 apb_pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                   ing_valid;
  logic [DATA_BITS-1:0]   ing_data;
  logic [META_BITS-1:0]   ing_meta;
  logic                   ing_ready;
  logic                   egr_valid;
  logic [DATA_BITS-1:0]   egr_data;
  logic [META_BITS-1:0]   egr_meta;
  logic                   egr_ready;
  logic                   cmd_valid;
  logic [CMD_BITS-1:0]    cmd_data;
  logic                   cmd_ready;
  logic                   ddn_valid;
  logic [DDN_BITS-1:0]    ddn_data;
  logic                   ddn_ready;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en     = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in     = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dbe_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_meta    (ing_meta),
    .ing_ready   (ing_ready),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .egr_meta    (egr_meta),
    .egr_ready   (egr_ready),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .ddn_valid   (ddn_valid),
    .ddn_data    (ddn_data),
    .ddn_ready   (ddn_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================
  dbe_ingress_driver u_ingress (
    .clk_core  (clk_core),
    .ing_valid (ing_valid),
    .ing_data  (ing_data),
    .ing_meta  (ing_meta),
    .ing_ready (ing_ready)
  );

  dbe_command_driver u_command (
    .clk_core  (clk_core),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready)
  );

  dbe_egress_monitor u_egress (
    .clk_core  (clk_core),
    .egr_valid (egr_valid),
    .egr_data  (egr_data),
    .egr_meta  (egr_meta),
    .egr_ready (egr_ready)
  );

  dbe_record_monitor u_record (
    .clk_core  (clk_core),
    .ddn_valid (ddn_valid),
    .ddn_data  (ddn_data),
    .ddn_ready (ddn_ready)
  );

  dbe_apb_master u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Ready rules around core reset
  // ==========================================================================
  longint release_cycle = -1;
  longint ingress_rise  = -1;
  longint command_rise  = -1;
  longint ready_cycle   = -1;

  longint after_release = 0;
  longint reset_edges   = 0;

  always @(posedge clk_core) begin
    reset_edges = rst_core_n ? 0 : reset_edges + 1;
    if (reset_edges > 1 || (rst_core_n && ready_cycle < 0 && release_cycle >= 0)) begin
      dbe_log::check(egr_valid === 1'b0, "egr_valid is not low in core reset or initialization");
      dbe_log::check(ddn_valid === 1'b0, "ddn_valid is not low in core reset or initialization");
    end
    if (!rst_core_n) begin
      dbe_log::check(ing_ready === 1'b0, "ing_ready is not low in core reset");
      dbe_log::check(cmd_ready === 1'b0, "cmd_ready is not low in core reset");
    end else if (release_cycle >= 0 && ready_cycle < 0) begin
      after_release = dbe_log::cycle - release_cycle;
      if (ingress_rise < 0 && ing_ready === 1'b1) begin
        ingress_rise = dbe_log::cycle;
        dbe_log::check(after_release > INIT_CYCLES_MIN,
                       $sformatf("ing_ready rose %0d cycles after core reset", after_release));
      end
      if (command_rise < 0 && cmd_ready === 1'b1) begin
        command_rise = dbe_log::cycle;
        dbe_log::check(after_release > INIT_CYCLES_MIN,
                       $sformatf("cmd_ready rose %0d cycles after core reset", after_release));
      end
      if (ingress_rise >= 0 && command_rise >= 0) begin
        ready_cycle = dbe_log::cycle;
      end else if (after_release > INIT_CYCLES_MAX + 1) begin
        dbe_log::error($sformatf("ing_ready %b cmd_ready %b still low %0d cycles after core reset",
                                 ing_ready, cmd_ready, after_release));
        ready_cycle = dbe_log::cycle;
      end
    end
  end

  // ==========================================================================
  // APB outputs in APB reset
  // ==========================================================================
  int apb_reset_edges = 0;

  always @(posedge apb_pclk) begin
    apb_reset_edges = apb_presetn ? 0 : apb_reset_edges + 1;
    if (apb_reset_edges > 1) begin
      dbe_log::check(apb_pready === 1'b0 && apb_prdata === '0,
                     $sformatf("APB reset: pready %b prdata %h, expected low and zero", apb_pready, apb_prdata));
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  longint watchdog = 200000;

  always @(posedge clk_core) begin
    if (dbe_log::cycle > watchdog) begin
      dbe_log::error($sformatf("watchdog: %s still running after %0d cycles", test, watchdog));
      $finish;
    end
  end

  // ==========================================================================
  // Reset control
  // ==========================================================================
  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    env.core_in_reset = 1;
    env.core_reset(dbe_log::cycle);
    release_cycle = -1;
    ready_cycle   = -1;
  endtask

  task automatic core_reset_release(int length = CORE_RESET_CYCLES);
    repeat (length) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    env.core_in_reset = 0;
    ingress_rise  = -1;
    command_rise  = -1;
    release_cycle = dbe_log::cycle - 1;
  endtask

  task automatic apb_reset_assert();
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
  endtask

  task automatic apb_reset_release(int length = APB_RESET_CYCLES);
    repeat (length) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic wait_initialized();
    while (ready_cycle < 0 || rst_core_n !== 1'b1) begin
      @(posedge clk_core);
    end
    // STATUS crosses to the APB side through a synchronizer
    repeat (40) @(posedge clk_core);
  endtask

  // Both resets at their minimum length, from whatever state the design starts in
  task automatic power_on_reset();
    #0.2;
    rst_core_n  = 1'b0;
    apb_presetn = 1'b0;
    env.core_in_reset = 1;
    fork
      core_reset_release();
      apb_reset_release();
    join
    wait_initialized();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  // APB-domain registers answer without wait states, core-domain ones within
  // a bound, and a failed read returns zero.
  function automatic bit apb_domain(logic [11:0] address, bit write);
    return address == ADDRESS_ID || address == ADDRESS_CONFIG || address == ADDRESS_STATUS ||
           (address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + 12'h040 && address[2]) ||
           (write && address >= ADDRESS_PROFILE && address < ADDRESS_COUNTER && !address[2]);
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && (address <= ADDRESS_TICK_PERIOD ||
           (address >= ADDRESS_PROFILE && address < ADDRESS_COUNTER + 12'h040));
  endfunction

  task automatic access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data,
                        output bit error, output bit done, input bit immediate = 0);
    u_apb.access(write, address, value, data, error, done, immediate);
    if (done && mapped(address) && !immediate) begin
      if (apb_domain(address, write)) begin
        dbe_log::check(u_apb.waited == 0, $sformatf("access to %h took %0d wait states", address, u_apb.waited));
      end else if (rst_core_n && ready_cycle >= 0) begin
        dbe_log::check(u_apb.waited < APB_CORE_WAIT,
                       $sformatf("access to %h took %0d cycles of access phase", address, u_apb.waited + 1));
      end
    end
    if (done && error && !write) begin
      dbe_log::check(data === '0, $sformatf("failed read of %h returned %h", address, data));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] data;
    bit          error;
    bit          done;
    access(1, address, value, data, error, done);
    dbe_log::check(done && error == expect_error,
                   $sformatf("write of %h to %h: done %0d error %0d, expected error %0d", value, address, done, error, expect_error));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit done;
    access(0, address, 32'h0, data, error, done);
    dbe_log::check(done && error == expect_error,
                   $sformatf("read of %h: done %0d error %0d, expected error %0d", address, done, error, expect_error));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    dbe_log::check((data & mask) === (expected & mask),
                   $sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  function automatic limits_t limits(int packets, int bytes, int expiry = 0, bit notify = 0);
    limits_t value;
    value.packets = 10'(packets);
    value.bytes   = 16'(bytes);
    value.expiry  = 6'(expiry);
    value.notify  = notify;
    return value;
  endfunction

  function automatic logic [31:0] profile_low(limits_t value);
    return {15'd0, value.notify, value.expiry, value.packets};
  endfunction

  task automatic write_profile(int profile, limits_t value);
    logic [31:0] data;
    bit          error;
    bit          done;
    write_register(ADDRESS_PROFILE + 12'(8 * profile), profile_low(value));
    access(1, ADDRESS_PROFILE + 12'(8 * profile + 4), {16'd0, value.bytes}, data, error, done);
    dbe_log::check(done && !error, $sformatf("profile %0d high word: done %0d error %0d", profile, done, error));
    if (done && !error) begin
      env.model.profile_write(profile, value, u_apb.start_cycle, u_apb.end_cycle);
    end
  endtask

  task automatic write_tick(int period);
    logic [31:0] data;
    bit          error;
    bit          done;
    access(1, ADDRESS_TICK_PERIOD, 32'(period), data, error, done);
    dbe_log::check(done && !error, $sformatf("TICK_PERIOD write of %0d: done %0d error %0d", period, done, error));
    if (done && !error) begin
      env.model.tick_write(period, u_apb.start_cycle, u_apb.end_cycle);
    end
  endtask

  task automatic read_counters(output logic [63:0] values[COUNTERS]);
    logic [31:0] low;
    logic [31:0] high;
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(ADDRESS_COUNTER + 12'(8 * k), low);
      read_register(ADDRESS_COUNTER + 12'(8 * k + 4), high);
      values[k] = {high, low};
    end
  endtask

  task automatic check_counters();
    logic [63:0] values[COUNTERS];
    read_counters(values);
    env.scoreboard.counters(values);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  // Low words are enough, because no run comes near 2^32 events
  task automatic read_counter_words(output longint values[COUNTERS]);
    logic [31:0] low;
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(ADDRESS_COUNTER + 12'(8 * k), low);
      values[k] = longint'(low);
    end
  endtask

  function automatic void check_rise(longint end_counts[COUNTERS], longint start_counts[COUNTERS], int counter,
                                     longint expected, string what);
    dbe_log::check(end_counts[counter] - start_counts[counter] == expected,
                   $sformatf("%s: counter %0d rose by %0d, expected %0d", what, counter,
                             end_counts[counter] - start_counts[counter], expected));
  endfunction

  // ==========================================================================
  // Traffic control
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ingress();
    while (!env.idle()) begin
      @(posedge clk_core);
    end
  endtask

  // Waits until the ports have been quiet long enough, with both readies
  // high, for every command to have ended.
  task automatic settle(int limit = 40000);
    longint start = dbe_log::cycle;
    forever begin
      @(posedge clk_core);
      if (env.idle() && dbe_log::cycle - env.last_activity >= QUIET_CYCLES &&
          env.egress_mode == READY_HIGH && env.record_mode == READY_HIGH) begin
        break;
      end
      if (dbe_log::cycle - start > limit) begin
        dbe_log::error($sformatf("ports still busy %0d cycles into a settle", limit));
        break;
      end
    end
    env.model.settle(dbe_log::cycle);
  endtask

  task automatic discard(logic [10:0] context_id);
    env.discard_context(context_id);
  endtask

  // Pushed on a falling edge, so that the driver puts it on the port in the
  // same cycle whatever the order of processes at the rising edge
  task automatic command_at(int delay, logic [1:0] opcode, logic [10:0] context_id);
    fork
      begin
        cycles(delay);
        @(negedge clk_core);
        env.command(opcode, context_id);
      end
    join_none
  endtask

  task automatic packet_at(int delay, dbe_packet made);
    fork
      begin
        cycles(delay);
        @(negedge clk_core);
        env.push(made);
      end
    join_none
  endtask

  // Release every context that may hold packets and see the store empty
  task automatic drain();
    int keys[$];
    settle();
    env.model.occupied_contexts(keys);
    foreach (keys[i]) begin
      env.release_context(11'(keys[i]));
    end
    settle();
    dbe_log::check(env.model.buffered() == 0, $sformatf("%0d packets still buffered after the final releases",
                                                         env.model.buffered()));
  endtask

  task automatic checkpoint();
    drain();
    check_counters();
  endtask

  // Continuous ingress, each context released a fixed delay after its first
  // queued packet. With one_each, the contexts of the slices are used in turn.
  bit stream_stop = 0;

  task automatic stream(longint until_cycle, int slice_first, int slice_count, int pool, int min_bytes, int max_bytes,
                        int delay, logic [4:0] profile_a, logic [4:0] profile_b, bit one_each = 0);
    longint due[int];
    int     order[$];
    int     turn = 0;
    while (dbe_log::cycle < until_cycle && !stream_stop && !env.core_in_reset) begin
      @(posedge clk_core);
      while (env.ingress_queue.size() < 4) begin
        int          slice = slice_first + env.generator.range(0, slice_count - 1);
        int          index = one_each ? (turn / slice_count) % pool : env.generator.range(0, pool - 1);
        logic [10:0] context_id;
        if (one_each) begin
          slice = slice_first + turn % slice_count;
          turn++;
        end
        context_id = env.context_id(slice, index);
        void'(env.send(context_id, env.generator.chance(50) ? profile_a : profile_b,
                       env.generator.range(min_bytes, max_bytes)));
        if (!due.exists(int'(context_id))) begin
          due[int'(context_id)] = dbe_log::cycle + delay;
          order.push_back(int'(context_id));
        end
      end
      while (order.size() > 0 && due[order[0]] <= dbe_log::cycle) begin
        env.release_context(11'(order[0]));
        due.delete(order[0]);
        void'(order.pop_front());
      end
    end
  endtask

  // Beats per 1,000 cycles on both ports over one window
  task automatic measure(string name, longint length, output int ingress_rate, output int egress_rate);
    longint ingress_start = env.ingress_beats;
    longint egress_start  = env.egress_beats;
    realtime start_ns     = $realtime;
    cycles(int'(length));
    ingress_rate = int'((env.ingress_beats - ingress_start) * 1000 / length);
    egress_rate  = int'((env.egress_beats - egress_start) * 1000 / length);
    $display("FIGURE %s_start_ns %0d", name, longint'(start_ns));
    $display("FIGURE %s_end_ns %0d", name, longint'($realtime));
    dbe_log::note($sformatf("%s window of %0d cycles: ingress %0d, egress %0d beats per 1000 cycles",
                            name, length, ingress_rate, egress_rate));
  endtask

  // ==========================================================================
  // Common profiles
  // ==========================================================================
  localparam logic [4:0] OPEN_NOTIFY = 5'd0;
  localparam logic [4:0] OPEN_QUIET  = 5'd1;

  task automatic open_profiles();
    write_profile(OPEN_NOTIFY, limits(1023, 65535, 0, 1));
    write_profile(OPEN_QUIET, limits(1023, 65535, 0, 0));
  endtask

  // The context count of the design under test, as CONFIG reports it
  task automatic read_contexts();
    logic [31:0] config_word;
    int          count;
    read_register(ADDRESS_CONFIG, config_word);
    count = int'(config_word[8:0]);
    if (count < 128 || count > 256 || count % 32 != 0) begin
      dbe_log::error($sformatf("CONFIG %h gives %0d contexts, not 128 to 256 in steps of 32", config_word, count));
      count = CONTEXTS;
    end
    env.contexts       = count;
    env.model.contexts = count;
  endtask

  function automatic logic [10:0] context_of(int slice, int index);
    return env.context_id(slice, index % env.contexts);
  endfunction

  // ==========================================================================
  // Page store capacity
  // ==========================================================================
  // The fill takes 508 pages in 64 packets, and the limits of its profile are
  // exactly those, so a page, packet count or byte count that a context or
  // slice failed to return drops the last packet.
  localparam logic [4:0] FILL         = 5'd20;
  localparam int         FILL_PACKETS = 64;
  localparam int         FILL_BYTES   = (FILL_PACKETS - 1) * 512 + 256;

  task automatic fill_profile();
    write_profile(FILL, limits(FILL_PACKETS, FILL_BYTES));
  endtask

  // Each context is released once its fill is certainly admitted, while the
  // next one fills. It starts from a settle, with every other context of
  // these slices empty.
  task automatic fill_stores(logic [10:0] contexts[$]);
    longint start_counts[COUNTERS];
    longint end_counts[COUNTERS];

    read_counter_words(start_counts);
    foreach (contexts[i]) begin
      logic [10:0] filled = contexts[i];
      dbe_packet   last;
      repeat (FILL_PACKETS - 1) void'(env.send(filled, FILL, 512));
      last = env.send(filled, FILL, 256);
      fork
        begin
          while (last.first_cycle < 0) begin
            @(posedge clk_core);
          end
          cycles(ADMIT_LATENCY + 8);
          env.release_context(filled);
        end
      join_none
      while (last.first_cycle < 0) begin
        @(posedge clk_core);
      end
    end
    cycles(ADMIT_LATENCY + 16);
    settle();
    read_counter_words(end_counts);
    check_rise(end_counts, start_counts, EVENT_ADMITTED, FILL_PACKETS * contexts.size(), "full page store");
    check_rise(end_counts, start_counts, EVENT_DROPPED, 0, "full page store");
    check_rise(end_counts, start_counts, EVENT_SENT, FILL_PACKETS * contexts.size(), "full page store");
  endtask

  `include "dbe_tb_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    dbe_log::test = test;
    env = new(CONTEXTS, 64'(seed));
    power_on_reset();
    read_contexts();

    case (test)
      "workload":          test_workload();
      "one_slice":         test_one_slice();
      "limits":            test_limits();
      "release":           test_release();
      "expiry":            test_expiry();
      "malformed":         test_malformed();
      "backpressure":      test_backpressure();
      "clock_gate":        test_clock_gate();
      "apb":               test_apb();
      "reset_core":        test_reset_core();
      "reset_apb":         test_reset_apb();
      "reset_both":        test_reset_both();
      "free_bank_drop":    test_free_bank_drop();
      "expiry_under_load": test_expiry_under_load();
      "paired_page_drop":  test_paired_page_drop();
      "paired_page_sweep": test_paired_page_sweep();
      "expiry_paced":      test_expiry_paced();
      default:             dbe_log::error($sformatf("no test named %s", test));
    endcase

    dbe_log::note($sformatf("%s ends: %0d ingress beats, %0d egress beats, %0d records, %0d commands",
                            test, env.ingress_beats, env.egress_beats, env.records, env.commands));
    if (dbe_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
