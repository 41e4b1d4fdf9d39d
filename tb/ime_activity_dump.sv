// Activity dump of the testbench

`timescale 1ns/1ps

module ime_activity_dump;

  wendover_ime_tb bench ();

  string  dump_file = "activity.vcd";
  realtime dump_from_ns = 0.0;
  realtime dump_to_ns = 5000.0;

  // Dump the design between two times, then stop the run
  // The dump starts late rather than with $dumpoff, which Verilator does not honour. The bench keeps
  // checking until the stop, so an error before it still ends the run with BENCH FAIL.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
    $display("dump: %s from %0.1f to %0.1f ns", dump_file, dump_from_ns, dump_to_ns);
    #(dump_from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(dump_to_ns - dump_from_ns);
    $dumpflush;
    $display("dump: stopped at %0.1f ns, core cycle %0d, %0d result packets checked", $realtime,
             bench.core_cycle, bench.packets_started);
    $display("DUMP DONE");
    $finish;
  end

endmodule
