// Block-wide sizes

package lrm_pkg;

  // Fingerprint lanes over the whole block, 16 or 8
  localparam int LANES = 16;
  localparam int SLICES = 4;
  localparam int SLICE_LANES = LANES / SLICES;

  // Fingerprint fields that leave a slice
  localparam int FP_BITS = 42;
  localparam int TAG_BITS = 28;
  localparam int LOCATION_BITS = 32;
  localparam int BEAT_BITS = 36;
  localparam int POSITION_BITS = 40;

  // Field polynomial, without its x^64 term
  localparam logic [63:0] FP_POLY = 64'h9E37_79B9_7F4A_7C23;

endpackage
