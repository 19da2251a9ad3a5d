// Beat register and the bytes that enter the lanes.
// A segment is the LANES bytes that end at the slice's last lane, so every lane
// finds its entering bytes at a fixed offset in the newest segment and the tail
// of the one before. Each segment of a beat is rotated by slice_id before the
// beat register, so that a segment is then put together from the newest and
// the previous rotated segment by a byte select, one gate ahead of the lanes.

module lrm_beat_history
  import lrm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   slice_id,

  input  logic                         beat_valid,
  input  logic [127:0]                 beat_data,

  output logic                         segment_valid,
  output logic [8*LANES-1:0]           segment,
  output logic [8*(SLICE_LANES-1)-1:0] previous_tail
);

  localparam int SEGMENT_BITS = 8 * LANES;
  localparam int SEGMENTS = 16 / LANES;
  localparam int TAIL_BITS = 8 * (SLICE_LANES - 1);
  localparam int KEPT_BITS = 8 * (LANES - SLICE_LANES);

  // Segment byte i holds byte (i + SLICE_LANES * (slice + 1)) mod LANES
  function automatic logic [SEGMENT_BITS-1:0] rotate(logic [SEGMENT_BITS-1:0] value, int slice);
    logic [SEGMENT_BITS-1:0] result;
    for (int index = 0; index < LANES; index++) begin
      result[8*index +: 8] = value[8*((index + SLICE_LANES * (slice + 1)) % LANES) +: 8];
    end
    return result;
  endfunction

  logic                      beat_valid_q;
  logic [127:0]              rotated_beat;
  logic [127:0]              beat_q;
  logic [SEGMENT_BITS-1:0]   current;
  logic [KEPT_BITS-1:0]      previous_kept;
  logic [LANES-1:0]          from_current;
  logic                      history_clk;

  // Rotation ahead of the beat register
  always_comb begin
    for (int part = 0; part < SEGMENTS; part++) begin
      case (slice_id)
        2'd0: rotated_beat[SEGMENT_BITS*part +: SEGMENT_BITS] = rotate(beat_data[SEGMENT_BITS*part +: SEGMENT_BITS], 0);
        2'd1: rotated_beat[SEGMENT_BITS*part +: SEGMENT_BITS] = rotate(beat_data[SEGMENT_BITS*part +: SEGMENT_BITS], 1);
        2'd2: rotated_beat[SEGMENT_BITS*part +: SEGMENT_BITS] = rotate(beat_data[SEGMENT_BITS*part +: SEGMENT_BITS], 2);
        default: rotated_beat[SEGMENT_BITS*part +: SEGMENT_BITS] = beat_data[SEGMENT_BITS*part +: SEGMENT_BITS];
      endcase
    end
  end

  // Beat register at the pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  generate
    if (SEGMENTS == 1) begin : gen_full_beat

      always_ff @(posedge clk) begin
        beat_q <= rotated_beat;
      end

      assign segment_valid = beat_valid_q;
      assign current = beat_q;

    end else begin : gen_half_beat

      // Two segments a beat: the low half in the cycle after the beat, the high half one cycle later
      logic high_half;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          high_half <= 1'b0;
        end else begin
          high_half <= beat_valid_q;
        end
      end

      always_ff @(posedge clk) begin
        if (beat_valid) begin
          beat_q <= rotated_beat;
        end
      end

      assign segment_valid = beat_valid_q | high_half;
      assign current = high_half ? beat_q[127:64] : beat_q[63:0];

    end
  endgenerate

  // Bytes taken from the newest segment, the rest from the previous one
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      from_current[index] = index >= LANES - SLICE_LANES * (int'(slice_id) + 1);
    end
  end

  always_comb begin
    segment[SEGMENT_BITS-1 -: TAIL_BITS + 8] = current[SEGMENT_BITS-1 -: TAIL_BITS + 8];
    for (int index = 0; index < LANES - SLICE_LANES; index++) begin
      segment[8*index +: 8] = from_current[index] ? current[8*index +: 8] : previous_kept[8*index +: 8];
    end
  end

  // History, cleared by reset so that zero bytes precede the stream
  lrm_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (segment_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      previous_kept <= '0;
      previous_tail <= '0;
    end else begin
      previous_kept <= current[KEPT_BITS-1:0];
      previous_tail <= segment[SEGMENT_BITS-1 -: TAIL_BITS];
    end
  end

endmodule
