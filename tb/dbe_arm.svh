// ----------------------------------------------------------------------------
// dbe_arm.svh : one arming of the buffering timer
// ----------------------------------------------------------------------------

class dbe_arm;

  logic [10:0] context_id;
  dbe_packet   first;
  longint      earliest;
  longint      latest;
  bit          certain;
  bit          matched = 0;
  longint      stalls;
  longint      slack;

  function new(dbe_packet first, bit certain, longint stalls, longint slack);
    this.first      = first;
    this.context_id = first.context_id;
    this.certain    = certain;
    this.stalls     = stalls;
    this.slack      = slack;
  endfunction

  // A record held at a stalled notification port comes that much later
  function longint lag(longint stalls_now);
    return EXPIRY_LATENCY + slack + stalls_now - stalls;
  endfunction

  function bit covers(longint cycle, longint stalls_now);
    return cycle >= earliest && cycle <= latest + stalls_now - stalls;
  endfunction

endclass
