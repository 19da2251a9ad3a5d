// Bank arbiters, index sweep and the slice's one pending insert.
// After reset every bank is written with zero words, one address a cycle.
// Then each arbiter serves its bank's request register, unless the pending
// insert targets that bank, in which case the insert is written and the probe
// is dropped. An insert's bucket is read like a probe, and the new bucket is
// built from that word a cycle after the read and becomes the pending insert.

module lrm_slice_master
  import lrm_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Request registers of the banks
  input  logic [BANKS-1:0]              request_valid,
  input  logic [BANKS-1:0][7:0]         request_bucket,

  // Insert granted by the crossbar
  input  logic                          insert_valid,
  input  logic [3:0]                    insert_bank,
  input  logic [7:0]                    insert_bucket,
  input  logic [TAG_BITS-1:0]           insert_tag,
  input  logic [LOCATION_BITS-1:0]      insert_location,

  // Word read for the insert, zero from every other bank
  input  logic [BANKS-1:0][127:0]       raw_bucket,
  input  logic [BANKS-1:0]              raw_replace_high,

  // SRAM pins
  output logic [BANKS-1:0]              probe_granted,
  output logic [BANKS-1:0]              sram_enable,
  output logic [BANKS-1:0]              sram_write,
  output logic [BANKS-1:0][7:0]         sram_address,
  output logic [127:0]                  sram_write_data,

  // Counter events
  output logic                          insert_written,
  output logic                          insert_dropped
);

  logic                          sweep_started;
  logic                          sweep_busy;
  logic [7:0]                    sweep_address;
  logic                          sweep_write;

  logic                          insert_request;
  logic                          insert_read;
  logic                          insert_raw;
  logic [3:0]                    info_bank;
  logic [7:0]                    info_bucket;
  logic [TAG_BITS-1:0]           info_tag;
  logic [LOCATION_BITS-1:0]      info_location;
  logic                          info_clk;

  logic [127:0]                  raw;
  logic                          replace_high;
  logic [63:0]                   entry_0;
  logic [63:0]                   entry_1;
  logic [63:0]                   new_entry;
  logic [127:0]                  built_bucket;

  logic                          pending_valid;
  logic [3:0]                    pending_bank;
  logic [7:0]                    pending_address;
  logic [127:0]                  pending_data;
  logic                          pending_clk;
  logic [BANKS-1:0]              insert_here;

  function automatic logic [3:0] aged(logic [3:0] age);
    return (age > 4'd1) ? age - 4'd1 : age;
  endfunction

  // Index sweep, from the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_started <= 1'b0;
      sweep_busy <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep_started <= 1'b1;
      if (sweep_write) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweep_busy <= 1'b0;
        end
      end
    end
  end

  assign sweep_write = sweep_started && sweep_busy;

  // Insert fields, held until its bucket is built. Inserts come at least 16
  // segments apart, so one copy is enough.
  lrm_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (insert_valid),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_bank <= insert_bank;
    info_bucket <= insert_bucket;
    info_tag <= insert_tag;
    info_location <= insert_location;
  end

  // Insert progress: request register, SRAM read, raw word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_request <= 1'b0;
      insert_read <= 1'b0;
      insert_raw <= 1'b0;
    end else begin
      insert_request <= insert_valid;
      insert_read <= insert_request;
      insert_raw <= insert_read;
    end
  end

  // New bucket: the entry of lower age is replaced
  always_comb begin
    raw = '0;
    replace_high = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      raw = raw | raw_bucket[bank];
      replace_high = replace_high | raw_replace_high[bank];
    end
  end

  assign entry_0 = raw[63:0];
  assign entry_1 = raw[127:64];
  assign new_entry = {info_tag, info_location, 4'd15};

  always_comb begin
    if (replace_high) begin
      built_bucket = {new_entry, entry_0[63:4], aged(entry_0[3:0])};
    end else begin
      built_bucket = {entry_1[63:4], aged(entry_1[3:0]), new_entry};
    end
  end

  // Pending insert. Its valid bit stays on the ungated clock next to the
  // arbiters, where a wait count can join it later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= insert_raw;
    end
  end

  lrm_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (insert_raw | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_bank <= info_bank;
    pending_address <= info_bucket;
  end

  // The word is cleared by reset because the sweep writes it to every bank
  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_data <= '0;
    end else begin
      pending_data <= built_bucket;
    end
  end

  // Arbiters: sweep, then the pending insert, then the probe
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      insert_here[bank] = pending_valid && pending_bank == 4'(bank);
      probe_granted[bank] = request_valid[bank] && !insert_here[bank] && !sweep_write;
      sram_enable[bank] = sweep_write || insert_here[bank] || request_valid[bank];
      sram_write[bank] = sweep_write || insert_here[bank];
      if (sweep_write) begin
        sram_address[bank] = sweep_address;
      end else if (insert_here[bank]) begin
        sram_address[bank] = pending_address;
      end else begin
        sram_address[bank] = request_bucket[bank];
      end
    end
  end

  assign sram_write_data = pending_data;

  // Counter events
  assign insert_written = pending_valid;
  assign insert_dropped = (insert_here & request_valid) != '0;

endmodule
