// ----------------------------------------------------------------------------
// dbe_random.svh : seeded generator for stimulus
// ----------------------------------------------------------------------------

// The bench draws from its own generator, because gate-level runs reseed
// $urandom and a run must repeat from its seed alone.
class dbe_random;

  local bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) begin
      state = 64'h1;
    end
  endfunction

  function bit [63:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Uniform in low..high
  function int range(int low, int high);
    bit [63:0] value = next();
    if (high <= low) begin
      return low;
    end
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function logic [255:0] beat();
    return {next(), next(), next(), next()};
  endfunction

endclass
