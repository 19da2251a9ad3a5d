// Reset of the top's netlist from an unknown state, in four-state simulation

`timescale 1ps / 1ps

module xprop_tb;

  localparam int CORE_PERIOD = 714;
  localparam int REGISTER_PERIOD = 10000;

  // Both resets are held for eight register-port cycles, twice the minimum.
  localparam int RESET_TIME = 8 * REGISTER_PERIOD;

  // The sweep keeps in_ready low for 256 cycles, and the interface gives its
  // first high cycle between 258 and 272 cycles after the first edge that
  // sees rst_n high.
  localparam int READY_EARLIEST = 258;
  localparam int READY_LATEST = 272;
  localparam int CYCLES_AFTER = 300;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_ready;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [47:0]  scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  lrm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_data   ('0),
    .in_ready  (in_ready),
    .rec_ready (1'b1),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  int faults = 0;
  int reset_samples = 0;
  int core_edges = 0;
  int ready_cycle = -1;
  bit released = 1'b0;

  task automatic fault(string text);
    if (faults < 20) begin
      $error("xprop: %s", text);
    end
    faults++;
  endtask

  // Core edges from the first one that sees rst_n high
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_edges++;
    end
  end

  // Control outputs, sampled in the middle of every core cycle
  always @(negedge clk) begin
    if (!released) begin
      if (in_ready !== 1'b0 || rec_valid !== 1'b0 || reg_ack !== 1'b0) begin
        fault($sformatf("in reset at %0t ps: in_ready %b, rec_valid %b, reg_ack %b",
                        $time, in_ready, rec_valid, reg_ack));
      end
      reset_samples++;
    end else begin
      if ($isunknown({in_ready, rec_valid, reg_ack})) begin
        fault($sformatf("%0d cycles after reset: in_ready %b, rec_valid %b, reg_ack %b",
                        core_edges, in_ready, rec_valid, reg_ack));
      end
      if (rec_valid !== 1'b0) begin
        fault($sformatf("rec_valid high %0d cycles after reset with no input", core_edges));
      end
      if (reg_ack !== 1'b0) begin
        fault($sformatf("reg_ack high %0d cycles after reset with no request", core_edges));
      end
      if (in_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_edges - 1;
      end
      if (in_ready !== 1'b1 && ready_cycle >= 0) begin
        fault($sformatf("in_ready fell again %0d cycles after reset", core_edges));
      end
    end
  end

  initial begin
    // Both resets are asserted at once and released between clock edges.
    #(RESET_TIME + CORE_PERIOD / 4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    $display("xprop: resets released at %0t ps after %0d samples in reset", $time, reset_samples);

    wait (core_edges == CYCLES_AFTER);
    @(negedge clk);

    if (ready_cycle < 0) begin
      fault($sformatf("in_ready still low %0d cycles after reset", CYCLES_AFTER));
    end else begin
      $display("xprop: in_ready rose %0d cycles after the first edge with rst_n high", ready_cycle);
      if (ready_cycle < READY_EARLIEST || ready_cycle > READY_LATEST) begin
        fault($sformatf("in_ready rose after %0d cycles, not %0d to %0d",
                        ready_cycle, READY_EARLIEST, READY_LATEST));
      end
    end

    // Data outputs may stay unknown until they carry a transfer.
    $display("xprop: unknown bits at the end: rec_data %0d, reg_rdata %0d, scan_out %0d",
             $countbits(rec_data, 1'bx, 1'bz), $countbits(reg_rdata, 1'bx, 1'bz),
             $countbits(scan_out, 1'bx, 1'bz));

    if (faults) begin
      $fatal(1, "xprop: FAIL, %0d faults", faults);
    end
    $display("xprop: PASS, in_ready, rec_valid and reg_ack known and at their reset values");
    $finish;
  end

endmodule
