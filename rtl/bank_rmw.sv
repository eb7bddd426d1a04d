// Read, test and write-back stages of one bank.
module bank_rmw
  import cancrinite_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clearing,
  input  logic [WORD_WIDTH-1:0] clear_address,
  input  logic                  head_valid,
  input  logic [WORD_WIDTH-1:0] head_word,
  input  logic [BIT_WIDTH-1:0]  head_bit,
  output logic                  pop,
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [WORD_WIDTH-1:0] sram_address,
  output logic [WORD_BITS-1:0]  sram_write_data,
  input  logic [WORD_BITS-1:0]  sram_read_data,
  output logic                  answer_valid,
  output logic                  answer_hit,
  output logic                  busy
);

  logic                  test_valid;
  logic [WORD_WIDTH-1:0] test_word;
  logic [WORD_BITS-1:0]  test_select;     // one-hot tested bit
  logic                  forward;
  logic [WORD_BITS-1:0]  tested_word;
  logic [WORD_BITS-1:0]  updated_word;
  logic                  hit;
  logic                  write_pending;
  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_BITS-1:0]  write_data;

  // SRAM PORT
  // A clear owns the port, then a pending write-back, then a read for the queue head.
  assign pop = head_valid && !write_pending && !clearing;
  assign sram_enable = clearing || write_pending || head_valid;
  assign sram_write = clearing || write_pending;

  always_comb begin
    if (clearing) begin
      sram_address = clear_address;
    end else if (write_pending) begin
      sram_address = write_word;
    end else begin
      sram_address = head_word;
    end
  end

  assign sram_write_data = clearing ? '0 : write_data;

  // STAGE R
  // A read issued on the edge that loads the write-back register misses that word in
  // the SRAM, so the match is registered here and selects the write-back data in T.
  always_ff @(posedge clk) begin
    if (reset) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= pop;
    end
    forward <= pop && test_valid && test_word == head_word;
    if (pop) begin
      test_word <= head_word;
      test_select <= WORD_BITS'(1) << head_bit;
    end
  end

  // STAGE T
  assign tested_word = forward ? write_data : sram_read_data;
  assign hit = |(tested_word & test_select);
  assign updated_word = tested_word | test_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      answer_valid <= test_valid;
      write_pending <= test_valid && !hit && !clearing;
    end
    answer_hit <= hit;
    if (test_valid) begin
      write_word <= test_word;
      write_data <= updated_word;
    end
  end

  assign busy = test_valid || write_pending || answer_valid;

endmodule
