// Scan shift through every chain of a level's netlist

`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 48;
  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 8;
  localparam int REGISTER_CHAIN = 47;
`else
  localparam int CHAINS = 8;
  localparam int SLICES = 0;
  localparam int SLICE_CHAINS = 8;
  localparam int REGISTER_CHAIN = -1;
`endif

  // Longest chain that can be measured, and the shifts checked beyond it
  parameter int MAX_LENGTH = 1500;
  localparam int CHECKED = 64;
  localparam int SHIFTS = MAX_LENGTH + CHECKED;

  // Shifts with one clock held, to tell the chains' clocks apart
  localparam int HELD = 32;
  localparam int RECORDED = SHIFTS + HELD;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  lrm_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_data   ('0),
    .in_ready  (),
    .rec_ready (1'b0),
    .rec_valid (),
    .rec_data  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  lrm_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .slice_id     (2'd0),
    .beat_valid   (1'b0),
    .beat_data    ('0),
    .own_valid    (),
    .own_fp       (),
    .all_valid    (1'b0),
    .all_fp       ('0),
    .all_insert   ('0),
    .all_location ('0),
    .hit_valid    (),
    .hit_lane     (),
    .hit_location (),
    .csr_valid    (1'b0),
    .csr_write    (1'b0),
    .csr_addr     ('0),
    .csr_wdata    ('0),
    .csr_ready    (),
    .csr_rdata    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Per chain, the bit shifted in and the output seen before each of its edges
  bit   [RECORDED-1:0] shifted_in  [CHAINS];
  logic [RECORDED-1:0] seen_out    [CHAINS];
  int                  edges       [CHAINS];
  logic                frozen_out  [CHAINS];
  bit                  frozen      [CHAINS];
  int                  faults = 0;

  function automatic bit on_register_clock(int chain);
    return chain == REGISTER_CHAIN;
  endfunction

  // One 10 ns cycle: new inputs while both clocks are low, outputs sampled
  // just before the rising edge, then the chosen clocks pulse.
  task automatic shift(input bit core_edge, input bit register_edge);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = $urandom_range(1);
    end
    #3;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit moves = on_register_clock(chain) ? register_edge : core_edge;
      if (moves) begin
        shifted_in[chain][edges[chain]] = scan_in[chain];
        seen_out[chain][edges[chain]] = scan_out[chain];
        edges[chain]++;
        frozen[chain] = 1'b0;
      end else if (!frozen[chain]) begin
        frozen_out[chain] = scan_out[chain];
        frozen[chain] = 1'b1;
      end else if (scan_out[chain] !== frozen_out[chain]) begin
        $error("scan: chain %0d moved while its clock was held", chain);
        faults++;
        frozen_out[chain] = scan_out[chain];
      end
    end
    #1;
    clk = core_edge;
    reg_clk = register_edge;
    #5;
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // Each chain gets its own random stream. The smallest delay and the polarity
  // at which the stream comes back out are the chain's length and inversion.
  function automatic void measure(int chain, output int length, output int inverted);
    length = -1;
    inverted = 0;
    for (int delay = 0; delay <= MAX_LENGTH && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit match = 1'b1;
        for (int edge_index = delay; edge_index < edges[chain] && match; edge_index++) begin
          match = seen_out[chain][edge_index] === (shifted_in[chain][edge_index - delay] ^ polarity[0]);
        end
        if (match) begin
          length = delay;
          inverted = polarity;
        end
      end
    end
  endfunction

  // Scan flops of the level's own netlist, and at the top those of one slice
  int flops = -1;
  int slice_flops = -1;
  int lengths [CHAINS];

  initial begin
    void'($value$plusargs("flops=%d", flops));
    void'($value$plusargs("slice_flops=%d", slice_flops));
    if (flops < 0 || (SLICES > 0 && slice_flops < 0)) begin
      $fatal(1, "scan: give +flops=N%s", SLICES > 0 ? " and +slice_flops=N" : "");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges[chain] = 0;
    end

    // Shift, then hold each clock in turn
    repeat (SHIFTS) shift(1'b1, 1'b1);
    if (REGISTER_CHAIN >= 0) begin
      repeat (HELD) shift(1'b1, 1'b0);
      repeat (HELD) shift(1'b0, 1'b1);
    end

    // Length and inversion of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      measure(chain, length, inverted);
      lengths[chain] = length < 0 ? 0 : length;
      if (length < 0) begin
        $error("scan: chain %0d: scan_out never repeats scan_in within %0d flops", chain, MAX_LENGTH);
        faults++;
        continue;
      end
      $display("scan: chain %2d  length %4d  inverted %0d", chain, length, inverted);
      if (length == 0) begin
        $error("scan: chain %0d: scan_out follows scan_in with no flop between them", chain);
        faults++;
      end
      // SDFH has only QN, so every link inverts
      if (inverted != length % 2) begin
        $error("scan: chain %0d: %0d inverting links, but the chain comes out %s",
               chain, length, inverted ? "inverted" : "upright");
        faults++;
      end
    end

    // Every scan flop of each netlist is on exactly one of its chains
    for (int slice = 0; slice < SLICES; slice++) begin
      int total;
      total = 0;
      for (int chain = slice * SLICE_CHAINS; chain < (slice + 1) * SLICE_CHAINS; chain++) begin
        total += lengths[chain];
      end
      $display("scan: chains %0d to %0d hold %0d flops, slice %0d has %0d",
               slice * SLICE_CHAINS, (slice + 1) * SLICE_CHAINS - 1, total, slice, slice_flops);
      if (total != slice_flops) begin
        $error("scan: chains of slice %0d hold %0d flops, not %0d", slice, total, slice_flops);
        faults++;
      end
    end
    begin
      int total;
      total = 0;
      for (int chain = SLICES * SLICE_CHAINS; chain < CHAINS; chain++) begin
        total += lengths[chain];
      end
      $display("scan: chains %0d to %0d hold %0d flops, the netlist has %0d",
               SLICES * SLICE_CHAINS, CHAINS - 1, total, flops);
      if (total != flops) begin
        $error("scan: own chains hold %0d flops, not %0d", total, flops);
        faults++;
      end
    end

    if (faults) begin
      $fatal(1, "scan: FAIL, %0d faults", faults);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
