// Record FIFO in flops, one clock gate an entry. The head is kept in a
// register of its own and refilled from the next entry or from the pushed
// record, so the output sees no pointer mux. Every update is worked out both
// for a cycle in which the output register loads and for one in which it
// holds, and output_load, which comes late from rec_ready, only picks one.
//
// An entry's clock runs while the tail points at it, and the entry then
// loads push_data on every edge. The count never exceeds DEPTH, so with the
// head in its own register the tail's entry is always free, and the record
// of a push is the last one it loads before the tail moves on. The gate's
// enable thus comes from the tail register alone, and neither push nor
// rec_ready reaches the entries. Gated by push itself, the gate had to see
// that late enable one clock-tree branch early: on the first layout with
// the verify cache's pins facing the middle, the enables of the candidate
// FIFO missed setup by up to 147 ps on global routes, 232 ps of it the
// gate's earlier clock.

module lrm_record_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // The output register loads in this cycle
  input  logic                   output_load,

  // Push and pop when it loads, and push when it holds
  input  logic                   push_on_load,
  input  logic                   pop_on_load,
  input  logic                   push_on_hold,
  input  logic [WIDTH-1:0]       push_data,

  output logic [WIDTH-1:0]       head_data,
  output logic                   head_valid,
  output logic [COUNT_BITS-1:0]  count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0]  second;
  logic [INDEX_BITS-1:0]  tail;
  logic                   several;
  logic                   push;
  logic                   pop;
  logic [WIDTH-1:0]       second_data;
  logic [WIDTH-1:0]       refill_data;
  logic [WIDTH-1:0]       hold_data;

  // Outcomes of the cycle
  logic [COUNT_BITS-1:0]  count_load;
  logic [COUNT_BITS-1:0]  count_hold;
  logic                   valid_load;
  logic                   valid_hold;
  logic                   several_load;
  logic                   several_hold;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + INDEX_BITS'(1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_after(
    input logic [COUNT_BITS-1:0]  value,
    input logic                   add,
    input logic                   remove
  );
    return value + COUNT_BITS'(add) - COUNT_BITS'(remove);
  endfunction

  assign push = output_load ? push_on_load : push_on_hold;
  assign pop = output_load && pop_on_load;

  // Count and flags for both outcomes
  assign count_load = count_after(count, push_on_load, pop_on_load);
  assign count_hold = count_after(count, push_on_hold, 1'b0);
  assign valid_load = count_load != '0;
  assign valid_hold = count_hold != '0;
  assign several_load = count_load > COUNT_BITS'(1);
  assign several_hold = count_hold > COUNT_BITS'(1);

  // Pointers. The head's own entry is never read again, so only second, the
  // entry after it, is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= INDEX_BITS'(1);
      tail <= '0;
      count <= '0;
      head_valid <= 1'b0;
      several <= 1'b0;
    end else begin
      if (push) begin
        tail <= next_index(tail);
      end
      if (pop) begin
        second <= next_index(second);
      end
      count <= output_load ? count_load : count_hold;
      head_valid <= output_load ? valid_load : valid_hold;
      several <= output_load ? several_load : several_hold;
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    lrm_clock_gate u_gate (
      .clk       (clk),
      .enable    (tail == INDEX_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

  // Entry after the head, as an AND-OR mux that never reads past the last entry
  always_comb begin
    second_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (second == INDEX_BITS'(entry)) begin
        second_data = second_data | entries[entry];
      end
    end
  end

  // Head register. A pop takes the next entry, or the pushed record when none
  // is stored, and an empty FIFO takes the pushed record at once.
  assign refill_data = several ? second_data : push_data;
  assign hold_data = head_valid ? head_data : push_data;

  always_ff @(posedge clk) begin
    head_data <= pop ? refill_data : hold_data;
  end

endmodule
