// One index bank: request register, SRAM, tag compare and hit register.
// The request waits in its register while the slice master drives the SRAM
// pins, and its tag and lane follow the read by one cycle. An entry hits when
// its age is non-zero and its tag is equal, and the newer entry wins if both
// do. The word read for an insert is kept, with the entry it will replace, and
// offered to the slice master for one cycle (zero otherwise, so the master
// can OR the banks together).

module lrm_bank
  import lrm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // From the crossbar
  input  logic                     load_valid,
  input  logic                     load_insert,
  input  logic [7:0]               load_bucket,
  input  logic [TAG_BITS-1:0]      load_tag,
  input  logic [3:0]               load_lane,

  // Request register, read by the arbiter
  output logic                     request_valid,
  output logic [7:0]               request_bucket,

  // From the arbiter
  input  logic                     probe_granted,
  input  logic                     sram_enable,
  input  logic                     sram_write,
  input  logic [7:0]               sram_address,
  input  logic [127:0]             sram_write_data,

  // Hit register and the word of an insert
  output logic                     hit_valid,
  output logic [3:0]               hit_lane,
  output logic [LOCATION_BITS-1:0] hit_location,
  output logic [127:0]             raw_bucket,
  output logic                     raw_replace_high
);

  logic                     request_insert;
  logic [TAG_BITS-1:0]      request_tag;
  logic [3:0]               request_lane;
  logic                     request_clk;

  logic                     lookup_valid;
  logic                     lookup_insert;
  logic [TAG_BITS-1:0]      lookup_tag;
  logic [3:0]               lookup_lane;
  logic                     lookup_clk;

  logic [127:0]             read_data;
  logic [3:0]               age_0;
  logic [3:0]               age_1;
  logic                     match_0;
  logic                     match_1;
  logic                     pick_1;
  logic                     hit_clk;
  logic                     raw_clk;
  logic                     raw_valid;
  logic [127:0]             raw_word;
  logic                     raw_replace;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= load_valid;
    end
  end

  lrm_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (load_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_insert <= load_insert;
    request_bucket <= load_bucket;
    request_tag <= load_tag;
    request_lane <= load_lane;
  end

  // Lookup register, alongside the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= probe_granted;
    end
  end

  lrm_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (probe_granted),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_insert <= request_insert;
    lookup_tag <= request_tag;
    lookup_lane <= request_lane;
  end

  // Bank memory
  lrm_sram_index u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // Tag compare of both entries
  assign age_0 = read_data[3:0];
  assign age_1 = read_data[67:64];
  assign match_0 = age_0 != 4'd0 && read_data[63:36] == lookup_tag;
  assign match_1 = age_1 != 4'd0 && read_data[127:100] == lookup_tag;
  assign pick_1 = match_1 && (!match_0 || age_1 > age_0);

  // Hit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= lookup_valid && (match_0 || match_1);
    end
  end

  lrm_clock_gate u_hit_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_lane <= lookup_lane;
    hit_location <= pick_1 ? read_data[99:68] : read_data[35:4];
  end

  // Word read for an insert. Entry 1 is replaced when its age is lower,
  // entry 0 on a tie.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= lookup_valid && lookup_insert;
    end
  end

  lrm_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (lookup_valid & lookup_insert),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_word <= read_data;
    raw_replace <= age_1 < age_0;
  end

  assign raw_bucket = raw_word & {128{raw_valid}};
  assign raw_replace_high = raw_replace && raw_valid;

endmodule
