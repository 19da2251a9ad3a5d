// Candidate stage. It takes the lowest-lane hit of the four slices, works out
// its position and distance, and decides against the verify engine's state
// whether the hit starts a verification, is kept ahead of the running match,
// is folded into it, or leaves unverified. Every hit but a folded one gets a
// candidate record and the next id.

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

  // Verification start and kept hit, taken on this edge
  output logic                              hit_offered,
  output logic                              start_valid,
  output logic [POSITION_BITS-1:0]          start_position,
  output logic [15:0]                       start_distance,
  output logic [15:0]                       start_id,
  output logic                              keep_valid,
  output logic [POSITION_BITS-1:0]          keep_position,
  output logic [15:0]                       keep_id,

  // Candidate register
  output logic                              candidate_valid,
  output logic [1:0]                        candidate_state,
  output logic [3:0]                        candidate_lane,
  output logic [15:0]                       candidate_id,
  output logic [POSITION_BITS-1:0]          candidate_position,
  output logic [LOCATION_BITS-1:0]          candidate_location,

  // Counter events
  output logic                              folded_event,
  output logic [1:0]                        hit_drop_count
);

  localparam logic [1:0] STATE_UNVERIFIED = 2'd0;
  localparam logic [1:0] STATE_VERIFYING = 2'd1;
  localparam logic [1:0] STATE_AHEAD = 2'd2;

  localparam int VERIFY_MIN = 64;
  localparam int VERIFY_MAX = 61440;

  logic [BEAT_BITS-1:0]      hit_beat;
  logic [1:0]                selected;
  logic                      any_hit;
  logic [2:0]                hit_total;
  logic [3:0]                lane;
  logic [LOCATION_BITS-1:0]  location;
  logic [POSITION_BITS-1:0]  position;
  logic [POSITION_BITS-1:0]  distance;
  logic [POSITION_BITS-1:0]  offset;
  logic                      verifiable;
  logic                      same_distance;
  logic                      folded;
  logic                      ahead;
  logic [1:0]                state;
  logic                      issue;
  logic [15:0]               id_count;
  logic [15:0]               next_id;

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
  // any slice can report any lane, and the four lanes are compared in pairs.
  always_comb begin
    selected = 2'd0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      logic lowest;
      lowest = hit_valid[slice];
      for (int other = 0; other < SLICES; other++) begin
        if (other != slice && hit_valid[other] && hit_lane[4*other +: 4] < hit_lane[4*slice +: 4]) begin
          lowest = 1'b0;
        end
      end
      if (lowest) begin
        selected = 2'(slice);
      end
    end
  end

  always_comb begin
    hit_total = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hit_total = hit_total + {2'b00, hit_valid[slice]};
    end
  end

  assign any_hit = |hit_valid;
  assign lane = hit_lane[4*selected +: 4];
  assign location = hit_location[LOCATION_BITS*selected +: LOCATION_BITS];

  // Position and distance to the source window's last byte
  assign position = {hit_beat, lane};
  assign distance = position - {location, 8'hFF};
  assign offset = position - engine_start;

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
    state = STATE_UNVERIFIED;
    if (verify_enable && verifiable) begin
      if (!engine_busy) begin
        state = STATE_VERIFYING;
      end else if (ahead) begin
        state = STATE_AHEAD;
      end
    end
  end

  // Every record but that of a folded hit takes the next id. The count
  // takes in the record of the candidate register one edge later, so the
  // decision never reaches the adder.
  assign issue = any_hit && !(verify_enable && folded);
  assign next_id = id_count + {15'd0, candidate_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_count <= '0;
    end else begin
      id_count <= next_id;
    end
  end

  // Verification start and kept hit
  assign hit_offered = any_hit;
  assign start_valid = any_hit && verify_enable && verifiable && !engine_busy;
  assign start_position = position;
  assign start_distance = distance[15:0];
  assign start_id = next_id;
  assign keep_valid = any_hit && verify_enable && ahead && !engine_keep_full;
  assign keep_position = position;
  assign keep_id = next_id;

  // Candidate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      folded_event <= 1'b0;
      hit_drop_count <= '0;
    end else begin
      candidate_valid <= issue;
      folded_event <= any_hit && verify_enable && folded;
      hit_drop_count <= any_hit ? 2'(hit_total - 3'd1) : 2'd0;
    end
  end

  // Payload loads on any hit, to keep the decision off its enable
  always_ff @(posedge clk) begin
    if (any_hit) begin
      candidate_state <= state;
      candidate_id <= next_id;
      candidate_lane <= lane;
      candidate_position <= position;
      candidate_location <= location;
    end
  end

endmodule
