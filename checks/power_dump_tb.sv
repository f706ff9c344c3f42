// ---------------------------------------------------------------------------
// power_dump_tb.sv
// Activity dump around the top's own testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module power_dump_tb;

  imc_top_tb bench ();

  // The dump holds the whole run, from time 0 to the bench's $finish
  string dump_file = "activity.saif";

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
