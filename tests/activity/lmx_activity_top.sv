// Virus activity dump

`timescale 1ns/1ps

module lmx_activity_top;

  lmx_fabric_tb u_bench ();

  // Start the dump when the virus payloads start. Verilator ignores the scope
  // argument and $dumpoff, so lmx_activity.vlt limits the traced scopes and
  // scripts/virus_activity.sh cuts the file at the end of the virus window.
  initial begin
    string path;
    path = "build/activity/lmx_fabric_virus.vcd";
    void'($value$plusargs("activity_vcd=%s", path));
    wait (u_bench.u_stages.virus === 1'b1);
    $display("activity: dumping lmx_fabric_tb.dut to %s", path);
    $dumpfile(path);
    $dumpvars(0, u_bench.dut);
  end

endmodule
