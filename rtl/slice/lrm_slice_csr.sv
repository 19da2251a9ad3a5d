// Slice registers on the core-clock register bus.
// The request is registered at the pin edge and performed in the next cycle,
// on the edge that also raises csr_ready for one cycle. The bus holds its
// request through the edge that sees csr_ready, so the copy taken on that edge
// is still the old request and is ignored. A read returns a counter before
// that edge's update, and a write replaces the update of that edge.

module lrm_slice_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,

  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ready,
  output logic [31:0] csr_rdata,

  // Counter events
  input  logic [4:0]  probe_count,
  input  logic        insert_written,
  input  logic [4:0]  conflict_count,
  input  logic        insert_dropped,
  input  logic [4:0]  hit_count,
  input  logic [4:0]  hit_drop_count
);

  localparam int COUNTERS = 6;

  logic                        request_valid;
  logic                        request_write;
  logic [5:0]                  request_word;
  logic [31:0]                 request_data;
  logic                        ready_seen;
  logic                        access;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [COUNTERS-1:0][4:0]    increment;
  logic [31:0]                 read_value;

  // Request register at the pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= csr_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= csr_write;
    request_word <= csr_addr[7:2];
    request_data <= csr_wdata;
  end

  // Handshake
  assign access = request_valid && !csr_ready && !ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      csr_ready <= access;
      ready_seen <= csr_ready;
    end
  end

  // Counters at offsets 0x04 to 0x18
  assign increment[0] = probe_count;
  assign increment[1] = {4'd0, insert_written};
  assign increment[2] = conflict_count;
  assign increment[3] = {4'd0, insert_dropped};
  assign increment[4] = hit_count;
  assign increment[5] = hit_drop_count;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (access && request_write && request_word == 6'(index + 1)) begin
        counter[index] <= request_data;
      end else begin
        counter[index] <= counter[index] + {27'd0, increment[index]};
      end
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (request_word == 6'd0) begin
      read_value = {30'd0, slice_id};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (request_word == 6'(index + 1)) begin
        read_value = counter[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      csr_rdata <= read_value;
    end
  end

endmodule
