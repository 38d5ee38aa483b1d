// ============================================================================
// flat_wrong_partition.v : partition netlist lacking the correlator module
// ============================================================================

// tests/flat/flat_timing.tcl must stop on this netlist, because u_corr0 to
// u_corr3 would otherwise link as black boxes and time nothing inside.
module correlator_spare (
  input core_clk
);
endmodule
