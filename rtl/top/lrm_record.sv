// Record output. Candidate records and match records wait in FIFOs of their
// own, and the output register takes a waiting candidate first, then the new
// candidate straight from the candidate stage, then a match record, so a
// candidate never waits while rec_ready is high. The choice is made from
// registers ahead of rec_ready, which arrives late and only decides whether
// the output register and a FIFO head move on.

module lrm_record
  import lrm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Candidate stage. candidate_valid holds a hit, and candidate_issue says
  // that it issues a record.
  input  logic                       candidate_valid,
  input  logic                       candidate_issue,
  input  logic [1:0]                 candidate_state,
  input  logic [3:0]                 candidate_lane,
  input  logic [15:0]                candidate_id,
  input  logic [POSITION_BITS-1:0]   candidate_position,
  input  logic [LOCATION_BITS-1:0]   candidate_location,

  // Verify engine
  input  logic                       match_valid,
  input  logic [2:0]                 match_reason,
  input  logic                       match_continued,
  input  logic [15:0]                match_id,
  input  logic [POSITION_BITS-1:0]   match_start,
  input  logic [15:0]                match_distance,
  input  logic [14:0]                match_length,
  output logic                       match_full,
  output logic [3:0]                 match_free,

  // Flow control and status
  output logic                       candidate_room,
  output logic                       record_waiting,

  // Record stream
  input  logic                       rec_ready,
  output logic                       rec_valid,
  output logic [127:0]               rec_data
);

  localparam int CANDIDATE_DEPTH = 24;
  localparam int MATCH_DEPTH = 8;
  localparam int CANDIDATE_WIDTH = 2 + 4 + 16 + POSITION_BITS + LOCATION_BITS;
  localparam int MATCH_WIDTH = 3 + 1 + 16 + POSITION_BITS + 16 + 15;

  // Free entries that cover the candidates of the beats in flight
  localparam int CANDIDATE_RESERVE = 14;

  logic [CANDIDATE_WIDTH-1:0]  candidate_fields;
  logic [CANDIDATE_WIDTH-1:0]  candidate_head;
  logic                        candidate_waiting;
  logic [4:0]                  candidate_count;

  logic [MATCH_WIDTH-1:0]      match_fields;
  logic [MATCH_WIDTH-1:0]      match_head;
  logic                        match_waiting;
  logic [3:0]                  match_count;
  logic                        match_push;

  logic                        offer_waiting;
  logic                        offer_new;
  logic                        offer_match;
  logic                        next_valid;
  logic [127:0]                next_data;
  logic                        output_load;

  function automatic logic [127:0] candidate_record(input logic [CANDIDATE_WIDTH-1:0] fields);
    logic [1:0]                state;
    logic [3:0]                lane;
    logic [15:0]               id;
    logic [POSITION_BITS-1:0]  position;
    logic [LOCATION_BITS-1:0]  location;
    {state, lane, id, position, location} = fields;
    return {4'b0001, state, lane, 6'd0, id, position, 24'd0, location};
  endfunction

  function automatic logic [127:0] match_record(input logic [MATCH_WIDTH-1:0] fields);
    logic [2:0]                reason;
    logic                      continued;
    logic [15:0]               id;
    logic [POSITION_BITS-1:0]  start;
    logic [15:0]               distance;
    logic [14:0]               length;
    {reason, continued, id, start, distance, length} = fields;
    return {4'b0010, reason, continued, 8'd0, id, start, distance, 24'd0, 1'b0, length};
  endfunction

  assign candidate_fields = {candidate_state, candidate_lane, candidate_id, candidate_position, candidate_location};
  assign match_fields = {match_reason, match_continued, match_id, match_start, match_distance, match_length};

  // Next record, from the FIFO heads and the candidate stage alone. A hit in
  // the candidate stage holds back a waiting match record even when it
  // folds, which keeps the fold decision off the selection of the data.
  assign offer_waiting = candidate_waiting;
  assign offer_new = !candidate_waiting && candidate_valid;
  assign offer_match = !candidate_waiting && !candidate_valid && match_waiting;
  assign next_valid = offer_waiting || (offer_new && candidate_issue) || offer_match;

  always_comb begin
    if (offer_waiting) begin
      next_data = candidate_record(candidate_head);
    end else if (offer_new) begin
      next_data = candidate_record(candidate_fields);
    end else begin
      next_data = match_record(match_head);
    end
  end

  // Output register. rec_ready only decides between holding and loading.
  assign output_load = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (output_load) begin
      rec_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      rec_data <= next_data;
    end
  end

  assign match_push = match_valid && !match_full;

  // Record FIFOs
  lrm_record_fifo #(
    .DEPTH (CANDIDATE_DEPTH),
    .WIDTH (CANDIDATE_WIDTH)
  ) u_candidate_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .output_load  (output_load),
    .push_on_load (candidate_issue && candidate_waiting),
    .pop_on_load  (offer_waiting),
    .push_on_hold (candidate_issue),
    .push_data    (candidate_fields),
    .head_data    (candidate_head),
    .head_valid   (candidate_waiting),
    .count        (candidate_count)
  );

  lrm_record_fifo #(
    .DEPTH (MATCH_DEPTH),
    .WIDTH (MATCH_WIDTH)
  ) u_match_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .output_load  (output_load),
    .push_on_load (match_push),
    .pop_on_load  (offer_match),
    .push_on_hold (match_push),
    .push_data    (match_fields),
    .head_data    (match_head),
    .head_valid   (match_waiting),
    .count        (match_count)
  );

  assign match_full = match_count == 4'(MATCH_DEPTH);
  assign match_free = 4'(MATCH_DEPTH) - match_count;
  assign candidate_room = candidate_count <= 5'(CANDIDATE_DEPTH - CANDIDATE_RESERVE);
  assign record_waiting = rec_valid || candidate_waiting || match_waiting;

endmodule
