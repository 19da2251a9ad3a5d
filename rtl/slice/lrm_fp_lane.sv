// Rolling Rabin fingerprint of one lane, advanced by LANES bytes a segment.
// The next state is M*fp xor A*entering xor B*leaving over GF(2), where M
// multiplies by x^(8*LANES) and A weighs each entering byte by its distance
// from the window's end, all modulo the field polynomial. The leaving bytes
// are the bytes that entered 64 bytes earlier, so B*leaving is taken as x^512
// times the A*entering term of that segment, which the lane keeps for the
// purpose. The matrices are built at elaboration, every bit is a balanced XOR
// tree, and only M*fp lies on the loop, which closes in a single cycle.

module lrm_fp_lane
  import lrm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Window of this lane, newest byte in the top byte
  input  logic                 advance,
  input  logic [8*LANES-1:0]   entering_window,

  output logic [FP_BITS-1:0]   fingerprint
);

  localparam int STEP_BITS = 8 * LANES;
  localparam int DELAY = 64 / LANES;

  function automatic logic [63:0] times_x(logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? FP_POLY : 64'd0);
  endfunction

  // Residue of x^exponent
  function automatic logic [63:0] x_power(int exponent);
    logic [63:0] power;
    power = 64'd1;
    for (int step = 0; step < exponent; step++) begin
      power = times_x(power);
    end
    return power;
  endfunction

  // Product of a residue and x^exponent: column t is x^(exponent + t)
  function automatic logic [63:0][63:0] product_matrix(int exponent);
    logic [63:0][63:0] matrix;
    logic [63:0]       power;
    power = x_power(exponent);
    for (int column = 0; column < 64; column++) begin
      for (int row = 0; row < 64; row++) begin
        matrix[row][column] = power[row];
      end
      power = times_x(power);
    end
    return matrix;
  endfunction

  // Entering bytes by distance: column n is x^n
  function automatic logic [63:0][STEP_BITS-1:0] entering_matrix();
    logic [63:0][STEP_BITS-1:0] matrix;
    logic [63:0]                power;
    power = 64'd1;
    for (int column = 0; column < STEP_BITS; column++) begin
      for (int row = 0; row < 64; row++) begin
        matrix[row][column] = power[row];
      end
      power = times_x(power);
    end
    return matrix;
  endfunction

  localparam logic [63:0][63:0]        STEP_MATRIX = product_matrix(STEP_BITS);
  localparam logic [63:0][63:0]        LEAVING_MATRIX = product_matrix(8 * 64);
  localparam logic [63:0][STEP_BITS-1:0] ENTERING_MATRIX = entering_matrix();

  logic [STEP_BITS-1:0] entering;
  logic [63:0]          entered_term;
  logic [63:0]          leaving_next;
  logic [63:0]          state;
  logic [63:0]          state_next;
  logic [DELAY-1:1][63:0] entered;
  logic [63:0]          leaving_term;
  logic                 state_clk;

  // Bytes by distance from the window's end
  always_comb begin
    for (int distance = 0; distance < LANES; distance++) begin
      entering[8*distance +: 8] = entering_window[8*(LANES-1-distance) +: 8];
    end
  end

  // XOR trees
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      entered_term[row] = ^(entering & ENTERING_MATRIX[row]);
      leaving_next[row] = ^(entered[DELAY-1] & LEAVING_MATRIX[row]);
      state_next[row] = ^(state & STEP_MATRIX[row]) ^ entered_term[row] ^ leaving_term[row];
    end
  end

  // State and the terms of the last 64 bytes, advanced only on a segment.
  // Reset clears them together, as if zero bytes preceded the stream.
  lrm_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (advance | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= '0;
      leaving_term <= '0;
      for (int index = 1; index < DELAY; index++) begin
        entered[index] <= '0;
      end
    end else begin
      state <= state_next;
      leaving_term <= leaving_next;
      entered[1] <= entered_term;
      for (int index = 2; index < DELAY; index++) begin
        entered[index] <= entered[index-1];
      end
    end
  end

  assign fingerprint = state[FP_BITS-1:0];

endmodule
