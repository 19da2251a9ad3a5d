// Ingress. It registers the stream at the south edge, numbers the beats,
// writes every beat to the delay line and packs beat pairs into 32-byte rows
// for the verify cache, which takes writes in even cycles only. It also runs
// the sweep count after a core reset and drives in_ready. Only the input
// register sees the acceptance itself, and every count behind it moves on
// the registered beat_valid, because in_valid arrives late at the pins.

module lrm_ingress
  import lrm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Data stream
  input  logic                  in_valid,
  input  logic [127:0]          in_data,
  output logic                  in_ready,

  // Flow control
  input  logic                  candidate_room,
  output logic                  sweep_done,

  // Start beat
  input  logic                  start_write_low,
  input  logic                  start_write_high,
  input  logic [31:0]           start_write_data,
  output logic                  beat_number_load,
  output logic [BEAT_BITS-1:0]  beat_number_value,
  output logic [BEAT_BITS-1:0]  next_beat,
  output logic [BEAT_BITS-1:0]  first_beat,

  // Input register, fanned out to the slices
  output logic                  beat_valid,
  output logic [127:0]          beat_data,
  output logic [15:0]           newest_beat,

  // Delay-line write
  output logic                  delay_write_enable,
  output logic [6:0]            delay_write_address,
  output logic [127:0]          delay_write_data,

  // Verify-cache write
  output logic                  phase_odd,
  output logic                  cache_write_valid,
  output logic [2:0]            cache_write_bank,
  output logic [7:0]            cache_write_address,
  output logic [255:0]          cache_write_data
);

  // The slices clear their banks for 256 cycles from the first cycle after
  // they leave reset, and in_ready rises with the last sweep write.
  localparam logic [8:0] SWEEP_CYCLES = 9'd255;

  logic                  accept;
  logic                  started;
  logic [8:0]            sweep_count;
  logic                  ready_next;
  logic [BEAT_BITS-1:0]  beat_count;
  logic                  start_low;
  logic                  start_high;
  logic [31:0]           start_data;
  logic [BEAT_BITS-1:0]  start_value;
  logic                  start_write;
  logic [127:0]          even_beat;
  logic                  even_clock;
  logic                  row_clock;
  logic                  row_load;
  logic                  row_pending;
  logic [10:0]           row_index;

  assign accept = in_valid && in_ready;

  // Sweep count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 9'd1;
      sweep_done <= sweep_count == SWEEP_CYCLES;
    end
  end

  // Ready for the next beat
  if (LANES == 8) begin : gen_ready_half
    assign ready_next = sweep_done && candidate_room && !accept;
  end else begin : gen_ready_full
    assign ready_next = sweep_done && candidate_room;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // Start beat. A write is registered before it is applied, which keeps the
  // acceptance off the beat counters' load. It takes effect only if no beat
  // was accepted before the edge of the write nor on it, and an acceptance
  // on that edge shows as beat_valid in the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_low <= 1'b0;
      start_high <= 1'b0;
    end else begin
      start_low <= start_write_low;
      start_high <= start_write_high;
    end
  end

  always_ff @(posedge clk) begin
    if (start_write_low || start_write_high) begin
      start_data <= start_write_data;
    end
  end

  assign start_write = (start_low || start_high) && !started && !beat_valid;

  always_comb begin
    start_value = beat_count;
    if (start_low) begin
      start_value[31:0] = start_data;
    end
    if (start_high) begin
      start_value[BEAT_BITS-1:32] = start_data[BEAT_BITS-33:0];
    end
  end

  // Beat numbering. beat_count moves on the edge after each acceptance, so
  // in a cycle with beat_valid high it is the number of the beat in the
  // input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      first_beat <= '0;
      started <= 1'b0;
    end else if (start_write) begin
      beat_count <= start_value;
      first_beat <= start_value;
    end else if (beat_valid) begin
      beat_count <= beat_count + BEAT_BITS'(1);
      started <= 1'b1;
    end
  end

  assign beat_number_load = start_write;
  assign beat_number_value = start_value;
  assign next_beat = beat_count + BEAT_BITS'(beat_valid);

  // Input register. The data register loads every cycle and beat_valid
  // qualifies it, which keeps the input path free of an enable. The low bits
  // of the beat's number are registered with it. A start value applied on
  // the same edge numbers that beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    if (accept) begin
      newest_beat <= start_write ? start_value[15:0] : next_beat[15:0];
    end
  end

  // Delay line
  assign delay_write_enable = beat_valid;
  assign delay_write_address = newest_beat[6:0];
  assign delay_write_data = beat_data;

  // Cycle parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= !phase_odd;
    end
  end

  // Row packing. Row k holds beats 2k and 2k+1 by absolute number.
  lrm_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (beat_valid && !newest_beat[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_beat <= beat_data;
  end

  assign row_load = beat_valid && newest_beat[0];

  lrm_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    cache_write_data <= {beat_data, even_beat};
    row_index <= newest_beat[11:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
    end else if (row_load) begin
      row_pending <= 1'b1;
    end else if (cache_write_valid) begin
      row_pending <= 1'b0;
    end
  end

  assign cache_write_valid = row_pending && !phase_odd;
  assign cache_write_bank = row_index[2:0];
  assign cache_write_address = row_index[10:3];

endmodule
