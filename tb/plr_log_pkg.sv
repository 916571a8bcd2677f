// Error count and verdict of a bench run
package plr_log_pkg;

  class plr_log;
    static int errors = 0;
    static int most = 20;

    static function void error(string text);
      errors++;
      $display("ERROR at %0t ps: %s", $time, text);
      if (errors >= most) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("NOTE at %0t ps: %s", $time, text);
    endfunction

    static function void verdict();
      if (errors != 0) begin
        $display("BENCH FAIL with %0d errors", errors);
      end else begin
        $display("BENCH PASS");
      end
    endfunction
  endclass

endpackage
