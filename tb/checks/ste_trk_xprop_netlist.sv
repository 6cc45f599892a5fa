// ============================================================================
// ste_trk_xprop_netlist.sv : scan outputs left out of the netlist run
// ============================================================================
// In the netlist a chain can end on a functional flop without reset, so its
// scan output stays unknown in functional mode until the first shift. The
// scan shift check judges those outputs; this run holds them at zero.
module ste_trk_xprop_netlist;

  initial begin
    force ste_trk_xprop_tb.scan_out = '0;
  end

endmodule

bind ste_trk_xprop_tb ste_trk_xprop_netlist u_netlist ();
