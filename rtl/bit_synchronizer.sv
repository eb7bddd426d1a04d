// Two-flop synchronizer for one level signal.
module bit_synchronizer (
  input  logic clk,
  input  logic data,
  output logic data_sync
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= data;
    sync_q <= meta_q;
  end

  assign data_sync = sync_q;

endmodule
