// ============================================================================
// seq_pkg.sv : sizes and constants of the sequencer
// ============================================================================

package seq_pkg;

  // Array and planes
  localparam int PLANES          = 4;
  localparam int SLICE_BITS      = 512;
  localparam int SLICES_PER_PAGE = 256;
  localparam int DRIVE_BITS      = 96;
  localparam int DRIVE_GROUPS    = 6;

  // Fail-bit counter; the partition is hardened, so this is never overridden
  localparam int FBC_LANES       = 8;
  localparam int LANE_BITS       = 64;
  localparam int SECTORS         = 16;
  localparam int SECTOR_BITS     = 14;

  // Time base in eighths of a tick of 1/700 us, a cycle at 6.25 ns and at
  // 40 ns. Widths and waits are programmed in ticks and scaled by eight.
  localparam int EIGHTHS_FAST    = 35;
  localparam int EIGHTHS_LP      = 224;
  localparam int EIGHTHS_SHIFT   = 3;

  // Queue, results and pumps
  localparam int RING_DEPTH      = 64;
  localparam int RESULT_WORDS    = 18;
  localparam int RESOURCES       = 8;
  localparam int STARVE_LIMIT    = 2;

  // Register map
  localparam logic [15:0] ID_VALUE = 16'h5EC4;

endpackage
