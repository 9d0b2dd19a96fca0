// Activity of the bench's design from time 0 to a given time, as SAIF
`timescale 1ns/1ps

module power_dump;

  string saif_file = "";
  real   until_ns = 0.0;

  // The SAIF writer counts from time 0 and ignores $dumpoff, so a window is
  // taken as the difference of two runs that stop at its two ends.
  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      void'($value$plusargs("power_until_ns=%f", until_ns));
      $dumpfile(saif_file);
      $dumpvars(0, landfall_tb.dut);
      #(until_ns);
      $finish;
    end
  end

endmodule
