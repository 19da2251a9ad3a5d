// Register port and top registers. A four-phase request on reg_clk is brought
// into clk through a synchronizer, copied into clk registers when the core
// sees it, performed once the core is out of reset and sweep, and answered
// through a second synchronizer. The core half of the handshake is reset by
// reg_rst_n brought into clk, never by the core reset, and slice registers are
// reached over the slices' register bus.

module lrm_regs
  import lrm_pkg::*;
(
  // Register port
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       test_mode,
  input  logic                       reg_req,
  input  logic                       reg_we,
  // Bits 1 and 0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // Core
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       core_ready,

  // Configuration
  output logic                       verify_enable,
  output logic [15:0]                idle_limit,
  output logic                       start_write_low,
  output logic                       start_write_high,
  output logic [31:0]                start_write_data,
  input  logic [BEAT_BITS-1:0]       next_beat,

  // Status
  input  logic                       engine_busy,
  input  logic                       record_waiting,

  // Counter events
  input  logic                       beat_event,
  input  logic                       candidate_event,
  input  logic                       match_event,
  input  logic [14:0]                match_length,
  input  logic                       window_event,
  input  logic [1:0]                 hit_drop_count,
  input  logic                       folded_event,

  // Slice register bus
  output logic [SLICES-1:0]          csr_valid,
  output logic                       csr_write,
  output logic [7:0]                 csr_addr,
  output logic [31:0]                csr_wdata,
  input  logic [SLICES-1:0]          csr_ready,
  input  logic [SLICES*32-1:0]       csr_rdata
);

  localparam logic [31:0] ID_VALUE = {24'h4C524D, 8'(LANES)};

  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_CONTROL = 14'h0001;
  localparam logic [13:0] ADDRESS_IDLE_LIMIT = 14'h0002;
  localparam logic [13:0] ADDRESS_STATUS = 14'h0003;
  localparam logic [13:0] ADDRESS_START_LOW = 14'h0004;
  localparam logic [13:0] ADDRESS_START_HIGH = 14'h0005;
  localparam logic [13:0] ADDRESS_BEATS = 14'h0008;
  localparam logic [13:0] ADDRESS_CANDIDATES = 14'h0009;
  localparam logic [13:0] ADDRESS_MATCHES = 14'h000A;
  localparam logic [13:0] ADDRESS_MATCH_BYTES = 14'h000B;
  localparam logic [13:0] ADDRESS_HIT_DROPS = 14'h000C;
  localparam logic [13:0] ADDRESS_FOLDED = 14'h000D;
  localparam logic [13:0] ADDRESS_VERIFY_FAILS = 14'h000E;

  // Register-port domain
  logic         port_rst_n;
  logic         port_armed;
  logic         request;
  logic         port_we;
  logic [15:2]  port_addr;
  logic [31:0]  port_wdata;
  logic         ack_seen;
  logic         ack_q;

  // Core half of the handshake
  logic         handshake_rst_n;
  logic         request_seen;
  logic         ack_flag;
  logic         pending;
  logic         pending_ack;
  logic         pending_we;
  logic [15:2]  pending_addr;
  logic [31:0]  pending_wdata;
  logic         slice_busy;
  logic [31:0]  read_hold;
  logic         capture;
  logic         perform;
  logic         slice_access;
  logic [1:0]   slice_index;
  logic         slice_done;
  logic         top_access;
  logic         finish;

  // Top registers
  logic [31:0]  beats_count;
  logic [31:0]  candidates_count;
  logic [31:0]  matches_count;
  logic [31:0]  match_bytes_count;
  logic [31:0]  hit_drops_count;
  logic [31:0]  folded_count;
  logic [31:0]  verify_fails_count;
  logic [31:0]  top_read_data;
  logic         write_strobe;

  function automatic logic [31:0] count_next(
    input logic [31:0]  value,
    input logic         write_here,
    input logic [31:0]  write_value,
    input logic [31:0]  increment
  );
    return write_here ? write_value : value + increment;
  endfunction

  // Register-port resets
  lrm_reset_sync u_port_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_rst_n)
  );

  lrm_reset_sync u_handshake_reset (
    .clk         (clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (handshake_rst_n)
  );

  // Port registers. The host holds the access fields while reg_req is high.
  // A request still high from before a port reset is taken only after it
  // has been low once, so an access acknowledged before the reset is never
  // performed again.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      port_armed <= 1'b0;
      request <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!reg_req) begin
        port_armed <= 1'b1;
      end
      request <= reg_req && port_armed;
      ack_q <= ack_seen;
      if (ack_seen && !ack_q) begin
        reg_rdata <= read_hold;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    port_we <= reg_we;
    port_addr <= reg_addr[15:2];
    port_wdata <= reg_wdata;
  end

  assign reg_ack = ack_q;

  lrm_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_flag),
    .data_out (ack_seen)
  );

  lrm_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Core half. The seen access survives either reset alone and is dropped
  // only when both are asserted together.
  assign capture = handshake_rst_n && request_seen && !ack_flag && !pending;
  assign slice_access = pending_addr[15:10] == 6'b000100;
  assign slice_index = pending_addr[9:8];
  assign top_access = pending_addr[15:12] == 4'h0;
  assign perform = pending && core_rst_n && core_ready && !slice_busy;
  assign slice_done = slice_busy && |(csr_ready & csr_valid);
  assign finish = (perform && !slice_access) || (slice_done && core_rst_n);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_flag <= 1'b0;
      pending_ack <= 1'b0;
    end else begin
      if (capture) begin
        pending_ack <= 1'b1;
      end else if (finish) begin
        pending_ack <= 1'b0;
      end
      if (finish) begin
        ack_flag <= pending_ack;
      end else if (!request_seen) begin
        ack_flag <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n && !core_rst_n) begin
      pending <= 1'b0;
      slice_busy <= 1'b0;
      csr_valid <= '0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
        pending_we <= port_we;
        pending_addr <= port_addr;
        pending_wdata <= port_wdata;
      end else if (finish) begin
        pending <= 1'b0;
      end

      // Slice access, repeated after the sweep if a core reset cuts it off
      if (!core_rst_n) begin
        slice_busy <= 1'b0;
        csr_valid <= '0;
      end else if (perform && slice_access) begin
        slice_busy <= 1'b1;
        for (int slice = 0; slice < SLICES; slice++) begin
          csr_valid[slice] <= slice_index == 2'(slice);
        end
        csr_write <= pending_we;
        csr_addr <= {pending_addr[7:2], 2'b00};
        csr_wdata <= pending_wdata;
      end else if (slice_done) begin
        slice_busy <= 1'b0;
        csr_valid <= '0;
      end
    end
  end

  // Read data, held for the port while ack_flag is high
  always_ff @(posedge clk) begin
    if (perform && !slice_access) begin
      read_hold <= (top_access && !pending_we) ? top_read_data : '0;
    end else if (slice_done) begin
      read_hold <= csr_rdata[32*slice_index +: 32];
    end
  end

  // Top register read
  always_comb begin
    top_read_data = '0;
    case (pending_addr[15:2])
      ADDRESS_ID: top_read_data = ID_VALUE;
      ADDRESS_CONTROL: top_read_data = {31'd0, verify_enable};
      ADDRESS_IDLE_LIMIT: top_read_data = {16'd0, idle_limit};
      ADDRESS_STATUS: top_read_data = {30'd0, record_waiting, engine_busy};
      ADDRESS_START_LOW: top_read_data = next_beat[31:0];
      ADDRESS_START_HIGH: top_read_data = {{(64-BEAT_BITS){1'b0}}, next_beat[BEAT_BITS-1:32]};
      ADDRESS_BEATS: top_read_data = beats_count;
      ADDRESS_CANDIDATES: top_read_data = candidates_count;
      ADDRESS_MATCHES: top_read_data = matches_count;
      ADDRESS_MATCH_BYTES: top_read_data = match_bytes_count;
      ADDRESS_HIT_DROPS: top_read_data = hit_drops_count;
      ADDRESS_FOLDED: top_read_data = folded_count;
      ADDRESS_VERIFY_FAILS: top_read_data = verify_fails_count;
      default: top_read_data = '0;
    endcase
  end

  // Top register write
  assign write_strobe = perform && !slice_access && top_access && pending_we;
  assign start_write_low = write_strobe && pending_addr[15:2] == ADDRESS_START_LOW;
  assign start_write_high = write_strobe && pending_addr[15:2] == ADDRESS_START_HIGH;
  assign start_write_data = pending_wdata;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      verify_enable <= 1'b1;
      idle_limit <= 16'd64;
    end else if (write_strobe) begin
      if (pending_addr[15:2] == ADDRESS_CONTROL) begin
        verify_enable <= pending_wdata[0];
      end
      if (pending_addr[15:2] == ADDRESS_IDLE_LIMIT) begin
        idle_limit <= pending_wdata[15:0];
      end
    end
  end

  // Counters. A write in the cycle of an event wins over the event.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beats_count <= '0;
      candidates_count <= '0;
      matches_count <= '0;
      match_bytes_count <= '0;
      hit_drops_count <= '0;
      folded_count <= '0;
      verify_fails_count <= '0;
    end else begin
      beats_count <= count_next(beats_count, write_strobe && pending_addr[15:2] == ADDRESS_BEATS,
                                pending_wdata, {31'd0, beat_event});
      candidates_count <= count_next(candidates_count, write_strobe && pending_addr[15:2] == ADDRESS_CANDIDATES,
                                     pending_wdata, {31'd0, candidate_event});
      matches_count <= count_next(matches_count, write_strobe && pending_addr[15:2] == ADDRESS_MATCHES,
                                  pending_wdata, {31'd0, match_event});
      match_bytes_count <= count_next(match_bytes_count, write_strobe && pending_addr[15:2] == ADDRESS_MATCH_BYTES,
                                      pending_wdata, match_event ? {17'd0, match_length} : 32'd0);
      hit_drops_count <= count_next(hit_drops_count, write_strobe && pending_addr[15:2] == ADDRESS_HIT_DROPS,
                                    pending_wdata, {30'd0, hit_drop_count});
      folded_count <= count_next(folded_count, write_strobe && pending_addr[15:2] == ADDRESS_FOLDED,
                                 pending_wdata, {31'd0, folded_event});
      verify_fails_count <= count_next(verify_fails_count, write_strobe && pending_addr[15:2] == ADDRESS_VERIFY_FAILS,
                                       pending_wdata, {31'd0, window_event});
    end
  end

endmodule
