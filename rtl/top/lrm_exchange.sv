// Fingerprint exchange register, with the insert flags

module lrm_exchange
  import lrm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [SLICES-1:0]                 own_valid,
  input  logic [SLICES*SLICE_LANES*FP_BITS-1:0] own_fp,
  input  logic [LANES-1:0]                  insert,
  input  logic [LOCATION_BITS-1:0]          location,

  output logic                              all_valid,
  output logic [LANES*FP_BITS-1:0]          all_fp,
  output logic [LANES-1:0]                  all_insert,
  output logic [LOCATION_BITS-1:0]          all_location
);

  logic beat_valid;
  logic payload_clock;

  // Every slice sees the same beats, so their valid bits agree
  assign beat_valid = &own_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_valid <= 1'b0;
      all_insert <= '0;
    end else begin
      all_valid <= beat_valid;
      all_insert <= beat_valid ? insert : '0;
    end
  end

  lrm_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    all_fp <= own_fp;
    all_location <= location;
  end

endmodule
