// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset_sync_n
);

  logic meta_q;
  logic sync_q;

  // These are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign reset_sync_n = sync_q;

endmodule
