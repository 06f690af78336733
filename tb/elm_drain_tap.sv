// ============================================================================
// elm_drain_tap.sv : release marker input of the drain unit
// ============================================================================

module elm_drain_tap (
  input  logic [7:0] marker_valid,
  output wire  [7:0] marker_seen,
  output wire        present
);

  assign marker_seen = marker_valid;
  assign present     = 1'b1;

endmodule

// Read only. The testbench treats an undriven present as a missing tap.
bind birzai_elm_tb elm_drain_tap u_drain_tap (
  .marker_valid (dut.u_drain.marker_valid),
  .marker_seen  (drain_marker_tap),
  .present      (drain_tap_present)
);
