// ----------------------------------------------------------------------------
// dbe_log.svh : failure reporting and the bench clock count
// ----------------------------------------------------------------------------

class dbe_log;

  static int     errors = 0;
  static longint cycle  = 0;
  static string  test   = "";

  static function void error(string message);
    errors++;
    $display("%0.3f ns cycle %0d ERROR %s", $realtime, cycle, message);
    // The first $error ends a run in Verilator, so the verdict is printed ahead of it.
    if (errors == 1) begin
      $display("BENCH FAIL");
    end
    $error("%s: %s", test, message);
  endfunction

  static function void check(bit condition, string message);
    if (!condition) begin
      error(message);
    end
  endfunction

  static function void note(string message);
    $display("%0.3f ns cycle %0d %s", $realtime, cycle, message);
  endfunction

endclass
