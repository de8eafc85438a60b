// ----------------------------------------------------------------------------
// dbe_model.svh : reference model of the engine at its ports
// ----------------------------------------------------------------------------

// The model follows every packet from its first beat to its fate. Where the
// specification leaves a moment open (a command against a packet in flight,
// a profile commit, an expiry inside its window), the model keeps every
// outcome that the rules allow and settles it from what the ports show later.
class dbe_model;

  int              contexts;
  int              epoch       = 0;
  longint          tick_period = 0;
  longint          tick_start  = 0;
  longint          tick_finish = 0;

  dbe_packet       packets[$];
  dbe_packet       flows[int];
  dbe_packet       stored[int][$];
  dbe_operation    active[int][$];
  longint          operation_cycles[int][$];
  dbe_arm          arms[$];
  profile_change_t profiles[PROFILES][$];

  // Commands whose rejection is decided at the next settle
  dbe_operation    verdicts[$];
  expect_e         verdict_kind[$];

  int              rejects_certain  = 0;
  int              rejects_possible = 0;
  int              records_first    = 0;
  int              records_expired  = 0;
  longint          record_stalls    = 0;
  // Extra expiry latency that a run allows while it loads the slice or the record path
  longint          expiry_slack     = 0;
  int unsigned     last_sent[int];

  function new(int contexts);
    this.contexts = contexts;
    core_reset(0);
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  function void core_reset(longint cycle);
    profile_change_t cleared;
    epoch++;
    foreach (packets[i]) begin
      if (packets[i].fate == FATE_OPEN) begin
        packets[i].fate = FATE_LOST;
      end
    end
    packets.delete();
    stored.delete();
    active.delete();
    operation_cycles.delete();
    arms.delete();
    verdicts.delete();
    verdict_kind.delete();
    last_sent.delete();
    cleared.value   = '0;
    cleared.start   = cycle;
    cleared.settled = cycle;
    foreach (profiles[p]) begin
      profiles[p].delete();
      profiles[p].push_back(cleared);
    end
    tick_period      = 0;
    rejects_certain  = 0;
    rejects_possible = 0;
    records_first    = 0;
    records_expired  = 0;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  // A commit lands between the start and the end of the PROFILE_HI access,
  // and the top looks a profile up a few cycles after the first beat.
  function void profile_write(int profile, limits_t value, longint start, longint finish);
    profile_change_t change;
    change.value   = value;
    change.start   = start - 8;
    change.settled = finish;
    profiles[profile].push_back(change);
  endfunction

  // After an APB reset in the middle of a write, a read-back tells which value holds.
  function void profile_settle(int profile, limits_t value, longint cycle);
    profile_change_t change;
    change.value   = value;
    change.start   = cycle;
    change.settled = cycle;
    profiles[profile].delete();
    profiles[profile].push_back(change);
  endfunction

  function void profile_options(int profile, longint cycle, ref limits_t options[$]);
    limits_t base = '0;
    options.delete();
    for (int i = 0; i < profiles[profile].size(); i++) begin
      if (profiles[profile][i].settled < cycle) begin
        base = profiles[profile][i].value;
      end
    end
    options.push_back(base);
    for (int i = 0; i < profiles[profile].size(); i++) begin
      if (profiles[profile][i].start <= cycle && cycle <= profiles[profile][i].settled) begin
        options.push_back(profiles[profile][i].value);
      end
    end
  endfunction

  // A write starts a new period in some cycle of its access, and a tick
  // comes every period after that.
  function void tick_write(longint period, longint start, longint finish);
    tick_period = period;
    tick_start  = start;
    tick_finish = finish;
    foreach (arms[i]) begin
      arms[i].certain = 0;
      arms[i].latest  = 64'h7FFF_FFFF_FFFF;
    end
  endfunction

  // The (e + 1)th tick after admission, over every start of the period and
  // every admission cycle that the ports allow, with a few cycles of slack
  // for the tick to reach the slice.
  function longint expiry_tick(longint admitted, longint origin, int expiry);
    longint passed = (admitted >= origin) ? (admitted - origin) / tick_period + 1 : 1;
    return origin + (passed + longint'(expiry)) * tick_period;
  endfunction

  function void expiry_window(dbe_arm arm, int expiry);
    longint earliest = 64'h7FFF_FFFF_FFFF;
    longint latest   = 0;
    for (longint origin = tick_start; origin <= tick_finish; origin++) begin
      longint early = expiry_tick(arm.first.first_cycle - 4, origin, expiry);
      longint late  = expiry_tick(arm.first.first_cycle + ADMIT_LATENCY + 4, origin, expiry);
      earliest = (early < earliest) ? early : earliest;
      latest   = (late > latest) ? late : latest;
    end
    arm.earliest = earliest - 4;
    arm.latest   = latest + EXPIRY_LATENCY + expiry_slack;
  endfunction

  // ==========================================================================
  // Queue bounds
  // ==========================================================================
  function bit uncovered(dbe_packet packet);
    return packet.admit == ADMIT_YES && packet.certain == null && packet.possible.size() == 0 && !packet.limbo;
  endfunction

  function bit freeing_cover(dbe_packet packet);
    if (packet.limbo || (packet.certain != null && packet.certain.frees())) begin
      return 1;
    end
    foreach (packet.possible[i]) begin
      if (packet.possible[i].frees()) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function bit release_cover(dbe_packet packet);
    if (packet.certain != null && packet.certain.kind == OPERATION_RELEASE) begin
      return 1;
    end
    foreach (packet.possible[i]) begin
      if (packet.possible[i].kind == OPERATION_RELEASE) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function void context_bounds(logic [10:0] context_id, longint earlier_than, output int lower_count,
                               output int upper_count, output longint lower_bytes, output longint upper_bytes);
    lower_count = 0;
    upper_count = 0;
    lower_bytes = 0;
    upper_bytes = 0;
    if (!stored.exists(int'(context_id))) begin
      return;
    end
    for (int i = 0; i < stored[int'(context_id)].size(); i++) begin
      dbe_packet packet = stored[int'(context_id)][i];
      if (packet.admit == ADMIT_NO) begin
        continue;
      end
      upper_count++;
      upper_bytes += packet.length;
      if (uncovered(packet) && packet.first_cycle < earlier_than) begin
        lower_count++;
        lower_bytes += packet.length;
      end
    end
  endfunction

  function void slice_pages(int slice, longint now, output int lower_pages, output int upper_pages);
    lower_pages = 0;
    upper_pages = 0;
    foreach (stored[context_id]) begin
      if (context_id % SLICES != slice) begin
        continue;
      end
      for (int i = 0; i < stored[context_id].size(); i++) begin
        dbe_packet packet = stored[context_id][i];
        if (packet.admit == ADMIT_NO) begin
          continue;
        end
        upper_pages += packet.pages(now);
        if (uncovered(packet)) begin
          lower_pages += packet.pages(now);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Ingress
  // ==========================================================================
  function void first_beat(dbe_packet packet, longint cycle);
    limits_t options[$];
    int      lower_count;
    int      upper_count;
    longint  lower_bytes;
    longint  upper_bytes;
    int      lower_pages;
    int      upper_pages;
    bit      admit_all   = 1;
    bit      drop_all    = 1;
    bit      notify_all  = 1;
    bit      notify_none = 1;
    bit      empty;
    bit      occupied;
    int      key         = int'(packet.context_id);

    packet.epoch       = epoch;
    packet.first_cycle = cycle;
    flows[int'(packet.flow)] = packet;

    // A beat without start of packet outside a packet is dropped uncounted
    if (packet.kind == KIND_STRAY) begin
      packet.admit = ADMIT_NO;
      packet.fate  = FATE_DROPPED;
      return;
    end
    packets.push_back(packet);

    // Dropped at the top or as malformed
    if (packet.index() >= contexts) begin
      packet.top_drop = 1;
      packet.admit    = ADMIT_NO;
      packet.fate     = FATE_DROPPED;
      return;
    end
    if (packet.length == 0) begin
      packet.admit = ADMIT_NO;
      packet.fate  = FATE_DROPPED;
      return;
    end

    // Drop check
    profile_options(int'(packet.profile), cycle, options);
    context_bounds(packet.context_id, cycle, lower_count, upper_count, lower_bytes, upper_bytes);
    slice_pages(packet.slice(), cycle, lower_pages, upper_pages);
    foreach (options[k]) begin
      int need = packet.pages(cycle);
      bit admit = upper_count < int'(options[k].packets) && upper_bytes + packet.length <= longint'(options[k].bytes) &&
                  upper_pages + need + PAGE_RESERVE <= PAGES;
      bit drop  = lower_count >= int'(options[k].packets) || lower_bytes + packet.length > longint'(options[k].bytes) ||
                  lower_pages + need > PAGES;
      admit_all   &= admit;
      drop_all    &= drop;
      notify_all  &= options[k].notify;
      notify_none &= !options[k].notify;
    end
    packet.admit = admit_all ? ADMIT_YES : drop_all ? ADMIT_NO : ADMIT_MAYBE;
    if (packet.admit == ADMIT_NO) begin
      packet.fate = FATE_DROPPED;
      return;
    end

    // Operations that may still take it
    if (active.exists(key)) begin
      for (int i = 0; i < active[key].size(); i++) begin
        packet.possible.push_back(active[key][i]);
      end
    end

    // First-packet record and timer arm
    empty    = upper_count == 0 && (!active.exists(key) || active[key].size() == 0);
    occupied = lower_count > 0;
    if (packet.admit == ADMIT_YES && empty && notify_all) begin
      packet.first_record = EXPECT_CERTAIN;
    end else if (occupied || notify_none) begin
      packet.first_record = EXPECT_NONE;
    end else begin
      packet.first_record = EXPECT_MAYBE;
    end
    if (tick_period > 0 && !occupied) begin
      foreach (options[k]) begin
        if (options[k].expiry != 0) begin
          dbe_arm arm = new(packet, packet.admit == ADMIT_YES && empty && options.size() == 1, record_stalls,
                            expiry_slack);
          expiry_window(arm, int'(options[k].expiry));
          arms.push_back(arm);
        end
      end
    end

    stored[key].push_back(packet);
  endfunction

  function void last_beat(dbe_packet packet, longint cycle);
    packet.last_cycle = cycle;
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================
  function bit slice_quiet(int slice);
    foreach (active[context_id]) begin
      if (context_id % SLICES == slice && active[context_id].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function void command(logic [31:0] word, longint cycle);
    logic [1:0]   opcode     = word[CMD_OPCODE_LSB +: CMD_OPCODE_BITS];
    logic [10:0]  context_id = word[CMD_CONTEXT_LSB +: CMD_CONTEXT_BITS];
    int           key        = int'(context_id);
    int           lower_count;
    int           upper_count;
    longint       lower_bytes;
    longint       upper_bytes;
    bit           quiet;
    bit           taken;
    dbe_operation operation;

    // Rejected at the top
    if (word[31:CMD_RESERVED_LSB] != '0 || opcode > OPCODE_DISCARD || int'(context_id[10:3]) >= contexts) begin
      rejects_certain++;
      return;
    end

    operation = new((opcode == OPCODE_RELEASE) ? OPERATION_RELEASE : OPERATION_DISCARD, context_id, cycle);
    context_bounds(context_id, cycle - ADMIT_LATENCY, lower_count, upper_count, lower_bytes, upper_bytes);
    quiet = slice_quiet(context_id % SLICES);

    // Held behind an operation of the other kind that takes every packet now buffered
    taken = upper_count > 0;
    if (stored.exists(key)) begin
      for (int i = 0; i < stored[key].size(); i++) begin
        dbe_packet packet = stored[key][i];
        if (packet.admit != ADMIT_NO &&
            (packet.certain == null || packet.certain.kind == operation.kind || packet.possible.size() > 0)) begin
          taken = 0;
        end
      end
    end

    // Whether it finds its context empty is decided at the next settle, once late arrivals are known.
    verdicts.push_back(operation);
    if (lower_count > 0) begin
      verdict_kind.push_back(EXPECT_NONE);
    end else if (taken) begin
      verdict_kind.push_back(EXPECT_CERTAIN);
    end else if (upper_count == 0 && quiet && (!active.exists(key) || active[key].size() == 0)) begin
      verdict_kind.push_back(EXPECT_CERTAIN);
    end else begin
      verdict_kind.push_back(EXPECT_MAYBE);
    end

    if (stored.exists(key)) begin
      for (int i = 0; i < stored[key].size(); i++) begin
        dbe_packet packet = stored[key][i];
        if (packet.certain != null) begin
          continue;
        end
        if (packet.first_cycle + ADMIT_LATENCY < cycle) begin
          packet.certain = operation;
        end else begin
          packet.possible.push_back(operation);
        end
      end
    end
    active[key].push_back(operation);
    operation_cycles[key].push_back(cycle);
  endfunction

  // ==========================================================================
  // Egress
  // ==========================================================================
  // Packets of the context older than the named one must be gone by now. With
  // keep_released, packets that a release holds stay, because the named packet
  // opened a later buffering period and the release sends them in its own time.
  function void pass_older(dbe_packet named, string what, bit keep_released = 0);
    int        key = int'(named.context_id);
    dbe_packet kept[$];
    while (stored.exists(key) && stored[key].size() > 0 && stored[key][0] != named) begin
      dbe_packet older = stored[key].pop_front();
      if (keep_released && !older.malformed() && release_cover(older)) begin
        kept.push_back(older);
      end else if (older.malformed() || freeing_cover(older)) begin
        older.fate = (older.admit == ADMIT_YES) ? FATE_FREED : FATE_FREED_OR_DROPPED;
      end else if (older.admit == ADMIT_MAYBE) begin
        older.fate = FATE_DROPPED;
      end else begin
        dbe_log::error($sformatf("%s: %s is still buffered ahead of it", what, older.describe()));
        older.fate = FATE_LOST;
      end
    end
    for (int i = kept.size() - 1; i >= 0; i--) begin
      stored[key].push_front(kept[i]);
    end
  endfunction

  function void sent(dbe_packet packet, longint out_first, longint out_last);
    int    key  = int'(packet.context_id);
    string what = $sformatf("egress %s", packet.describe());

    if (packet.epoch != epoch) begin
      dbe_log::error($sformatf("%s was received before the last core reset", what));
      return;
    end
    dbe_log::check(packet.fate == FATE_OPEN, $sformatf("%s was sent, but its fate was already %s", what, packet.fate.name()));
    dbe_log::check(packet.admit != ADMIT_NO, $sformatf("%s was sent, but the drop check must drop it", what));
    dbe_log::check(!packet.malformed(), $sformatf("%s is malformed and must not be sent", what));
    dbe_log::check(release_cover(packet), $sformatf("%s was sent with no release of its context", what));
    dbe_log::check(out_first > packet.last_cycle, $sformatf("%s left before its last beat arrived", what));
    if (last_sent.exists(key)) begin
      dbe_log::check(packet.serial > last_sent[key], $sformatf("%s left after a later packet of its context", what));
    end
    last_sent[key] = packet.serial;

    pass_older(packet, what);
    if (stored.exists(key) && stored[key].size() > 0 && stored[key][0] == packet) begin
      void'(stored[key].pop_front());
    end
    packet.fate      = FATE_SENT;
    packet.admit     = ADMIT_YES;
    packet.out_first = out_first;
    packet.out_last  = out_last;
  endfunction

  // ==========================================================================
  // Notification records
  // ==========================================================================
  function void first_record(dbe_packet packet, logic [63:0] record, longint cycle);
    string what = $sformatf("first-packet record for %s", packet.describe());
    dbe_log::check(packet.first_record != EXPECT_NONE, $sformatf("%s was not expected", what));
    dbe_log::check(!packet.record_seen, $sformatf("%s came twice", what));
    dbe_log::check(record[DDN_PACKETS_LSB +: DDN_PACKETS_BITS] == 5'd1,
                   $sformatf("%s counts %0d packets, not 1", what, record[DDN_PACKETS_LSB +: DDN_PACKETS_BITS]));
    if (packet.admit == ADMIT_MAYBE) begin
      packet.admit = ADMIT_YES;
    end
    packet.record_seen  = 1;
    packet.record_cycle = cycle;
    records_first++;
  endfunction

  function void expired_record(dbe_packet head, logic [63:0] record, longint cycle);
    int           key     = int'(head.context_id);
    int           count   = int'(record[DDN_PACKETS_LSB +: DDN_PACKETS_BITS]);
    int           lower   = 0;
    int           upper   = 0;
    bit           found   = 0;
    bit           period  = 0;
    longint       cut     = cycle - EXPIRY_LATENCY;
    string        what    = $sformatf("expired record naming %s", head.describe());
    dbe_arm       arm     = null;
    dbe_operation operation;

    records_expired++;
    head.expired_cycle = cycle;
    if (!stored.exists(key) || head.fate != FATE_OPEN) begin
      dbe_log::error($sformatf("%s, which is no longer buffered", what));
      return;
    end
    // A first-packet record for the head shows that it opened a new buffering
    // period, so a release of an earlier one may still be sending its packets.
    pass_older(head, what, head.record_seen);

    // The arming that this expiry ends; the operation came at most a lag before the record
    foreach (arms[i]) begin
      if (!arms[i].matched && arms[i].context_id == head.context_id && arms[i].covers(cycle, record_stalls)) begin
        arms[i].matched = 1;
        arm             = arms[i];
        cut             = cycle - arm.lag(record_stalls);
        break;
      end
    end
    if (arm == null) begin
      dbe_log::error($sformatf("%s came outside every window in which the context was armed", what));
    end

    // The first-packet record of the period leaves ahead of its expired record
    for (int i = 0; i < stored[key].size(); i++) begin
      if (stored[key][i].first_record == EXPECT_CERTAIN && !stored[key][i].record_seen) begin
        dbe_log::error($sformatf("%s came before the first-packet record of %s", what, stored[key][i].describe()));
      end
    end

    // An expiry skips a context whose release of this period is pending or running
    for (int i = 0; i < stored[key].size(); i++) begin
      dbe_packet packet = stored[key][i];
      if (packet == head) begin
        period = 1;
      end
      if (period && packet.certain != null && packet.certain.kind == OPERATION_RELEASE && !packet.malformed() &&
          packet.admit == ADMIT_YES && packet.certain.cycle < cut) begin
        dbe_log::error($sformatf("%s, while a release of the context from cycle %0d was running",
                                 what, packet.certain.cycle));
        break;
      end
    end

    for (int i = 0; i < stored[key].size(); i++) begin
      dbe_packet packet = stored[key][i];
      if (packet == head) begin
        found = 1;
      end
      if (!found || packet.admit == ADMIT_NO) begin
        continue;
      end
      upper++;
      if (packet.admit == ADMIT_YES && packet.first_cycle + ADMIT_LATENCY < cut) begin
        lower++;
      end
    end
    lower = (lower > 31) ? 31 : lower;
    upper = (upper > 31) ? 31 : upper;
    dbe_log::check(count >= lower && count <= upper,
                   $sformatf("%s counts %0d packets, expected %0d to %0d", what, count, lower, upper));

    operation = new(OPERATION_EXPIRY, head.context_id, cycle);
    for (int i = 0; i < stored[key].size(); i++) begin
      dbe_packet packet = stored[key][i];
      if (packet.certain != null) begin
        continue;
      end
      if (packet.first_cycle + ADMIT_LATENCY < cut) begin
        packet.certain = operation;
      end else begin
        packet.possible.push_back(operation);
      end
    end
    active[key].push_back(operation);
    operation_cycles[key].push_back(cycle);
  endfunction

  // ==========================================================================
  // Settle
  // ==========================================================================
  // Called when every port has been quiet long enough for every operation
  // issued so far to have ended.
  function void settle(longint cycle);
    // Packets that the operations have taken or left
    foreach (stored[key]) begin
      dbe_packet kept[$];
      for (int i = 0; i < stored[key].size(); i++) begin
        dbe_packet packet = stored[key][i];
        if (packet.malformed() && packet.certain != null) begin
          packet.fate = (packet.admit == ADMIT_YES) ? FATE_FREED : FATE_FREED_OR_DROPPED;
        end else if (packet.malformed()) begin
          packet.limbo |= packet.possible.size() > 0;
        end else if (packet.certain != null) begin
          if (freeing_cover(packet)) begin
            packet.fate = (packet.admit == ADMIT_YES) ? FATE_FREED : FATE_FREED_OR_DROPPED;
          end else if (packet.admit == ADMIT_MAYBE) begin
            packet.fate = FATE_DROPPED;
          end else begin
            dbe_log::error($sformatf("%s was not sent by the release of cycle %0d (dropped or left buffered)",
                                     packet.describe(), packet.certain.cycle));
            packet.fate = FATE_LOST;
          end
        end else begin
          packet.limbo |= freeing_cover(packet);
        end
        packet.certain = null;
        packet.possible.delete();
        if (packet.fate == FATE_OPEN) begin
          kept.push_back(packet);
        end
      end
      stored[key] = kept;
    end
    active.delete();

    // Commands that found their context empty
    foreach (verdicts[i]) begin
      expect_e kind = verdict_kind[i];
      if (kind == EXPECT_CERTAIN) begin
        foreach (packets[j]) begin
          if (packets[j].context_id == verdicts[i].context_id &&
              packets[j].first_cycle >= verdicts[i].cycle - ADMIT_LATENCY) begin
            kind = EXPECT_MAYBE;
          end
        end
      end
      if (kind == EXPECT_CERTAIN) begin
        rejects_certain++;
      end else if (kind == EXPECT_MAYBE) begin
        rejects_possible++;
      end
    end
    verdicts.delete();
    verdict_kind.delete();

    // Records and expiries that must have come by now
    foreach (packets[i]) begin
      if (packets[i].first_record == EXPECT_CERTAIN && !packets[i].record_seen) begin
        dbe_log::error($sformatf("no first-packet record for %s", packets[i].describe()));
        packets[i].first_record = EXPECT_MAYBE;
      end
    end
    check_arms(cycle);
  endfunction

  function void check_arms(longint cycle);
    dbe_arm kept[$];
    foreach (arms[i]) begin
      dbe_arm arm = arms[i];
      if (arm.matched) begin
        continue;
      end
      if (arm.latest + record_stalls - arm.stalls >= cycle) begin
        kept.push_back(arm);
        continue;
      end
      if (arm.certain && !operated(arm.context_id, arm.first.first_cycle, arm.latest)) begin
        dbe_log::error($sformatf("context %0d armed by %s did not expire by cycle %0d",
                                 arm.context_id, arm.first.describe(), arm.latest));
      end
    end
    arms = kept;
  endfunction

  function bit operated(logic [10:0] context_id, longint first, longint last);
    if (!operation_cycles.exists(int'(context_id))) begin
      return 0;
    end
    for (int i = 0; i < operation_cycles[int'(context_id)].size(); i++) begin
      if (operation_cycles[int'(context_id)][i] >= first && operation_cycles[int'(context_id)][i] <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================
  function void add(ref span_t spans[COUNTERS], input int counter, input int minimum, input int maximum);
    spans[counter].minimum += minimum;
    spans[counter].maximum += maximum;
  endfunction

  function void counter_spans(ref span_t spans[COUNTERS]);
    foreach (spans[k]) begin
      spans[k].minimum = 0;
      spans[k].maximum = 0;
    end
    foreach (packets[i]) begin
      dbe_packet packet = packets[i];
      if (packet.malformed() && packet.kind != KIND_ZERO_LENGTH && packet.admit != ADMIT_NO) begin
        add(spans, EVENT_MALFORMED, (packet.admit == ADMIT_YES) ? 1 : 0, 1);
      end
      case (packet.fate)
        FATE_SENT: begin
          add(spans, EVENT_ADMITTED, 1, 1);
          add(spans, EVENT_SENT, 1, 1);
        end
        FATE_FREED: begin
          add(spans, EVENT_ADMITTED, 1, 1);
          add(spans, EVENT_FREED, 1, 1);
        end
        FATE_DROPPED: begin
          add(spans, EVENT_DROPPED, 1, 1);
          if (packet.kind == KIND_ZERO_LENGTH) begin
            add(spans, EVENT_MALFORMED, 1, 1);
          end
        end
        FATE_FREED_OR_DROPPED: begin
          add(spans, EVENT_ADMITTED, 0, 1);
          add(spans, EVENT_DROPPED, 0, 1);
          add(spans, EVENT_FREED, 0, 1);
        end
        FATE_OPEN: begin
          add(spans, EVENT_ADMITTED, (packet.admit == ADMIT_YES) ? 1 : 0, 1);
          add(spans, EVENT_DROPPED, 0, (packet.admit == ADMIT_YES) ? 0 : 1);
        end
        default: begin
        end
      endcase
    end
    add(spans, EVENT_NOTIFIED, records_first + records_expired, records_first + records_expired);
    add(spans, EVENT_EXPIRED, records_expired, records_expired);
    add(spans, EVENT_REJECTED, rejects_certain, rejects_certain + rejects_possible);
  endfunction

  // Every packet that reached the engine since reset was admitted or dropped.
  function int received();
    return packets.size();
  endfunction

  function int stored_count(logic [10:0] context_id);
    return stored.exists(int'(context_id)) ? stored[int'(context_id)].size() : 0;
  endfunction

  function int buffered();
    int count = 0;
    foreach (stored[key]) begin
      count += stored[key].size();
    end
    return count;
  endfunction

  // Contexts that may still hold packets, for the final releases
  function void occupied_contexts(ref int keys[$]);
    keys.delete();
    foreach (stored[key]) begin
      if (stored[key].size() > 0) begin
        keys.push_back(key);
      end
    end
  endfunction

endclass
