// ----------------------------------------------------------------------------
// dbe_operation.svh : a release, discard or expiry seen by the bench
// ----------------------------------------------------------------------------

class dbe_operation;

  operation_e  kind;
  logic [10:0] context_id;
  longint      cycle;

  function new(operation_e kind, logic [10:0] context_id, longint cycle);
    this.kind       = kind;
    this.context_id = context_id;
    this.cycle      = cycle;
  endfunction

  function bit frees();
    return kind != OPERATION_RELEASE;
  endfunction

endclass
