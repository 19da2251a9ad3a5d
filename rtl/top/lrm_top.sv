// Neligh-LRM top level. Beats enter at the ingress register and fan out to
// the four slices, which fingerprint and probe them. The top exchanges the
// fingerprints between the slices, turns their hits into candidate records,
// verifies hits against the verify cache and the delay line, and sends
// candidate and match records out on the record stream.

module lrm_top
  import lrm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic [127:0]  in_data,
  output logic          in_ready,

  input  logic          rec_ready,
  output logic          rec_valid,
  output logic [127:0]  rec_data,

  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic          test_mode,
  // Chains 32 to 47 are the top's own and are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]   scan_out
);

  localparam int CACHE_BANKS = 8;
  localparam logic [2:0] REASON_WINDOW = 3'd3;

  // Resets
  logic                                      core_reset_sync_n;
  logic                                      core_rst_n;
  logic [SLICES-1:0]                         slice_rst_n;

  // Ingress
  logic                                      ingress_ready;
  logic                                      sweep_done;
  logic                                      beat_valid;
  logic [127:0]                              beat_data;
  logic [15:0]                               newest_beat;
  logic [BEAT_BITS-1:0]                      next_beat;
  logic [BEAT_BITS-1:0]                      first_beat;
  logic                                      beat_number_load;
  logic [BEAT_BITS-1:0]                      beat_number_value;
  logic                                      start_write_low;
  logic                                      start_write_high;
  logic [31:0]                               start_write_data;
  logic [9:1]                                stage_valid;

  // Memories
  logic                                      phase_odd;
  logic                                      delay_write_enable;
  logic [6:0]                                delay_write_address;
  logic [127:0]                              delay_write_data;
  logic                                      delay_read_enable;
  logic [6:0]                                delay_read_address;
  logic [127:0]                              delay_read_data;
  logic                                      cache_write_valid;
  logic [2:0]                                cache_write_bank;
  logic [7:0]                                cache_write_address;
  logic [255:0]                              cache_write_data;
  logic                                      cache_read_valid;
  logic [2:0]                                cache_read_bank;
  logic [7:0]                                cache_read_address;
  logic [CACHE_BANKS*256-1:0]                cache_read_data;

  // Slices
  logic [SLICES-1:0]                         own_valid;
  logic [SLICES*SLICE_LANES*FP_BITS-1:0]     own_fp;
  logic [LANES-1:0]                          insert;
  logic [LOCATION_BITS-1:0]                  insert_location;
  logic                                      all_valid;
  logic [LANES*FP_BITS-1:0]                  all_fp;
  logic [LANES-1:0]                          all_insert;
  logic [LOCATION_BITS-1:0]                  all_location;
  logic [SLICES-1:0]                         hit_valid;
  logic [SLICES*4-1:0]                       hit_lane;
  logic [SLICES*LOCATION_BITS-1:0]           hit_location;
  logic [SLICES-1:0]                         csr_valid;
  logic                                      csr_write;
  logic [7:0]                                csr_addr;
  logic [31:0]                               csr_wdata;
  logic [SLICES-1:0]                         csr_ready;
  logic [SLICES*32-1:0]                      csr_rdata;
  logic [SLICES*8-1:0]                       slice_scan_out;

  // Candidates and verification
  logic                                      verify_enable;
  logic [15:0]                               idle_limit;
  logic                                      hit_offered;
  logic                                      start_valid;
  logic [POSITION_BITS-1:0]                  start_position;
  logic [15:0]                               start_distance;
  logic [15:0]                               start_id;
  logic                                      keep_valid;
  logic [POSITION_BITS-1:0]                  keep_position;
  logic [15:0]                               keep_id;
  logic                                      engine_busy;
  logic [15:0]                               engine_distance;
  logic [POSITION_BITS-1:0]                  engine_start;
  logic [14:0]                               engine_length;
  logic [15:0]                               engine_compared;
  logic                                      engine_keep_full;
  logic                                      candidate_valid;
  logic                                      candidate_issue;
  logic                                      candidate_event;
  logic [1:0]                                candidate_state;
  logic [3:0]                                candidate_lane;
  logic [15:0]                               candidate_id;
  logic [POSITION_BITS-1:0]                  candidate_position;
  logic [LOCATION_BITS-1:0]                  candidate_location;
  logic                                      folded_event;
  logic [1:0]                                hit_drop_count;

  // Records
  logic                                      match_valid;
  logic [2:0]                                match_reason;
  logic                                      match_continued;
  logic [15:0]                               match_id;
  logic [POSITION_BITS-1:0]                  match_start;
  logic [15:0]                               match_distance;
  logic [14:0]                               match_length;
  logic                                      match_full;
  logic [3:0]                                match_free;
  logic                                      match_event;
  logic                                      candidate_room;
  logic                                      record_waiting;
  logic                                      record_valid;
  logic                                      port_ack;

  // Core reset. The synchronized reset goes through one more register, so
  // that the top and the slices leave reset in the same cycle. Each slice and
  // the top get a register of their own, placed by their loads, and synthesis
  // must keep all five rather than share one.
  lrm_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync_n;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice_reset
    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= core_reset_sync_n;
    end
  end

  // Ingress
  lrm_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_ready            (ingress_ready),
    .candidate_room      (candidate_room),
    .sweep_done          (sweep_done),
    .start_write_low     (start_write_low),
    .start_write_high    (start_write_high),
    .start_write_data    (start_write_data),
    .beat_number_load    (beat_number_load),
    .beat_number_value   (beat_number_value),
    .next_beat           (next_beat),
    .first_beat          (first_beat),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .newest_beat         (newest_beat),
    .delay_write_enable  (delay_write_enable),
    .delay_write_address (delay_write_address),
    .delay_write_data    (delay_write_data),
    .phase_odd           (phase_odd),
    .cache_write_valid   (cache_write_valid),
    .cache_write_bank    (cache_write_bank),
    .cache_write_address (cache_write_address),
    .cache_write_data    (cache_write_data)
  );

  // No beat is taken on the edge that starts a core reset
  assign in_ready = ingress_ready && rst_n;

  // Beat valid by stage, for the beat numbers at the exchange and hit ports
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], beat_valid};
    end
  end

  // Slices
  lrm_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .slice_id     (2'd0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .own_valid    (own_valid[0]),
    .own_fp       (own_fp[0*SLICE_LANES*FP_BITS +: SLICE_LANES*FP_BITS]),
    .all_valid    (all_valid),
    .all_fp       (all_fp),
    .all_insert   (all_insert),
    .all_location (all_location),
    .hit_valid    (hit_valid[0]),
    .hit_lane     (hit_lane[0*4 +: 4]),
    .hit_location (hit_location[0*LOCATION_BITS +: LOCATION_BITS]),
    .csr_valid    (csr_valid[0]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ready    (csr_ready[0]),
    .csr_rdata    (csr_rdata[0*32 +: 32]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0*8 +: 8]),
    .scan_out     (slice_scan_out[0*8 +: 8])
  );

  lrm_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .slice_id     (2'd1),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .own_valid    (own_valid[1]),
    .own_fp       (own_fp[1*SLICE_LANES*FP_BITS +: SLICE_LANES*FP_BITS]),
    .all_valid    (all_valid),
    .all_fp       (all_fp),
    .all_insert   (all_insert),
    .all_location (all_location),
    .hit_valid    (hit_valid[1]),
    .hit_lane     (hit_lane[1*4 +: 4]),
    .hit_location (hit_location[1*LOCATION_BITS +: LOCATION_BITS]),
    .csr_valid    (csr_valid[1]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ready    (csr_ready[1]),
    .csr_rdata    (csr_rdata[1*32 +: 32]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1*8 +: 8]),
    .scan_out     (slice_scan_out[1*8 +: 8])
  );

  lrm_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .slice_id     (2'd2),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .own_valid    (own_valid[2]),
    .own_fp       (own_fp[2*SLICE_LANES*FP_BITS +: SLICE_LANES*FP_BITS]),
    .all_valid    (all_valid),
    .all_fp       (all_fp),
    .all_insert   (all_insert),
    .all_location (all_location),
    .hit_valid    (hit_valid[2]),
    .hit_lane     (hit_lane[2*4 +: 4]),
    .hit_location (hit_location[2*LOCATION_BITS +: LOCATION_BITS]),
    .csr_valid    (csr_valid[2]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ready    (csr_ready[2]),
    .csr_rdata    (csr_rdata[2*32 +: 32]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2*8 +: 8]),
    .scan_out     (slice_scan_out[2*8 +: 8])
  );

  lrm_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .slice_id     (2'd3),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .own_valid    (own_valid[3]),
    .own_fp       (own_fp[3*SLICE_LANES*FP_BITS +: SLICE_LANES*FP_BITS]),
    .all_valid    (all_valid),
    .all_fp       (all_fp),
    .all_insert   (all_insert),
    .all_location (all_location),
    .hit_valid    (hit_valid[3]),
    .hit_lane     (hit_lane[3*4 +: 4]),
    .hit_location (hit_location[3*LOCATION_BITS +: LOCATION_BITS]),
    .csr_valid    (csr_valid[3]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ready    (csr_ready[3]),
    .csr_rdata    (csr_rdata[3*32 +: 32]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3*8 +: 8]),
    .scan_out     (slice_scan_out[3*8 +: 8])
  );

  // Top chains are stitched in layout
  assign scan_out = {16'd0, slice_scan_out};

  // Fingerprint exchange
  lrm_insert_gen u_insert_gen (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .stage_valid       (stage_valid[2]),
    .beat_number_load  (beat_number_load),
    .beat_number_value (beat_number_value),
    .insert            (insert),
    .location          (insert_location)
  );

  lrm_exchange u_exchange (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .own_valid    (own_valid),
    .own_fp       (own_fp),
    .insert       (insert),
    .location     (insert_location),
    .all_valid    (all_valid),
    .all_fp       (all_fp),
    .all_insert   (all_insert),
    .all_location (all_location)
  );

  // Candidates
  lrm_candidate u_candidate (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .stage_valid        (stage_valid[9]),
    .beat_number_load   (beat_number_load),
    .beat_number_value  (beat_number_value),
    .hit_valid          (hit_valid),
    .hit_lane           (hit_lane),
    .hit_location       (hit_location),
    .verify_enable      (verify_enable),
    .engine_busy        (engine_busy),
    .engine_distance    (engine_distance),
    .engine_start       (engine_start),
    .engine_length      (engine_length),
    .engine_compared    (engine_compared),
    .engine_keep_full   (engine_keep_full),
    .hit_offered        (hit_offered),
    .start_valid        (start_valid),
    .start_position     (start_position),
    .start_distance     (start_distance),
    .start_id           (start_id),
    .keep_valid         (keep_valid),
    .keep_position      (keep_position),
    .keep_id            (keep_id),
    .candidate_valid    (candidate_valid),
    .candidate_issue    (candidate_issue),
    .candidate_state    (candidate_state),
    .candidate_lane     (candidate_lane),
    .candidate_id       (candidate_id),
    .candidate_position (candidate_position),
    .candidate_location (candidate_location),
    .candidate_event    (candidate_event),
    .folded_event       (folded_event),
    .hit_drop_count     (hit_drop_count)
  );

  // Verify engine
  lrm_verify u_verify (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phase_odd          (phase_odd),
    .hit_offered        (hit_offered),
    .start_valid        (start_valid),
    .start_position     (start_position),
    .start_distance     (start_distance),
    .start_id           (start_id),
    .keep_valid         (keep_valid),
    .keep_position      (keep_position),
    .keep_id            (keep_id),
    .beat_accepted      (beat_valid),
    .newest_beat        (newest_beat),
    .first_beat         (first_beat),
    .idle_limit         (idle_limit),
    .cache_read_valid   (cache_read_valid),
    .cache_read_bank    (cache_read_bank),
    .cache_read_address (cache_read_address),
    .cache_read_data    (cache_read_data),
    .delay_read_enable  (delay_read_enable),
    .delay_read_address (delay_read_address),
    .delay_read_data    (delay_read_data),
    .busy               (engine_busy),
    .busy_distance      (engine_distance),
    .match_start        (engine_start),
    .match_length       (engine_length),
    .compared_length    (engine_compared),
    .keep_full          (engine_keep_full),
    .match_full         (match_full),
    .match_free         (match_free),
    .record_valid       (match_valid),
    .record_reason      (match_reason),
    .record_continued   (match_continued),
    .record_id          (match_id),
    .record_start       (match_start),
    .record_distance    (match_distance),
    .record_length      (match_length)
  );

  // Delay line
  lrm_sram_delay u_delay (
    .clk           (clk),
    .write_enable  (delay_write_enable),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_enable   (delay_read_enable),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data)
  );

  // Verify cache. The ingress writes only in even cycles and the engine
  // reads only in odd cycles, so each bank's one port sees one of them.
  for (genvar bank = 0; bank < CACHE_BANKS; bank++) begin : gen_cache
    logic write_here;
    logic read_here;

    assign write_here = cache_write_valid && cache_write_bank == 3'(bank);
    assign read_here = cache_read_valid && cache_read_bank == 3'(bank);

    lrm_sram_cache u_cache (
      .clk          (clk),
      .chip_enable  (write_here || read_here),
      .write_enable (write_here),
      .address      (write_here ? cache_write_address : cache_read_address),
      .write_data   (cache_write_data),
      .read_data    (cache_read_data[256*bank +: 256])
    );
  end

  // Record stream
  lrm_record u_record (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .candidate_valid    (candidate_valid),
    .candidate_issue    (candidate_issue),
    .candidate_state    (candidate_state),
    .candidate_lane     (candidate_lane),
    .candidate_id       (candidate_id),
    .candidate_position (candidate_position),
    .candidate_location (candidate_location),
    .match_valid        (match_valid),
    .match_reason       (match_reason),
    .match_continued    (match_continued),
    .match_id           (match_id),
    .match_start        (match_start),
    .match_distance     (match_distance),
    .match_length       (match_length),
    .match_full         (match_full),
    .match_free         (match_free),
    .candidate_room     (candidate_room),
    .record_waiting     (record_waiting),
    .rec_ready          (rec_ready),
    .rec_valid          (record_valid),
    .rec_data           (rec_data)
  );

  assign rec_valid = record_valid && rst_n;

  // Registers
  assign match_event = match_valid && !match_full;

  lrm_regs u_regs (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (port_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .core_ready       (sweep_done),
    .verify_enable    (verify_enable),
    .idle_limit       (idle_limit),
    .start_write_low  (start_write_low),
    .start_write_high (start_write_high),
    .start_write_data (start_write_data),
    .next_beat        (next_beat),
    .engine_busy      (engine_busy),
    .record_waiting   (record_waiting),
    .beat_event       (beat_valid),
    .candidate_event  (candidate_event),
    .match_event      (match_event),
    .match_length     (match_length),
    .window_event     (match_event && match_reason == REASON_WINDOW),
    .hit_drop_count   (hit_drop_count),
    .folded_event     (folded_event),
    .csr_valid        (csr_valid),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ready        (csr_ready),
    .csr_rdata        (csr_rdata)
  );

  assign reg_ack = port_ack && reg_rst_n;

endmodule
