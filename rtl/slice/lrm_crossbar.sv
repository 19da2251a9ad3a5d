// Request crossbar from the exchanged fingerprints to the 16 bank channels.
// A lane requests when its window is complete and its slice field matches.
// The first stage grants each bank one lane, the insert-flagged lane first and
// otherwise the lowest, and registers the grants with a copy of the request
// fields. The second stage moves each winner's fields to its bank, and the
// losers are only counted.

module lrm_crossbar
  import lrm_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      slice_id,

  // Exchange inputs
  input  logic                            all_valid,
  input  logic [LANES*FP_BITS-1:0]        all_fp,
  input  logic [LANES-1:0]                all_insert,
  input  logic [LOCATION_BITS-1:0]        all_location,

  // Winners, one a bank
  output logic [BANKS-1:0]                bank_valid,
  output logic [BANKS-1:0]                bank_insert,
  output logic [BANKS-1:0][7:0]           bank_bucket,
  output logic [BANKS-1:0][TAG_BITS-1:0]  bank_tag,
  output logic [BANKS-1:0][3:0]           bank_lane,

  // Insert of this slice
  output logic                            insert_valid,
  output logic [3:0]                      insert_bank,
  output logic [7:0]                      insert_bucket,
  output logic [TAG_BITS-1:0]             insert_tag,
  output logic [LOCATION_BITS-1:0]        insert_location,

  // Counter events
  output logic [4:0]                      probe_count,
  output logic [4:0]                      conflict_count
);

  localparam int FIELD_BITS = FP_BITS - 6;
  localparam int COMPLETE_SEGMENTS = (63 + LANES - 1) / LANES;
  localparam int COUNT_BITS = $clog2(COMPLETE_SEGMENTS + 1);

  // Lanes below each lane that have a bit set, in log depth
  function automatic logic [LANES-1:0] below_any(logic [LANES-1:0] value);
    logic [LANES-1:0] prefix;
    prefix = value;
    for (int shift = 1; shift < LANES; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return prefix << 1;
  endfunction

  logic                                exchange_valid;
  logic [LANES-1:0][FP_BITS-1:0]       exchange_fp;
  logic [LANES-1:0]                    exchange_insert;
  logic [LOCATION_BITS-1:0]            exchange_location;
  logic [COUNT_BITS-1:0]               segment_count;

  logic [LANES-1:0]                    request;
  logic [BANKS-1:0][LANES-1:0]         select;
  logic [BANKS-1:0][LANES-1:0]         insert_select;
  logic [BANKS-1:0]                    bank_insert_request;
  logic [BANKS-1:0][LANES-1:0]         grant;

  logic [BANKS-1:0][LANES-1:0]         grant_q;
  logic [LANES-1:0]                    request_q;
  logic [LANES-1:0]                    insert_q;
  logic [LANES-1:0][FIELD_BITS-1:0]    field_q;
  logic [LOCATION_BITS-1:0]            location_q;
  logic                                copy_clk;

  logic [LANES-1:0]                    won;
  logic [LANES-1:0]                    insert_lane;
  logic [FIELD_BITS-1:0]               insert_field;

  // Exchange register at the pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_valid <= 1'b0;
    end else begin
      exchange_valid <= all_valid;
    end
  end

  always_ff @(posedge clk) begin
    exchange_fp <= all_fp;
    exchange_insert <= all_insert;
    exchange_location <= all_location;
  end

  // Segments since reset, saturating once every window is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_count <= '0;
    end else if (exchange_valid && segment_count != COUNT_BITS'(COMPLETE_SEGMENTS)) begin
      segment_count <= segment_count + 1'b1;
    end
  end

  // Lane requests
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = exchange_valid
                    && (int'(segment_count) * LANES + lane >= 63)
                    && exchange_fp[lane][1:0] == slice_id;
    end
  end

  // Grant a lane to each bank. The insert-flagged and the plain priority are
  // formed side by side, so the insert test does not delay the priority.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select[bank][lane] = request[lane] && exchange_fp[lane][5:2] == 4'(bank);
      end
      insert_select[bank] = select[bank] & exchange_insert;
      bank_insert_request[bank] = insert_select[bank] != '0;
      grant[bank] = (insert_select[bank] & ~below_any(insert_select[bank]))
                  | (select[bank] & ~below_any(select[bank]) & {LANES{!bank_insert_request[bank]}});
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      request_q <= '0;
    end else begin
      grant_q <= grant;
      request_q <= request;
    end
  end

  // Copy of the request fields, loaded with each exchange
  lrm_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (exchange_valid),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      field_q[lane] <= exchange_fp[lane][FP_BITS-1:6];
    end
    insert_q <= exchange_insert;
    location_q <= exchange_location;
  end

  // Winner fields to each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [FIELD_BITS-1:0] field;
      logic [3:0]            lane_number;
      field = '0;
      lane_number = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        field = field | (field_q[lane] & {FIELD_BITS{grant_q[bank][lane]}});
        lane_number = lane_number | (4'(lane) & {4{grant_q[bank][lane]}});
      end
      bank_valid[bank] = grant_q[bank] != '0;
      bank_insert[bank] = (grant_q[bank] & insert_q) != '0;
      bank_bucket[bank] = field[7:0];
      bank_tag[bank] = field[FIELD_BITS-1:8];
      bank_lane[bank] = lane_number;
    end
  end

  // The insert always wins its bank, so its fields come straight from its lane
  assign insert_lane = request_q & insert_q;
  assign insert_valid = insert_lane != '0;
  assign insert_location = location_q;

  always_comb begin
    insert_field = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      insert_field = insert_field | (field_q[lane] & {FIELD_BITS{insert_lane[lane]}});
    end
  end

  assign insert_bucket = insert_field[7:0];
  assign insert_tag = insert_field[FIELD_BITS-1:8];

  always_comb begin
    insert_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      insert_bank = insert_bank | (4'(bank) & {4{bank_insert[bank]}});
    end
  end

  // Lanes that won a bank
  always_comb begin
    won = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      won = won | grant_q[bank];
    end
  end

  // Counter events
  lrm_event_count #(
    .WIDTH (LANES)
  ) u_probe_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (request_q),
    .count  (probe_count)
  );

  lrm_event_count #(
    .WIDTH (LANES)
  ) u_conflict_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (request_q & ~won),
    .count  (conflict_count)
  );

endmodule
