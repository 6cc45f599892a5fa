// ============================================================================
// ste_tile_xprop_netlist.sv : tile netlist run, scan outputs left out
// ============================================================================
`timescale 1ns/1ps
module ste_tile_xprop_netlist;

  // A chain of the routed tile can end on a functional flop without reset,
  // so its scan output stays unknown in functional mode until the first
  // shift. The scan shift check judges those outputs; this run holds them at
  // zero.
  initial begin
    force ste_tile_xprop_tb.scan_out = '0;
  end

  // The bench waits for node_ready without a limit, which an unknown
  // node_ready never meets. A whole run takes about 11 us.
  initial begin
    #100000;
    $error("XPROP FAIL ste_tile: no end of the run within 100 us");
    $finish;
  end

endmodule

bind ste_tile_xprop_tb ste_tile_xprop_netlist u_netlist ();
