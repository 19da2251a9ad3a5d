// Hardened slice: fingerprint lanes, request crossbar and 16 index banks.
// The slice fingerprints its own lanes of each beat and, from the fingerprints
// of all lanes, probes and inserts into the banks that its slice field selects.
// No stage stalls, and every lost request is counted.

module lrm_slice
  import lrm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [1:0]                      slice_id,

  // Beat
  input  logic                            beat_valid,
  input  logic [127:0]                    beat_data,

  // Own fingerprints
  output logic                            own_valid,
  output logic [SLICE_LANES*FP_BITS-1:0]  own_fp,

  // All fingerprints
  input  logic                            all_valid,
  input  logic [LANES*FP_BITS-1:0]        all_fp,
  input  logic [LANES-1:0]                all_insert,
  input  logic [LOCATION_BITS-1:0]        all_location,

  // Hit
  output logic                            hit_valid,
  output logic [3:0]                      hit_lane,
  output logic [LOCATION_BITS-1:0]        hit_location,

  // Register bus
  input  logic                            csr_valid,
  input  logic                            csr_write,
  input  logic [7:0]                      csr_addr,
  input  logic [31:0]                     csr_wdata,
  output logic                            csr_ready,
  output logic [31:0]                     csr_rdata,

  // Test
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out
);

  localparam int BANKS = 16;

  logic                                segment_valid;
  logic [8*LANES-1:0]                  segment;
  logic [8*(SLICE_LANES-1)-1:0]        previous_tail;
  logic [8*(LANES+SLICE_LANES-1)-1:0]  entering_span;

  logic [BANKS-1:0]                    load_valid;
  logic [BANKS-1:0]                    load_insert;
  logic [BANKS-1:0][7:0]               load_bucket;
  logic [BANKS-1:0][TAG_BITS-1:0]      load_tag;
  logic [BANKS-1:0][3:0]               load_lane;

  logic                                insert_valid;
  logic [3:0]                          insert_bank;
  logic [7:0]                          insert_bucket;
  logic [TAG_BITS-1:0]                 insert_tag;
  logic [LOCATION_BITS-1:0]            insert_location;

  logic [BANKS-1:0]                    request_valid;
  logic [BANKS-1:0][7:0]               request_bucket;
  logic [BANKS-1:0]                    probe_granted;
  logic [BANKS-1:0]                    sram_enable;
  logic [BANKS-1:0]                    sram_write;
  logic [BANKS-1:0][7:0]               sram_address;
  logic [127:0]                        sram_write_data;
  logic [BANKS-1:0][127:0]             raw_bucket;
  logic [BANKS-1:0]                    raw_replace_high;

  logic [BANKS-1:0]                    bank_hit_valid;
  logic [BANKS-1:0][3:0]               bank_hit_lane;
  logic [BANKS-1:0][LOCATION_BITS-1:0] bank_hit_location;

  logic [4:0]                          probe_count;
  logic [4:0]                          conflict_count;
  logic                                insert_written;
  logic                                insert_dropped;
  logic [4:0]                          hit_count;
  logic [4:0]                          hit_drop_count;

  // Beat register and history
  lrm_beat_history u_history (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .slice_id                 (slice_id),
    .beat_valid               (beat_valid),
    .beat_data                (beat_data),
    .segment_valid            (segment_valid),
    .segment                  (segment),
    .previous_tail            (previous_tail)
  );

  // Fingerprint lanes. Lane m's window ends at byte m of the span's last
  // LANES bytes, so it starts at byte m of the span.
  assign entering_span = {segment, previous_tail};

  for (genvar lane = 0; lane < SLICE_LANES; lane++) begin : gen_lane
    lrm_fp_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .advance         (segment_valid),
      .entering_window (entering_span[8*lane +: 8*LANES]),
      .fingerprint     (own_fp[FP_BITS*lane +: FP_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= segment_valid;
    end
  end

  // Request crossbar
  lrm_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .all_valid       (all_valid),
    .all_fp          (all_fp),
    .all_insert      (all_insert),
    .all_location    (all_location),
    .bank_valid      (load_valid),
    .bank_insert     (load_insert),
    .bank_bucket     (load_bucket),
    .bank_tag        (load_tag),
    .bank_lane       (load_lane),
    .insert_valid    (insert_valid),
    .insert_bank     (insert_bank),
    .insert_bucket   (insert_bucket),
    .insert_tag      (insert_tag),
    .insert_location (insert_location),
    .probe_count     (probe_count),
    .conflict_count  (conflict_count)
  );

  // Arbiters and pending insert
  lrm_slice_master #(
    .BANKS (BANKS)
  ) u_master (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bucket  (request_bucket),
    .insert_valid    (insert_valid),
    .insert_bank     (insert_bank),
    .insert_bucket   (insert_bucket),
    .insert_tag      (insert_tag),
    .insert_location (insert_location),
    .raw_bucket      (raw_bucket),
    .raw_replace_high (raw_replace_high),
    .probe_granted   (probe_granted),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .insert_written  (insert_written),
    .insert_dropped  (insert_dropped)
  );

  // Index banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    lrm_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .load_valid      (load_valid[bank]),
      .load_insert     (load_insert[bank]),
      .load_bucket     (load_bucket[bank]),
      .load_tag        (load_tag[bank]),
      .load_lane       (load_lane[bank]),
      .request_valid   (request_valid[bank]),
      .request_bucket  (request_bucket[bank]),
      .probe_granted   (probe_granted[bank]),
      .sram_enable     (sram_enable[bank]),
      .sram_write      (sram_write[bank]),
      .sram_address    (sram_address[bank]),
      .sram_write_data (sram_write_data),
      .hit_valid       (bank_hit_valid[bank]),
      .hit_lane        (bank_hit_lane[bank]),
      .hit_location    (bank_hit_location[bank]),
      .raw_bucket      (raw_bucket[bank]),
      .raw_replace_high (raw_replace_high[bank])
    );
  end

  // Hit port
  lrm_hit_select #(
    .BANKS (BANKS)
  ) u_hit_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bank_hit_valid    (bank_hit_valid),
    .bank_hit_lane     (bank_hit_lane),
    .bank_hit_location (bank_hit_location),
    .hit_valid         (hit_valid),
    .hit_lane          (hit_lane),
    .hit_location      (hit_location),
    .hit_count         (hit_count),
    .hit_drop_count    (hit_drop_count)
  );

  // Registers
  lrm_slice_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (slice_id),
    .csr_valid      (csr_valid),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ready      (csr_ready),
    .csr_rdata      (csr_rdata),
    .probe_count    (probe_count),
    .insert_written (insert_written),
    .conflict_count (conflict_count),
    .insert_dropped (insert_dropped),
    .hit_count      (hit_count),
    .hit_drop_count (hit_drop_count)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
