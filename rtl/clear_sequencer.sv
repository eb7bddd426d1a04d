// Zero write of every word in the four banks of a partition.
module clear_sequencer
  import cancrinite_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  output logic                  busy,
  output logic [WORD_WIDTH-1:0] address
);

  // The address wraps back to zero after the last word, ready for the next clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      address <= '0;
    end else if (busy) begin
      address <= address + 1'b1;
      if (address == WORD_WIDTH'(WORDS - 1)) begin
        busy <= 1'b0;
      end
    end else if (start) begin
      busy <= 1'b1;
    end
  end

endmodule
