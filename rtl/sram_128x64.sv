// Two-port 128 x 64 register file on one clock.
module sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Whole words are written, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
