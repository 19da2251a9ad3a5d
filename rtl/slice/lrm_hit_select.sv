// Slice hit port: the hit of the lowest lane among the 16 bank hit registers.
// Each bank's lane is decoded into a one-hot and a below-mask, so a bank wins
// when no other hit has a lower lane, without a chain of comparisons.

module lrm_hit_select
  import lrm_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [BANKS-1:0]                    bank_hit_valid,
  input  logic [BANKS-1:0][3:0]               bank_hit_lane,
  input  logic [BANKS-1:0][LOCATION_BITS-1:0] bank_hit_location,

  output logic                                hit_valid,
  output logic [3:0]                          hit_lane,
  output logic [LOCATION_BITS-1:0]            hit_location,

  // Counter events
  output logic [4:0]                          hit_count,
  output logic [4:0]                          hit_drop_count
);

  logic [15:0]                     lanes_hit;
  logic [BANKS-1:0]                winner;
  logic [3:0]                      lane_selected;
  logic [LOCATION_BITS-1:0]        location_selected;
  logic                            any_hit;
  logic                            port_clk;

  // Lanes that hit in some bank
  always_comb begin
    lanes_hit = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < 16; lane++) begin
        lanes_hit[lane] = lanes_hit[lane] | (bank_hit_valid[bank] && bank_hit_lane[bank] == 4'(lane));
      end
    end
  end

  // A bank wins when no lower lane hit
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [15:0] below;
      for (int lane = 0; lane < 16; lane++) begin
        below[lane] = 4'(lane) < bank_hit_lane[bank];
      end
      winner[bank] = bank_hit_valid[bank] && (lanes_hit & below) == '0;
    end
  end

  always_comb begin
    lane_selected = '0;
    location_selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_selected = lane_selected | (bank_hit_lane[bank] & {4{winner[bank]}});
      location_selected = location_selected | (bank_hit_location[bank] & {LOCATION_BITS{winner[bank]}});
    end
  end

  assign any_hit = bank_hit_valid != '0;

  // Hit port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= any_hit;
    end
  end

  lrm_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (any_hit),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    hit_lane <= lane_selected;
    hit_location <= location_selected;
  end

  // Counter events
  lrm_event_count #(
    .WIDTH (BANKS)
  ) u_hit_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (bank_hit_valid),
    .count  (hit_count)
  );

  lrm_event_count #(
    .WIDTH      (BANKS),
    .EXCEPT_ONE (1'b1)
  ) u_hit_drop_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (bank_hit_valid),
    .count  (hit_drop_count)
  );

endmodule
