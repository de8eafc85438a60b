// ----------------------------------------------------------------------------
// dbe_scoreboard.svh : egress, record and counter checks against the model
// ----------------------------------------------------------------------------

class dbe_scoreboard;

  dbe_model  model;
  dbe_packet current;
  int        beat;
  longint    out_first;
  bit        skipping;
  int        packets_sent;

  // Contexts of the records taken, in port order, while a run asks for them
  bit          log_records = 0;
  logic [10:0] record_log[$];

  function new(dbe_model model);
    this.model = model;
    reset();
  endfunction

  function void reset();
    current      = null;
    beat         = 0;
    skipping     = 0;
    packets_sent = 0;
  endfunction

  // ==========================================================================
  // Egress
  // ==========================================================================
  function void egress_beat(logic [255:0] data, logic [63:0] meta, longint cycle);
    int flow = int'(meta[META_FLOW_LSB +: META_FLOW_BITS]);

    // A packet that failed a check is followed to its end and not judged further.
    if (skipping) begin
      if (meta[META_EOP]) begin
        skipping = 0;
      end
      return;
    end

    if (current == null) begin
      if (meta[META_SOP] !== 1'b1) begin
        dbe_log::error($sformatf("egress beat without start of packet, metadata %h", meta));
        skipping = meta[META_EOP] !== 1'b1;
        return;
      end
      if (!model.flows.exists(flow)) begin
        dbe_log::error($sformatf("egress packet with unknown flow tag %0d, metadata %h", flow, meta));
        skipping = meta[META_EOP] !== 1'b1;
        return;
      end
      current   = model.flows[flow];
      beat      = 0;
      out_first = cycle;
      if (current.length_beats() == 0) begin
        dbe_log::error($sformatf("egress %s, which has length zero", current.describe()));
        current  = null;
        skipping = meta[META_EOP] !== 1'b1;
        return;
      end
    end

    if (meta !== current.egress_meta(beat)) begin
      dbe_log::error($sformatf("egress beat %0d of %s: metadata %h, expected %h", beat, current.describe(),
                               meta, current.egress_meta(beat)));
      abandon(meta);
      return;
    end
    if (beat >= current.beats || data !== current.data[beat]) begin
      dbe_log::error($sformatf("egress beat %0d of %s: data differs", beat, current.describe()));
      abandon(meta);
      return;
    end

    beat++;
    if (beat == current.length_beats()) begin
      model.sent(current, out_first, cycle);
      packets_sent++;
      current = null;
    end
  endfunction

  function void abandon(logic [63:0] meta);
    current  = null;
    skipping = meta[META_EOP] !== 1'b1;
  endfunction

  // ==========================================================================
  // Notification records
  // ==========================================================================
  function void record(logic [63:0] word, longint cycle);
    logic [1:0]  kind       = word[DDN_TYPE_LSB +: 2];
    logic [10:0] context_id = word[DDN_CONTEXT_LSB +: 11];
    logic [4:0]  profile    = word[DDN_PROFILE_LSB +: 5];
    int          length     = int'(word[DDN_LENGTH_LSB +: 14]);
    int          flow       = int'(word[DDN_FLOW_LSB +: 27]);
    dbe_packet   packet;

    if (log_records) begin
      record_log.push_back(context_id);
    end
    if (!model.flows.exists(flow)) begin
      dbe_log::error($sformatf("record %h names unknown flow tag %0d", word, flow));
      return;
    end
    packet = model.flows[flow];
    if (packet.epoch != model.epoch) begin
      dbe_log::error($sformatf("record %h names %s, received before the last core reset", word, packet.describe()));
      return;
    end
    if (context_id !== packet.context_id || profile !== packet.profile || length != packet.length) begin
      dbe_log::error($sformatf("record %h: context %0d profile %0d length %0d, expected those of %s (profile %0d)",
                               word, context_id, profile, length, packet.describe(), packet.profile));
      return;
    end
    case (kind)
      DDN_FIRST_PACKET: model.first_record(packet, word, cycle);
      DDN_EXPIRED:      model.expired_record(packet, word, cycle);
      default:          dbe_log::error($sformatf("record %h has type %b", word, kind));
    endcase
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================
  function void counters(logic [63:0] values[COUNTERS]);
    span_t  spans[COUNTERS];
    string  names[COUNTERS] = '{"admitted", "dropped", "sent", "freed", "records", "expired", "malformed", "rejected"};
    longint total = 0;

    model.counter_spans(spans);
    foreach (values[k]) begin
      longint value = longint'(values[k]);
      if (value < spans[k].minimum || value > spans[k].maximum) begin
        dbe_log::error($sformatf("counter %0d (%s) reads %0d, expected %0d to %0d",
                                 k, names[k], value, spans[k].minimum, spans[k].maximum));
      end
    end

    // Every packet that reached the engine was admitted or dropped once.
    total = longint'(values[EVENT_ADMITTED]) + longint'(values[EVENT_DROPPED]);
    dbe_log::check(total == longint'(model.received()),
                   $sformatf("counters admitted %0d plus dropped %0d differ from %0d packets received",
                             values[EVENT_ADMITTED], values[EVENT_DROPPED], model.received()));
    // With nothing buffered, every admitted packet was sent or freed once.
    if (model.buffered() == 0) begin
      dbe_log::check(values[EVENT_ADMITTED] == values[EVENT_SENT] + values[EVENT_FREED],
                     $sformatf("counters admitted %0d differ from sent %0d plus freed %0d with the store empty",
                               values[EVENT_ADMITTED], values[EVENT_SENT], values[EVENT_FREED]));
    end
    dbe_log::check(longint'(values[EVENT_SENT]) == longint'(packets_sent),
                   $sformatf("counter sent reads %0d, %0d packets left the egress port", values[EVENT_SENT], packets_sent));
  endfunction

endclass
