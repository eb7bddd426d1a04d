// In-flight store of digests and descriptors, one slot per tag.
module inflight_store
  import cancrinite_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     write_enable,
  input  logic [TAG_WIDTH-1:0]                     write_address,
  input  logic [DIGEST_WIDTH+DESCRIPTOR_WIDTH-1:0] write_data,
  input  logic                                     read_enable,
  input  logic [TAG_WIDTH-1:0]                     read_address,
  output logic [DIGEST_WIDTH+DESCRIPTOR_WIDTH-1:0] read_data
);

  localparam int SLICES = (DIGEST_WIDTH + DESCRIPTOR_WIDTH) / 64;

  // SLICES
  // Slices 0 to 3 hold the digest from its low end and slice 4 the descriptor.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*s +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*s +: 64])
    );
  end

endmodule
