`timescale 1ns / 1fs

module activity_top;

  quetzal_dts_tb bench ();

  // the nets come from register_activity.py nets, found through +incdir
  initial begin
    string path;
    if (!$value$plusargs("activity_vcd=%s", path)) path = "activity.vcd";
    $dumpfile(path);
    `include "activity_nets.svh"
  end

endmodule
