// Delay line of 128 beats, two 64-bit register files side by side

module lrm_sram_delay (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  for (genvar half = 0; half < 2; half++) begin : gen_half
    fakeregfile_128x64 u_ram (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*half +: 64]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*half +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
