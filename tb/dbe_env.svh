// ----------------------------------------------------------------------------
// dbe_env.svh : queues and state shared by the bench modules
// ----------------------------------------------------------------------------

// READY_PULSE lowers ready in single cycles, never two in a row
typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PULSE} ready_mode_e;

class dbe_env;

  dbe_model      model;
  dbe_scoreboard scoreboard;
  dbe_random     generator;
  int            contexts;
  int unsigned   next_serial;

  // ==========================================================================
  // Driver queues
  // ==========================================================================
  dbe_packet     ingress_queue[$];
  bit            ingress_abort   = 0;
  logic [31:0]   command_queue[$];
  bit            command_abort   = 0;

  // ==========================================================================
  // Port activity
  // ==========================================================================
  ready_mode_e   egress_mode     = READY_HIGH;
  int            egress_percent  = 50;
  ready_mode_e   record_mode     = READY_HIGH;
  int            record_percent  = 50;
  bit            core_in_reset   = 1;
  longint        ingress_beats   = 0;
  longint        egress_beats    = 0;
  longint        records         = 0;
  longint        commands        = 0;
  longint        last_activity   = 0;
  bit            ingress_busy    = 0;
  bit            command_busy    = 0;

  function new(int contexts, bit [63:0] seed);
    this.contexts = contexts;
    generator     = new(seed);
    model         = new(contexts);
    scoreboard    = new(model);
    next_serial   = 1 + (int'(seed) & 32'h000F_FFFF) * 8;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function logic [10:0] context_id(int slice, int index);
    return {8'(index), 3'(slice)};
  endfunction

  function dbe_packet packet(logic [10:0] context_id, logic [4:0] profile, int length,
                             packet_kind_e kind = KIND_NORMAL, int beats = 0);
    dbe_packet made = new(next_serial, context_id, profile, length, kind, beats, generator);
    next_serial++;
    return made;
  endfunction

  function dbe_packet send(logic [10:0] context_id, logic [4:0] profile, int length, int gap = 0);
    dbe_packet made = packet(context_id, profile, length);
    made.gap[made.beats - 1] = gap;
    ingress_queue.push_back(made);
    return made;
  endfunction

  function void push(dbe_packet made);
    ingress_queue.push_back(made);
  endfunction

  function void command(logic [1:0] opcode, logic [10:0] context_id);
    command_queue.push_back({19'd0, context_id, opcode});
  endfunction

  function void release_context(logic [10:0] context_id);
    command(OPCODE_RELEASE, context_id);
  endfunction

  function void discard_context(logic [10:0] context_id);
    command(OPCODE_DISCARD, context_id);
  endfunction

  function bit idle();
    return ingress_queue.size() == 0 && !ingress_busy && command_queue.size() == 0 && !command_busy;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  function void core_reset(longint cycle);
    ingress_queue.delete();
    command_queue.delete();
    ingress_abort = 1;
    command_abort = 1;
    model.core_reset(cycle);
    scoreboard.reset();
  endfunction

endclass
