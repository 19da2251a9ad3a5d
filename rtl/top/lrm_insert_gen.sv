// Insert flags. The lane whose window ends at a position of 255 mod 256 is
// flagged for insertion, once the window is complete, with location p[39:8].

module lrm_insert_gen
  import lrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Beat numbering at the fingerprint register
  input  logic                      stage_valid,
  input  logic                      beat_number_load,
  input  logic [BEAT_BITS-1:0]      beat_number_value,

  output logic [LANES-1:0]          insert,
  output logic [LOCATION_BITS-1:0]  location
);

  // Beats before the first one whose last lane has a complete window
  localparam int WARM_BEATS = 64 / LANES - 1;

  logic [BEAT_BITS-1:0]  stage_beat;
  logic [2:0]            warm_count;
  logic                  complete;
  logic [POSITION_BITS-1:0] last_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_beat <= '0;
      warm_count <= '0;
    end else begin
      if (beat_number_load) begin
        stage_beat <= beat_number_value;
      end else if (stage_valid) begin
        stage_beat <= stage_beat + BEAT_BITS'(1);
      end
      if (stage_valid && !complete) begin
        warm_count <= warm_count + 3'd1;
      end
    end
  end

  assign complete = warm_count == 3'(WARM_BEATS);

  // Position of the beat's last byte
  assign last_position = {stage_beat, 4'hF};

  always_comb begin
    insert = '0;
    insert[LANES-1] = stage_valid && complete && (last_position[7:0] == 8'hFF);
  end

  assign location = last_position[POSITION_BITS-1:8];

endmodule
