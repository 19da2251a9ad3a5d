// Verify engine. It runs one match at a time in 2-cycle slots, and each slot
// compares one 32-byte verify-cache row (the source side) with the 32 bytes
// that lie the distance later, taken from three delay-line beats and shifted
// by the distance mod 16. A match compares the hit's window, walks backward
// row by row, then forward at stream rate. We issue slots ahead of their
// results and discard those in flight when the match ends.

module lrm_verify
  import lrm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       phase_odd,

  // Hit to verify, offered with every hit and taken on start_valid
  input  logic                       hit_offered,
  input  logic                       start_valid,
  input  logic [POSITION_BITS-1:0]   start_position,
  input  logic [15:0]                start_distance,
  input  logic [15:0]                start_id,

  // Ahead hit to keep
  input  logic                       keep_valid,
  input  logic [POSITION_BITS-1:0]   keep_position,
  input  logic [15:0]                keep_id,

  // Stream state
  input  logic                       beat_accepted,
  input  logic [15:0]                newest_beat,
  input  logic [BEAT_BITS-1:0]       first_beat,
  input  logic [15:0]                idle_limit,

  // Verify-cache read, driven in odd cycles only
  output logic                       cache_read_valid,
  output logic [2:0]                 cache_read_bank,
  output logic [7:0]                 cache_read_address,
  input  logic [8*256-1:0]           cache_read_data,

  // Delay-line read
  output logic                       delay_read_enable,
  output logic [6:0]                 delay_read_address,
  input  logic [127:0]               delay_read_data,

  // Match state for the candidate stage
  output logic                       busy,
  output logic [15:0]                busy_distance,
  output logic [POSITION_BITS-1:0]   match_start,
  output logic [14:0]                match_length,
  output logic [15:0]                compared_length,
  output logic                       keep_full,

  // Match records
  input  logic                       match_full,
  input  logic [3:0]                 match_free,
  output logic                       record_valid,
  output logic [2:0]                 record_reason,
  output logic                       record_continued,
  output logic [15:0]                record_id,
  output logic [POSITION_BITS-1:0]   record_start,
  output logic [15:0]                record_distance,
  output logic [14:0]                record_length
);

  localparam logic [2:0] REASON_MISMATCH = 3'd0;
  localparam logic [2:0] REASON_LENGTH = 3'd1;
  localparam logic [2:0] REASON_IDLE = 3'd2;
  localparam logic [2:0] REASON_WINDOW = 3'd3;
  localparam logic [2:0] REASON_LAG = 3'd4;

  localparam logic [14:0] MAX_LENGTH = 15'd16384;
  localparam logic [15:0] LAG_LIMIT = 16'd96;

  // Oldest beat that a backward read may still find in the 128-beat delay
  // line, with room for the two beats that can arrive before the read
  localparam logic [15:0] DELAY_REACH = 16'd124;
  localparam int KEEP_DEPTH = 8;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_PREPARE,
    ENGINE_SETUP,
    ENGINE_LAUNCH,
    ENGINE_RUN,
    ENGINE_END,
    ENGINE_RESTART
  } engine_state_t;

  typedef enum logic [1:0] {
    STEP_WINDOW,
    STEP_BACKWARD,
    STEP_FORWARD
  } step_t;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_DESCEND,
    ISSUE_ASCEND,
    ISSUE_DRAIN
  } issue_state_t;

  typedef enum logic [1:0] {
    KIND_WINDOW_HIGH,
    KIND_WINDOW_LOW,
    KIND_BACKWARD,
    KIND_FORWARD
  } slot_kind_t;

  function automatic logic [4:0] lowest_set(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 5'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] highest_set(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (bits[bit_index]) begin
        index = 5'(bit_index);
      end
    end
    return index;
  endfunction

  // Match context
  engine_state_t             engine_state;
  step_t                     step;
  logic [POSITION_BITS-1:0]  hit_position;
  logic [POSITION_BITS-1:0]  source_last;
  logic [15:0]               distance;
  logic [15:0]               hit_id;
  logic [POSITION_BITS-1:0]  start_q;
  logic [14:0]               length_q;
  logic                      continued_q;
  logic [2:0]                end_reason;
  logic [8:0]                back_limit_q;
  logic [8:0]                back_remaining;
  logic [3:0]                shift_q;
  logic [15:0]               ascend_beat_q;
  logic                      restarted;
  logic [POSITION_BITS-1:0]  restart_floor;
  logic [POSITION_BITS-1:0]  restart_room;
  logic [10:0]               ascend_row_q;

  // Issue side
  issue_state_t              issue_state;
  logic                      issue_primed;
  logic [15:0]               issue_beat;
  logic [10:0]               issue_row;
  logic [3:0]                issue_rows_left;
  logic [1:0]                issue_descend_index;
  logic [2:0]                drain_reason;

  // Second half of an issued slot
  logic                      half_valid;
  logic [6:0]                half_beat;
  logic                      half_down;
  logic [10:0]               half_row;
  slot_kind_t                half_kind;
  logic [5:0]                half_bytes;

  // Memory reads in flight
  logic                      delay_read_enable_q;
  logic [6:0]                delay_read_address_q;
  logic                      delay_read_down_q;
  logic                      cache_read_valid_q;
  logic [10:0]               cache_read_row_q;
  slot_kind_t                cache_read_kind_q;
  logic [5:0]                cache_read_bytes_q;

  logic                      arrive_valid;
  logic                      arrive_down;
  logic                      row_arrive_valid;
  logic [2:0]                row_arrive_bank;
  slot_kind_t                row_arrive_kind;
  logic [5:0]                row_arrive_bytes;

  logic                      operand_valid;
  slot_kind_t                operand_kind;
  logic [5:0]                operand_bytes;

  logic                      aligned_valid;
  slot_kind_t                aligned_kind;
  logic [5:0]                aligned_bytes;

  logic                      result_valid;
  slot_kind_t                result_kind;
  logic [5:0]                result_bytes;

  // Datapath
  logic [3*128-1:0]          new_window;
  logic [255:0]              source_row;
  logic [31:0]               equal_mask;
  logic [255:0]              new_aligned;
  logic [31:0]               equal_next;
  logic                      window_clock;
  logic                      row_clock;
  logic                      aligned_clock;
  logic                      mask_clock;

  // Kept hits
  logic [POSITION_BITS-1:0]  keep_positions [KEEP_DEPTH];
  logic [15:0]               keep_ids [KEEP_DEPTH];
  logic                      keep_waiting;
  logic [POSITION_BITS-1:0]  keep_waiting_position;
  logic [15:0]               keep_waiting_id;
  logic [2:0]                keep_head;
  logic [POSITION_BITS-1:0]  keep_head_position;
  logic [2:0]                keep_tail;
  logic [3:0]                keep_count;

  // Evaluation, in a check stage and an update stage
  logic [31:0]               bad_bytes;
  logic [31:0]               in_range;
  logic [31:0]               forward_bad;
  logic [31:0]               back_allowed;
  logic [31:0]               back_bad;
  logic                      check_valid;
  slot_kind_t                check_kind;
  logic [5:0]                check_bytes;
  logic                      check_window_bad;
  logic                      check_forward_bad;
  logic [4:0]                check_forward_first;
  logic                      check_back_bad;
  logic [4:0]                check_back_highest;
  logic                      evaluate;
  logic [15:0]               length_to_bad;
  logic [15:0]               length_to_end;
  logic                      forward_mismatch;
  logic                      forward_split;
  logic [4:0]                back_advance;
  logic                      kill;
  logic                      record_push;
  logic                      record_free;
  logic                      pipeline_empty;

  // Setup values
  logic [POSITION_BITS-1:0]  back_room;
  logic [8:0]                back_limit;
  logic [3:0]                back_rows;
  logic [15:0]               descend_beat;
  logic [15:0]               ascend_beat;

  // Stream checks
  logic [15:0]               idle_count;
  logic                      idle_reached;
  logic [15:0]               lag_beats;
  logic                      lag_exceeded;
  logic                      reach_exceeded;
  logic [15:0]               ascend_margin;
  logic                      ascend_available;
  logic [15:0]               prime_margin;
  logic [15:0]               slot_margin;
  logic                      prime_available;
  logic                      slot_available;
  logic                      record_room;
  logic [5:0]                final_bytes;

  // Kept-hit checks
  logic [POSITION_BITS-1:0]  head_offset;
  logic                      head_checked;
  logic                      head_compared;
  logic                      head_after_end;
  logic                      keep_push;
  logic                      keep_pop;
  logic                      keep_clear;

  // Setup arithmetic, spread over three cycles
  // The backward walk stops before the first byte after the core reset, and
  // a restarted match also stops after the byte that ended the match before.
  assign back_room = source_last - POSITION_BITS'(63) - {first_beat, 4'b0000};

  always_comb begin
    if (back_room[POSITION_BITS-1]) begin
      back_limit = 9'd0;
    end else if (back_room > POSITION_BITS'(256)) begin
      back_limit = 9'd256;
    end else begin
      back_limit = back_room[8:0];
    end
    if (restarted) begin
      if (restart_room[POSITION_BITS-1]) begin
        back_limit = 9'd0;
      end else if (restart_room < POSITION_BITS'(back_limit)) begin
        back_limit = restart_room[8:0];
      end
    end
  end

  assign back_rows = 4'((back_limit_q + 9'd31) >> 5);
  assign descend_beat = 16'((hit_position[19:0] - 20'd31) >> 4);
  assign ascend_beat = 16'((hit_position[19:0] + 20'd1) >> 4);

  // Idle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (beat_accepted) begin
      idle_count <= '0;
    end else if (idle_count != 16'hFFFF) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  assign idle_reached = (idle_limit == 16'd0) ? (idle_count != 16'd0) : (idle_count >= idle_limit);

  // Availability and lag of the next slot
  // The lag rule applies to the forward walk. Walking backward, the engine
  // only has to stay within the delay line.
  assign lag_beats = newest_beat - issue_beat;
  assign lag_exceeded = !lag_beats[15] && (lag_beats > LAG_LIMIT);
  assign reach_exceeded = !lag_beats[15] && (lag_beats > DELAY_REACH);
  assign ascend_margin = newest_beat - ascend_beat_q;
  assign ascend_available = $signed(ascend_margin) >= 0;
  assign prime_margin = newest_beat - issue_beat;
  assign slot_margin = newest_beat - (issue_beat + 16'd2);
  assign prime_available = $signed(prime_margin) >= 0;
  assign slot_available = $signed(slot_margin) >= 0;
  // A slot is issued while the match FIFO has a free entry beyond a record
  // that waits in the record register, so the engine waits only while the
  // FIFO is full. A slot in flight may end in a length record, which the
  // update stage writes to the record register without waiting. That
  // register is then free: a record held when the slot was issued found a
  // free entry on the next edge, every slot takes more cycles than that
  // from issue to update, and two length records of one match lie 16,384
  // bytes apart, so no other slot in flight makes one.
  assign record_room = {1'b0, match_free} >= (5'd1 + {4'b0000, record_valid});
  assign final_bytes = (newest_beat == issue_beat + 16'd1) ? (6'd32 - {2'b00, shift_q}) : (6'd16 - {2'b00, shift_q});

  assign pipeline_empty = !half_valid && !delay_read_enable_q && !cache_read_valid_q && !row_arrive_valid
                          && !operand_valid && !aligned_valid && !result_valid && !check_valid;

  // Slot issue. A slot is decided in an odd cycle: its first delay-line read
  // goes out in the next (even) cycle, and its second read and the cache read
  // in the odd cycle after that.
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      issue_state <= ISSUE_IDLE;
      issue_primed <= 1'b0;
      half_valid <= 1'b0;
      delay_read_enable_q <= 1'b0;
      cache_read_valid_q <= 1'b0;
    end else if (engine_state == ENGINE_LAUNCH) begin
      issue_state <= ISSUE_DESCEND;
      issue_primed <= 1'b0;
      issue_beat <= descend_beat;
      issue_row <= source_last[15:5];
      issue_rows_left <= 4'd2 + back_rows;
      issue_descend_index <= 2'd0;
      half_valid <= 1'b0;
      delay_read_enable_q <= 1'b0;
      cache_read_valid_q <= 1'b0;
    end else if (!phase_odd) begin
      // Second half of the slot
      delay_read_enable_q <= half_valid;
      delay_read_address_q <= half_beat;
      delay_read_down_q <= half_down;
      cache_read_valid_q <= half_valid;
      cache_read_row_q <= half_row;
      cache_read_kind_q <= half_kind;
      cache_read_bytes_q <= half_bytes;
      half_valid <= 1'b0;
    end else begin
      delay_read_enable_q <= 1'b0;
      cache_read_valid_q <= 1'b0;
      half_valid <= 1'b0;
      case (issue_state)
        ISSUE_DESCEND: begin
          if (reach_exceeded) begin
            issue_state <= ISSUE_DRAIN;
            drain_reason <= REASON_LAG;
          end else if (!issue_primed) begin
            delay_read_enable_q <= 1'b1;
            delay_read_address_q <= 7'(issue_beat + 16'd2);
            delay_read_down_q <= 1'b1;
            issue_primed <= 1'b1;
          end else if (issue_rows_left == 4'd0 || (issue_descend_index == 2'd2 && step == STEP_FORWARD)) begin
            // Turn forward, and read the first forward beat at once
            issue_state <= ISSUE_ASCEND;
            issue_primed <= ascend_available;
            issue_beat <= ascend_beat_q;
            issue_row <= ascend_row_q;
            delay_read_enable_q <= ascend_available;
            delay_read_address_q <= ascend_beat_q[6:0];
            delay_read_down_q <= 1'b0;
          end else if (record_room) begin
            delay_read_enable_q <= 1'b1;
            delay_read_address_q <= 7'(issue_beat + 16'd1);
            delay_read_down_q <= 1'b1;
            half_valid <= 1'b1;
            half_beat <= issue_beat[6:0];
            half_down <= 1'b1;
            half_row <= issue_row;
            half_bytes <= 6'd32;
            case (issue_descend_index)
              2'd0: half_kind <= KIND_WINDOW_HIGH;
              2'd1: half_kind <= KIND_WINDOW_LOW;
              default: half_kind <= KIND_BACKWARD;
            endcase
            if (issue_descend_index != 2'd2) begin
              issue_descend_index <= issue_descend_index + 2'd1;
            end
            issue_beat <= issue_beat - 16'd2;
            issue_row <= issue_row - 11'd1;
            issue_rows_left <= issue_rows_left - 4'd1;
          end
        end
        ISSUE_ASCEND: begin
          if (lag_exceeded) begin
            issue_state <= ISSUE_DRAIN;
            drain_reason <= REASON_LAG;
          end else if (!issue_primed) begin
            if (prime_available) begin
              delay_read_enable_q <= 1'b1;
              delay_read_address_q <= issue_beat[6:0];
              delay_read_down_q <= 1'b0;
              issue_primed <= 1'b1;
            end else if (idle_reached) begin
              issue_state <= ISSUE_DRAIN;
              drain_reason <= REASON_IDLE;
            end
          end else if (record_room && (slot_available || idle_reached)) begin
            delay_read_enable_q <= 1'b1;
            delay_read_address_q <= 7'(issue_beat + 16'd1);
            delay_read_down_q <= 1'b0;
            half_valid <= 1'b1;
            half_beat <= 7'(issue_beat + 16'd2);
            half_down <= 1'b0;
            half_row <= issue_row;
            half_kind <= KIND_FORWARD;
            issue_beat <= issue_beat + 16'd2;
            issue_row <= issue_row + 11'd1;
            if (slot_available) begin
              half_bytes <= 6'd32;
            end else begin
              // Last bytes before the stream went idle
              half_bytes <= final_bytes;
              issue_state <= ISSUE_DRAIN;
              drain_reason <= REASON_IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign delay_read_enable = delay_read_enable_q;
  assign delay_read_address = delay_read_address_q;
  assign cache_read_valid = cache_read_valid_q;
  assign cache_read_bank = cache_read_row_q[2:0];
  assign cache_read_address = cache_read_row_q[10:3];

  // Read tags. A delay-line beat and a cache row arrive one edge after their
  // read, and both are registered on the edge after that. The new side is
  // then shifted in one cycle and compared in the next, while the source row
  // stays in its register for the two cycles of the slot.
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      arrive_valid <= 1'b0;
      row_arrive_valid <= 1'b0;
      operand_valid <= 1'b0;
      aligned_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      arrive_valid <= delay_read_enable_q;
      row_arrive_valid <= cache_read_valid_q;
      operand_valid <= row_arrive_valid;
      aligned_valid <= operand_valid;
      result_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_down <= delay_read_down_q;
    row_arrive_bank <= cache_read_row_q[2:0];
    row_arrive_kind <= cache_read_kind_q;
    row_arrive_bytes <= cache_read_bytes_q;
    operand_kind <= row_arrive_kind;
    operand_bytes <= row_arrive_bytes;
    aligned_kind <= operand_kind;
    aligned_bytes <= operand_bytes;
    result_kind <= aligned_kind;
    result_bytes <= aligned_bytes;
  end

  // New-side window of three beats
  lrm_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (arrive_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (arrive_down) begin
      new_window <= {new_window[255:0], delay_read_data};
    end else begin
      new_window <= {delay_read_data, new_window[383:128]};
    end
  end

  // Source row
  lrm_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_arrive_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    source_row <= cache_read_data[256*row_arrive_bank +: 256];
  end

  // Shift
  lrm_clock_gate u_aligned_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    new_aligned <= 256'(new_window >> {shift_q, 3'b000});
  end

  // Compare
  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      equal_next[byte_index] = new_aligned[8*byte_index +: 8] == source_row[8*byte_index +: 8];
    end
  end

  lrm_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (aligned_valid),
    .scan_en   (scan_en),
    .gated_clk (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    equal_mask <= equal_next;
  end

  // Check stage: where the first and the last differing bytes of the row lie
  assign bad_bytes = ~equal_mask;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      in_range[byte_index] = 6'(byte_index) < result_bytes;
      back_allowed[byte_index] = (back_remaining >= 9'd32) || (9'(byte_index) >= 9'd32 - back_remaining);
    end
  end

  assign forward_bad = bad_bytes & in_range;
  assign back_bad = bad_bytes | ~back_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      check_kind <= result_kind;
      check_bytes <= result_bytes;
      check_window_bad <= |bad_bytes;
      check_forward_bad <= |forward_bad;
      check_forward_first <= lowest_set(forward_bad);
      check_back_bad <= |back_bad;
      check_back_highest <= highest_set(back_bad);
    end
  end

  // Update stage. The length after the first differing byte, and after the
  // whole row, decide between a mismatch and a record that reaches its
  // maximum length inside the row.
  assign evaluate = (engine_state == ENGINE_RUN) && check_valid;
  assign length_to_bad = {1'b0, length_q} + {11'd0, check_forward_first};
  assign length_to_end = {1'b0, length_q} + {10'd0, check_bytes};
  assign forward_mismatch = check_forward_bad && (length_to_bad < {1'b0, MAX_LENGTH});
  assign forward_split = !forward_mismatch && (length_to_end >= {1'b0, MAX_LENGTH});
  assign back_advance = 5'd31 - check_back_highest;

  assign record_push = record_valid && !match_full;
  assign record_free = !record_valid || record_push;

  always_comb begin
    kill = 1'b0;
    if (evaluate) begin
      case (check_kind)
        KIND_WINDOW_HIGH,
        KIND_WINDOW_LOW: kill = check_window_bad;
        KIND_FORWARD: kill = forward_mismatch || (forward_split && check_forward_bad);
        default: kill = 1'b0;
      endcase
    end
  end

  // Match state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      step <= STEP_WINDOW;
      record_valid <= 1'b0;
      continued_q <= 1'b0;
      length_q <= '0;
    end else begin
      if (record_push) begin
        record_valid <= 1'b0;
      end

      case (engine_state)
        ENGINE_IDLE: begin
          // The hit fields load on every offered hit, so only the state waits
          // for the start decision.
          restarted <= 1'b0;
          if (hit_offered) begin
            hit_position <= start_position;
            distance <= start_distance;
            hit_id <= start_id;
            start_q <= start_position - POSITION_BITS'(63);
          end
          length_q <= '0;
          continued_q <= 1'b0;
          step <= STEP_WINDOW;
          if (start_valid) begin
            engine_state <= ENGINE_PREPARE;
          end
        end

        ENGINE_PREPARE: begin
          source_last <= hit_position - {{(POSITION_BITS-16){1'b0}}, distance};
          restart_room <= hit_position - POSITION_BITS'(63) - restart_floor;
          engine_state <= ENGINE_SETUP;
        end

        ENGINE_SETUP: begin
          back_limit_q <= back_limit;
          shift_q <= distance[3:0];
          ascend_beat_q <= ascend_beat;
          ascend_row_q <= source_last[15:5] + 11'd1;
          engine_state <= ENGINE_LAUNCH;
        end

        ENGINE_LAUNCH: begin
          engine_state <= ENGINE_RUN;
        end

        ENGINE_RUN: begin
          if (evaluate) begin
            case (check_kind)
              KIND_WINDOW_HIGH: begin
                if (check_window_bad) begin
                  end_reason <= REASON_WINDOW;
                  engine_state <= ENGINE_END;
                end
              end

              KIND_WINDOW_LOW: begin
                if (check_window_bad) begin
                  end_reason <= REASON_WINDOW;
                  engine_state <= ENGINE_END;
                end else begin
                  length_q <= 15'd64;
                  back_remaining <= back_limit_q;
                  step <= (back_limit_q == 9'd0) ? STEP_FORWARD : STEP_BACKWARD;
                end
              end

              KIND_BACKWARD: begin
                if (step == STEP_BACKWARD) begin
                  if (check_back_bad) begin
                    start_q <= start_q - POSITION_BITS'(back_advance);
                    length_q <= length_q + 15'(back_advance);
                    step <= STEP_FORWARD;
                  end else begin
                    start_q <= start_q - POSITION_BITS'(32);
                    length_q <= length_q + 15'd32;
                    back_remaining <= back_remaining - 9'd32;
                    if (back_remaining == 9'd32) begin
                      step <= STEP_FORWARD;
                    end
                  end
                end
              end

              default: begin
                if (forward_mismatch) begin
                  length_q <= length_to_bad[14:0];
                  end_reason <= REASON_MISMATCH;
                  engine_state <= ENGINE_END;
                end else if (forward_split) begin
                  // The record reaches its maximum length inside this row. We
                  // issue it now and carry the rest of the row into the next
                  // record, which may still end at a byte further on.
                  record_valid <= 1'b1;
                  record_reason <= REASON_LENGTH;
                  record_continued <= continued_q;
                  record_id <= hit_id;
                  record_start <= start_q;
                  record_distance <= distance;
                  record_length <= MAX_LENGTH;
                  start_q <= start_q + POSITION_BITS'(MAX_LENGTH);
                  continued_q <= 1'b1;
                  if (check_forward_bad) begin
                    length_q <= {1'b0, length_to_bad[13:0]};
                    end_reason <= REASON_MISMATCH;
                    engine_state <= ENGINE_END;
                  end else begin
                    length_q <= {1'b0, length_to_end[13:0]};
                  end
                end else begin
                  length_q <= length_to_end[14:0];
                end
              end
            endcase
          end else if (issue_state == ISSUE_DRAIN && pipeline_empty) begin
            end_reason <= drain_reason;
            engine_state <= ENGINE_END;
          end
        end

        ENGINE_END: begin
          restarted <= 1'b1;
          restart_floor <= start_q + POSITION_BITS'(length_q) + POSITION_BITS'(1);
          if (record_free) begin
            record_valid <= 1'b1;
            record_reason <= end_reason;
            record_continued <= continued_q;
            record_id <= hit_id;
            record_start <= start_q;
            record_distance <= distance;
            record_length <= length_q;
            engine_state <= (end_reason == REASON_MISMATCH) ? ENGINE_RESTART : ENGINE_IDLE;
          end
        end

        ENGINE_RESTART: begin
          // A hit that the candidate stage keeps in this cycle, or one on
          // its way into the list, may still be the one to restart from.
          if (keep_count == 4'd0 && !keep_waiting && !keep_valid) begin
            engine_state <= ENGINE_IDLE;
          end else if (head_checked && head_after_end) begin
            hit_position <= keep_head_position;
            hit_id <= keep_ids[keep_head];
            start_q <= keep_head_position - POSITION_BITS'(63);
            length_q <= '0;
            continued_q <= 1'b0;
            step <= STEP_WINDOW;
            engine_state <= ENGINE_PREPARE;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Kept hits, in the order of their positions. The head is checked against
  // the match one cycle ahead of its use. The match end only moves forward
  // while a match runs, so a head found compared stays compared.
  assign head_offset = keep_head_position - start_q;

  always_ff @(posedge clk) begin
    if (!rst_n || keep_clear || keep_pop || keep_count == 4'd0) begin
      head_checked <= 1'b0;
    end else begin
      head_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    head_compared <= head_offset[POSITION_BITS-1] || (head_offset < POSITION_BITS'(length_q));
    head_after_end <= !head_offset[POSITION_BITS-1] && (head_offset > POSITION_BITS'(length_q));
  end

  assign keep_clear = (engine_state == ENGINE_IDLE)
                      || (engine_state == ENGINE_END && record_free && end_reason != REASON_MISMATCH)
                      || (engine_state == ENGINE_RESTART && keep_count == 4'd0 && !keep_waiting && !keep_valid);
  assign keep_push = keep_waiting && (keep_count != 4'(KEEP_DEPTH));

  // An ahead hit joins the list one edge after its decision, which keeps
  // the candidate stage's decision off the list pointers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_waiting <= 1'b0;
    end else begin
      keep_waiting <= keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_offered) begin
      keep_waiting_position <= keep_position;
      keep_waiting_id <= keep_id;
    end
  end
  assign keep_pop = head_checked
                    && (((engine_state == ENGINE_RUN) && head_compared)
                        || (engine_state == ENGINE_RESTART));

  always_ff @(posedge clk) begin
    if (!rst_n || keep_clear) begin
      keep_head <= '0;
      keep_tail <= '0;
      keep_count <= '0;
    end else begin
      if (keep_push) begin
        keep_tail <= keep_tail + 3'd1;
      end
      if (keep_pop) begin
        keep_head <= keep_head + 3'd1;
      end
      keep_count <= keep_count + {3'd0, keep_push} - {3'd0, keep_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (keep_push) begin
      keep_positions[keep_tail] <= keep_waiting_position;
      keep_ids[keep_tail] <= keep_waiting_id;
    end
  end

  // The head's position is kept in a register of its own, so the head check
  // starts at a flop rather than behind the 8:1 mux. A pop refills it from
  // the next entry, or from the hit being pushed when none is stored, and an
  // empty list takes the waiting hit at once.
  always_ff @(posedge clk) begin
    if (keep_pop && keep_count > 4'd1) begin
      keep_head_position <= keep_positions[keep_head + 3'd1];
    end else if (keep_pop || keep_count == 4'd0) begin
      keep_head_position <= keep_waiting_position;
    end
  end

  assign keep_full = (keep_count + {3'd0, keep_waiting}) >= 4'(KEEP_DEPTH);

  // State seen by the candidate stage
  assign busy = engine_state != ENGINE_IDLE;
  assign busy_distance = distance;
  assign match_start = start_q;
  assign match_length = length_q;
  assign compared_length = {1'b0, length_q}
                           + {15'd0, (engine_state == ENGINE_END || engine_state == ENGINE_RESTART)
                                     && end_reason == REASON_MISMATCH};

endmodule
