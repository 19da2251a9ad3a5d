// Candidate stage. The candidate register takes the lowest-lane hit of the
// four slices with its position and location, and nothing else, because the
// hit ports arrive late in their cycle. In the next cycle we work out the
// distance from that register, decide against the verify engine's state
// whether the hit starts a verification, is kept ahead of the running match,
// is folded into it or leaves unverified, and hand the record to the record
// stage and the decision to the engine on the same edge.

module lrm_candidate
  import lrm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Beat numbering at the hit port
  input  logic                              stage_valid,
  input  logic                              beat_number_load,
  input  logic [BEAT_BITS-1:0]              beat_number_value,

  // Slice hit ports
  input  logic [SLICES-1:0]                 hit_valid,
  input  logic [SLICES*4-1:0]               hit_lane,
  input  logic [SLICES*LOCATION_BITS-1:0]   hit_location,

  // Configuration
  input  logic                              verify_enable,

  // Verify engine state
  input  logic                              engine_busy,
  input  logic [15:0]                       engine_distance,
  input  logic [POSITION_BITS-1:0]          engine_start,
  input  logic [14:0]                       engine_length,
  input  logic [15:0]                       engine_compared,
  input  logic                              engine_keep_full,

  // Verification start and kept hit, taken on the next edge
  output logic                              hit_offered,
  output logic                              start_valid,
  output logic [POSITION_BITS-1:0]          start_position,
  output logic [15:0]                       start_distance,
  output logic [15:0]                       start_id,
  output logic                              keep_valid,
  output logic [POSITION_BITS-1:0]          keep_position,
  output logic [15:0]                       keep_id,

  // Candidate record, taken on the next edge
  output logic                              candidate_valid,
  output logic                              candidate_issue,
  output logic [1:0]                        candidate_state,
  output logic [3:0]                        candidate_lane,
  output logic [15:0]                       candidate_id,
  output logic [POSITION_BITS-1:0]          candidate_position,
  output logic [LOCATION_BITS-1:0]          candidate_location,

  // Counter events
  output logic                              candidate_event,
  output logic                              folded_event,
  output logic [1:0]                        hit_drop_count
);

  localparam logic [1:0] STATE_UNVERIFIED = 2'd0;
  localparam logic [1:0] STATE_VERIFYING = 2'd1;
  localparam logic [1:0] STATE_AHEAD = 2'd2;

  localparam int VERIFY_MIN = 64;
  localparam int VERIFY_MAX = 61440;

  logic [BEAT_BITS-1:0]      hit_beat;
  logic [SLICES-1:0]         lowest;
  logic                      any_hit;
  logic [2:0]                hit_total;
  logic [3:0]                lane;
  logic [LOCATION_BITS-1:0]  location;

  logic [POSITION_BITS-1:0]  distance;
  logic [POSITION_BITS-1:0]  offset;
  logic                      verifiable;
  logic                      same_distance;
  logic                      folded;
  logic                      ahead;
  logic [15:0]               id_count;

  // Number of the beat whose hits are at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_beat <= '0;
    end else if (beat_number_load) begin
      hit_beat <= beat_number_value;
    end else if (stage_valid) begin
      hit_beat <= hit_beat + BEAT_BITS'(1);
    end
  end

  // Lowest lane. A probe goes to the slice that its fingerprint selects, so
  // any slice can report any lane, but two slices never report the same lane
  // of one beat. Each slice is compared with the other three in parallel.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      lowest[slice] = hit_valid[slice];
      for (int other = 0; other < SLICES; other++) begin
        if (other != slice && hit_valid[other] && hit_lane[4*other +: 4] < hit_lane[4*slice +: 4]) begin
          lowest[slice] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    lane = '0;
    location = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      lane = lane | (hit_lane[4*slice +: 4] & {4{lowest[slice]}});
      location = location | (hit_location[LOCATION_BITS*slice +: LOCATION_BITS] & {LOCATION_BITS{lowest[slice]}});
    end
  end

  always_comb begin
    hit_total = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hit_total = hit_total + {2'b00, hit_valid[slice]};
    end
  end

  assign any_hit = |hit_valid;

  // Candidate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      hit_drop_count <= '0;
    end else begin
      candidate_valid <= any_hit;
      hit_drop_count <= any_hit ? 2'(hit_total - 3'd1) : 2'd0;
    end
  end

  // The payload loads in every cycle and candidate_valid qualifies it, which
  // keeps an enable off the late hit ports.
  always_ff @(posedge clk) begin
    candidate_lane <= lane;
    candidate_location <= location;
    candidate_position <= {hit_beat, lane};
  end

  // Distance to the source window's last byte, and offset into the match
  assign distance = candidate_position - {candidate_location, 8'hFF};
  assign offset = candidate_position - engine_start;

  assign verifiable = (distance[POSITION_BITS-1:16] == '0)
                      && (distance[15:0] >= 16'(VERIFY_MIN))
                      && (distance[15:0] <= 16'(VERIFY_MAX));
  assign same_distance = engine_busy && (distance[POSITION_BITS-1:16] == '0) && (distance[15:0] == engine_distance);
  assign folded = same_distance && !offset[POSITION_BITS-1]
                  && (offset >= POSITION_BITS'(63))
                  && (offset < POSITION_BITS'(engine_length));
  assign ahead = same_distance && !offset[POSITION_BITS-1]
                 && (offset >= POSITION_BITS'(engine_compared));

  always_comb begin
    candidate_state = STATE_UNVERIFIED;
    if (verify_enable && verifiable) begin
      if (!engine_busy) begin
        candidate_state = STATE_VERIFYING;
      end else if (ahead) begin
        candidate_state = STATE_AHEAD;
      end
    end
  end

  // Every record but that of a folded hit takes the next id
  assign candidate_issue = candidate_valid && !(verify_enable && folded);
  assign candidate_id = id_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_count <= '0;
    end else if (candidate_issue) begin
      id_count <= id_count + 16'd1;
    end
  end

  // Verification start and kept hit
  assign hit_offered = candidate_valid;
  assign start_valid = candidate_valid && verify_enable && verifiable && !engine_busy;
  assign start_position = candidate_position;
  assign start_distance = distance[15:0];
  assign start_id = id_count;
  assign keep_valid = candidate_valid && verify_enable && ahead && !engine_keep_full;
  assign keep_position = candidate_position;
  assign keep_id = id_count;

  // Counter events, one edge after the decision to keep it off the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_event <= 1'b0;
      folded_event <= 1'b0;
    end else begin
      candidate_event <= candidate_issue;
      folded_event <= candidate_valid && verify_enable && folded;
    end
  end

endmodule
