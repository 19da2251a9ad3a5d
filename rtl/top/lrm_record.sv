// Record output. Candidate records and match records wait in FIFOs of their
// own, and the output register takes a waiting candidate first, then a new
// candidate straight from the candidate stage, then a match record, so a
// candidate never waits while rec_ready is high.

module lrm_record
  import lrm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Candidate stage
  input  logic                       candidate_valid,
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
  logic [4:0]                  candidate_count;
  logic                        candidate_push;
  logic                        candidate_pop;
  logic                        candidate_empty;

  logic [MATCH_WIDTH-1:0]      match_fields;
  logic [MATCH_WIDTH-1:0]      match_head;
  logic [3:0]                  match_count;
  logic                        match_push;
  logic                        match_pop;
  logic                        match_empty;

  logic                        output_free;
  logic                        take_waiting;
  logic                        take_new;
  logic                        take_match;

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

  assign candidate_empty = candidate_count == 5'd0;
  assign match_empty = match_count == 4'd0;

  // Output selection
  assign output_free = !rec_valid || rec_ready;
  assign take_waiting = output_free && !candidate_empty;
  assign take_new = output_free && candidate_empty && candidate_valid;
  assign take_match = output_free && candidate_empty && !candidate_valid && !match_empty;

  assign candidate_push = candidate_valid && !take_new;
  assign candidate_pop = take_waiting;
  assign match_push = match_valid && !match_full;
  assign match_pop = take_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (output_free) begin
      rec_valid <= take_waiting || take_new || take_match;
    end
  end

  always_ff @(posedge clk) begin
    if (take_waiting) begin
      rec_data <= candidate_record(candidate_head);
    end else if (take_new) begin
      rec_data <= candidate_record(candidate_fields);
    end else if (take_match) begin
      rec_data <= match_record(match_head);
    end
  end

  // Record FIFOs
  lrm_record_fifo #(
    .DEPTH (CANDIDATE_DEPTH),
    .WIDTH (CANDIDATE_WIDTH)
  ) u_candidate_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (candidate_push),
    .push_data (candidate_fields),
    .pop       (candidate_pop),
    .head_data (candidate_head),
    .count     (candidate_count)
  );

  lrm_record_fifo #(
    .DEPTH (MATCH_DEPTH),
    .WIDTH (MATCH_WIDTH)
  ) u_match_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (match_push),
    .push_data (match_fields),
    .pop       (match_pop),
    .head_data (match_head),
    .count     (match_count)
  );

  assign match_full = match_count == 4'(MATCH_DEPTH);
  assign match_free = 4'(MATCH_DEPTH) - match_count;
  assign candidate_room = candidate_count <= 5'(CANDIDATE_DEPTH - CANDIDATE_RESERVE);
  assign record_waiting = rec_valid || !candidate_empty || !match_empty;

  // The reserve keeps the candidate FIFO from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(candidate_push && candidate_count == 5'(CANDIDATE_DEPTH) && !candidate_pop));
    end
  end

endmodule
