// Register port of lrm_top across a register-port reset while an access
// that the core has seen waits for the sweep.
//
// The interface specification, section "Resets of one domain", gives the
// outcome: a register-port reset alone leaves an access that the core has
// seen to be performed exactly once, with no acknowledge, and the port takes
// no new request until that access has been performed. An access made while
// the core is sweeping waits and is performed when the sweep ends, and an
// access that starts in the first cycle in which the port is ready after a
// reset is performed and acknowledged normally.
//
// Each trial holds a write of IDLE_LIMIT over a core reset: the write is
// raised while rst_n is low, seen by the core, and left waiting for the
// sweep after rst_n rises. A register-port reset alone then ends its
// handshake. In the first cycle in which the port is ready again, still
// within the sweep, the host raises a read of IDLE_LIMIT (trial "read"), a
// write of IDLE_LIMIT (trial "write") or nothing (trial "idle"). The read
// must be acknowledged after the sweep with the held write's value, the
// write must be performed after the held one, and in every trial reg_ack
// may rise only while the host's request is high.
//
// Everything is seen at the ports. Inputs change a quarter period after
// their clock's edge and outputs are sampled just before it. clk takes its
// period from +period_ns, and reg_clk runs at 10 ns with its phase from
// +reg_phase_ns (default 3.3). The run ends with BENCH PASS or BENCH FAIL.

`timescale 1ns/1ps

module lrm_reg_port_tb;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_IDLE_LIMIT = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4D10;
  localparam int REG_TIMEOUT = 400;
  localparam int SWEEP_LAST = 272;

  real          period_ns;
  real          reg_phase_ns;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         in_ready;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [47:0]  scan_out;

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
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  int           errors = 0;
  bit           monitoring = 1'b0;

  // Core side, seen at the ports
  longint       core_cycle = 0;
  longint       release_cycle = 0;
  bit           core_in_reset = 1'b1;
  bit           sweeping = 1'b0;
  realtime      ready_time = 0;
  event         core_drive_point;

  // Register side
  longint       reg_cycle = 0;
  bit           sampled_ack = 1'b0;
  logic [31:0]  sampled_rdata = '0;
  bit           acked = 1'b0;
  logic [31:0]  acked_rdata = '0;
  realtime      acked_time = 0;
  event         reg_drive_point;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------
  // Clocks, with the drive point a quarter period after each rising edge
  // and the sample point just before it

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) reg_phase_ns = 3.3;
    fork
      core_clock();
      reg_clock();
    join_none
  end

  task automatic core_clock();
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      core_cycle++;
      #(period_ns / 4.0);
      -> core_drive_point;
      #(period_ns / 4.0);
      clk = 1'b0;
      #(period_ns / 2.0 - 0.04);
      core_sample();
      #(0.04);
    end
  endtask

  task automatic reg_clock();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      reg_cycle++;
      #(2.5);
      -> reg_drive_point;
      #(2.5);
      reg_clk = 1'b0;
      #(4.6);
      reg_sample();
      #(0.4);
    end
  endtask

  // in_ready stays low through the core reset and the sweep
  function automatic void core_sample();
    if (!rst_n) begin
      core_in_reset = 1'b1;
      sweeping = 1'b0;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      sweeping = 1'b1;
      release_cycle = core_cycle;
    end
    if (monitoring && $isunknown(in_ready)) fail("in_ready is unknown");
    if (sweeping && in_ready === 1'b1) begin
      sweeping = 1'b0;
      ready_time = $realtime;
    end
    if (sweeping && core_cycle - release_cycle > SWEEP_LAST + 2)
      fail($sformatf("in_ready still low %0d cycles after rst_n rose", core_cycle - release_cycle));
  endfunction

  // reg_ack rises only while the host's request is high, falls only after
  // the request has fallen, and reg_rdata holds while reg_ack is high
  function automatic void reg_sample();
    logic ack;
    ack = reg_ack;
    if (monitoring) begin
      if ($isunknown(ack)) fail("reg_ack is unknown");
      if (!reg_rst_n && ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");
      if (ack === 1'b1 && !sampled_ack && !reg_req) fail("reg_ack rose without a request");
      if (ack === 1'b0 && sampled_ack && reg_req && reg_rst_n) fail("reg_ack fell while reg_req was high");
      if (ack === 1'b1 && sampled_ack && !reg_we && reg_rdata !== sampled_rdata)
        fail("reg_rdata changed while reg_ack was high");
    end
    if (ack === 1'b1 && !sampled_ack && reg_req && !acked) begin
      acked = 1'b1;
      acked_rdata = reg_rdata;
      acked_time = $realtime;
    end
    sampled_ack = (ack === 1'b1);
    sampled_rdata = reg_rdata;
  endfunction

  // ---------------------------------------------------------------
  // Host

  task automatic raise(input bit we, input logic [15:0] address, input logic [31:0] data);
    @(reg_drive_point);
    acked = 1'b0;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // Waits for the acknowledge, lowers the request and waits for reg_ack low
  task automatic complete(input string what, output logic [31:0] value, output realtime ack_time);
    int waited;
    waited = 0;
    while (!acked) begin
      @(reg_drive_point);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("%s got no acknowledge", what));
        reg_req = 1'b0;
        value = 'x;
        ack_time = $realtime;
        return;
      end
    end
    value = acked_rdata;
    ack_time = acked_time;
    @(reg_drive_point);
    reg_req = 1'b0;
    waited = 0;
    while (sampled_ack) begin
      @(reg_drive_point);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after %s", what));
        return;
      end
    end
  endtask

  task automatic access(input bit we, input logic [15:0] address, input logic [31:0] data,
                        input string what, output logic [31:0] value);
    realtime ack_time;
    raise(we, address, data);
    complete(what, value, ack_time);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, what, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", what, value & mask, expected & mask));
  endtask

  // A register-port reset alone, held for low_cycles reg_clk cycles. The
  // host lowers its request with it and waits until the port is ready.
  task automatic port_reset(int low_cycles);
    @(reg_drive_point);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(0.001);
    if (reg_ack !== 1'b0) fail("reg_ack did not fall at once with reg_rst_n");
    repeat (low_cycles) @(reg_drive_point);
    reg_rst_n = 1'b1;
    repeat (3) @(reg_drive_point);
  endtask

  // ---------------------------------------------------------------
  // Trials

  // kind 0: a read behind the held write, 1: a write, 2: no access
  task automatic held_write_trial(int kind, logic [31:0] held, logic [31:0] written);
    string       name;
    logic [31:0] value;
    realtime     ack_time;
    name = (kind == 0) ? "read" : (kind == 1) ? "write" : "idle";

    // the write, raised during a core reset and seen by the core
    @(core_drive_point);
    rst_n = 1'b0;
    #(0.001);
    if (in_ready !== 1'b0 || rec_valid !== 1'b0) fail("in_ready or rec_valid did not fall at once with rst_n");
    raise(1'b1, ADDRESS_IDLE_LIMIT, held);
    repeat (2) @(reg_drive_point);
    if (acked) fail($sformatf("trial %s: the write was acknowledged during the core reset", name));

    // rst_n released, and the port reset alone once the core is out of reset
    @(core_drive_point);
    rst_n = 1'b1;
    repeat (8) @(core_drive_point);
    port_reset(4);

    // the access behind it, in the first cycle in which the port is ready
    if (kind != 2) begin
      raise(kind == 1, ADDRESS_IDLE_LIMIT, (kind == 1) ? written : 32'd0);
      @(reg_drive_point);
      #(3.0);
      if (!sweeping) fail($sformatf("trial %s: the sweep ended before the access behind the held write reached the core", name));
      $display("trial %s: the access behind the held write reached the core %0d core cycles after rst_n rose",
               name, core_cycle - release_cycle);
      complete($sformatf("the %s behind a held write", name), value, ack_time);
      if (ack_time < ready_time || sweeping)
        fail($sformatf("trial %s: the access behind the held write was acknowledged before the sweep ended", name));
      if (kind == 0 && value !== held)
        fail($sformatf("trial read: IDLE_LIMIT read behind a write held over a register-port reset gives %0d, expected the held write's %0d",
                       value, held));
    end else begin
      repeat (SWEEP_LAST + 100) @(core_drive_point);
      if (sweeping) fail("trial idle: the sweep did not end");
      repeat (4) @(reg_drive_point);
    end

    // what the core holds afterwards
    expect_register(ADDRESS_IDLE_LIMIT, (kind == 1) ? written : held, 32'h0000_FFFF,
                    $sformatf("trial %s: IDLE_LIMIT afterwards", name));
  endtask

  initial begin
    logic [31:0] value;
    #(0.1);
    // power-on: both resets low for eight cycles of reg_clk
    repeat (8) @(reg_drive_point);
    monitoring = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(reg_drive_point);
    @(core_drive_point);
    rst_n = 1'b1;
    while (core_in_reset || sweeping) @(core_drive_point);

    // the port at work
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    access(1'b1, ADDRESS_IDLE_LIMIT, 32'd100, "write of IDLE_LIMIT", value);
    expect_register(ADDRESS_IDLE_LIMIT, 32'd100, 32'h0000_FFFF, "IDLE_LIMIT after its write");

    held_write_trial(0, 32'd400, 32'd0);
    held_write_trial(1, 32'd401, 32'd501);
    held_write_trial(2, 32'd402, 32'd0);

    // the port after the trials
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the trials");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(30000.0);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
