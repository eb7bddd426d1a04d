// Request queue of one bank with two pushes, one pop and an empty bypass.
module bank_queue
  import cancrinite_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push0_valid,
  input  logic [WORD_WIDTH-1:0] push0_word,
  input  logic [BIT_WIDTH-1:0]  push0_bit,
  input  logic                  push1_valid,
  input  logic [WORD_WIDTH-1:0] push1_word,
  input  logic [BIT_WIDTH-1:0]  push1_bit,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WORD_WIDTH-1:0] head_word,
  output logic [BIT_WIDTH-1:0]  head_bit,
  output logic                  occupied
);

  localparam int ENTRY_WIDTH = WORD_WIDTH + BIT_WIDTH;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [ENTRY_WIDTH-1:0] entries [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] following [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] push0_entry;
  logic [ENTRY_WIDTH-1:0] push1_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [COUNT_WIDTH-1:0] count;

  assign push0_entry = {push0_word, push0_bit};
  assign push1_entry = {push1_word, push1_bit};

  // HEAD AND BYPASS
  // Entry 0 is always the head, so the SRAM address sees one register or the bypass.
  assign occupied = count != '0;
  assign head_valid = occupied || push0_valid;
  assign head_entry = occupied ? entries[0] : push0_entry;
  assign head_word = head_entry[ENTRY_WIDTH-1:BIT_WIDTH];
  assign head_bit = head_entry[BIT_WIDTH-1:0];

  // COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push0_valid) + COUNT_WIDTH'(push1_valid) - COUNT_WIDTH'(pop);
    end
  end

  // ENTRIES
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      following[i] = entries[i + 1];
    end
    following[QUEUE_DEPTH - 1] = entries[QUEUE_DEPTH - 1];
  end

  // Slot i takes request number i + pop of the stored entries followed by the pushes.
  // A pop from an empty queue has taken push0 through the bypass, so only push1 is stored.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i + int'(pop) < int'(count)) begin
        if (pop) begin
          entries[i] <= following[i];
        end
      end else if (i + int'(pop) == int'(count) && push0_valid) begin
        entries[i] <= push0_entry;
      end else if (i + int'(pop) == int'(count) + 1 && push1_valid) begin
        entries[i] <= push1_entry;
      end
    end
  end

  // OVERFLOW CHECK
  // A simulation can start from any state, and the reset reaches the queue
  // through three flops that it may start at any value, as in the bank, so
  // the check waits until the reset has been high on three edges in a row.
  // The count and the flag have no load in the netlist and synthesis drops
  // them.
  logic [1:0] reset_edges = 2'd0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!armed || int'(count) + int'(push0_valid) + int'(push1_valid) - int'(pop) <= QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_edges <= 2'd0;
    end else if (reset_edges == 2'd2) begin
      armed <= 1'b1;
    end else begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

endmodule
