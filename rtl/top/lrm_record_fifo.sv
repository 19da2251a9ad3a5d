// Record FIFO in flops, one clock gate an entry

module lrm_record_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_BITS-1:0]  count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0]  head;
  logic [INDEX_BITS-1:0]  tail;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + INDEX_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= next_index(tail);
      end
      if (pop) begin
        head <= next_index(head);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    lrm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail == INDEX_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

  // Head read as an AND-OR mux, which never reads past the last entry
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head == INDEX_BITS'(entry)) begin
        head_data = head_data | entries[entry];
      end
    end
  end

endmodule
