// ============================================================================
// power_window.sv : writes the counted net activity at the end of a run
// ============================================================================

module power_window;

  import "DPI-C" function void activity_write();

  final activity_write();

endmodule

bind bwca_tb power_window u_power_window ();
