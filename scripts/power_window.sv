`timescale 1ns / 1ps

module power_window;

  longint from_ns;
  longint to_ns;
  string dump;

  initial begin
    if (!$value$plusargs("window_from_ns=%d", from_ns) || !$value$plusargs("window_to_ns=%d", to_ns)
        || !$value$plusargs("window_dump=%s", dump) || to_ns <= from_ns) begin
      $fatal(1, "power window needs +window_from_ns, +window_to_ns after it and +window_dump");
    end
    #(from_ns * 1.0);
    $dumpfile(dump);
    $dumpvars(0, uopc_tb.dut);
    #((to_ns - from_ns) * 1.0);
    $display("POWER WINDOW %0d %0d", from_ns, to_ns);
    $finish;
  end

endmodule
