// ============================================================================
// rpu_pkg.sv  Design constants shared with the testbench
// ============================================================================

package rpu_pkg;

  localparam int POSE_HISTORY_DEPTH = 4;

endpackage
