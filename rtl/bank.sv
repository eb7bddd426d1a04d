// One filter bank with its queue, read-modify-write pipeline, SRAM and clock gate.
module bank
  import cancrinite_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES*WORD_WIDTH-1:0]    lane_word,
  input  logic [LANES*BIT_WIDTH-1:0]     lane_bit,
  input  logic                           clearing,
  input  logic [WORD_WIDTH-1:0]          clear_address,
  input  logic                           output_valid,
  output logic                           answer_valid,
  output logic                           answer_hit,
  output logic                           busy
);

  logic                  bank_clk;
  logic                  bank_enable;
  logic                  push0_valid;
  logic [WORD_WIDTH-1:0] push0_word;
  logic [BIT_WIDTH-1:0]  push0_bit;
  logic                  push1_valid;
  logic [WORD_WIDTH-1:0] push1_word;
  logic [BIT_WIDTH-1:0]  push1_bit;
  logic                  pop;
  logic                  head_valid;
  logic [WORD_WIDTH-1:0] head_word;
  logic [BIT_WIDTH-1:0]  head_bit;
  logic                  occupied;
  logic                  pipeline_busy;
  logic                  sram_enable;
  logic                  sram_write;
  logic [WORD_WIDTH-1:0] sram_address;
  logic [WORD_BITS-1:0]  sram_write_data;
  logic [WORD_BITS-1:0]  sram_read_data;

  // CLOCK GATE
  // The enable is sampled before the edge it opens, so it holds every flag whose
  // flop still has to change on that edge.
  assign busy = occupied || pipeline_busy;
  assign bank_enable = |lane_valid || reset || clearing || busy || output_valid;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // LANE SELECTION
  always_comb begin
    push0_valid = 1'b0;
    push0_word = lane_word[WORD_WIDTH-1:0];
    push0_bit = lane_bit[BIT_WIDTH-1:0];
    push1_valid = 1'b0;
    push1_word = lane_word[WORD_WIDTH-1:0];
    push1_bit = lane_bit[BIT_WIDTH-1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && !push0_valid) begin
        push0_valid = 1'b1;
        push0_word = lane_word[lane*WORD_WIDTH +: WORD_WIDTH];
        push0_bit = lane_bit[lane*BIT_WIDTH +: BIT_WIDTH];
      end else if (lane_valid[lane] && !push1_valid) begin
        push1_valid = 1'b1;
        push1_word = lane_word[lane*WORD_WIDTH +: WORD_WIDTH];
        push1_bit = lane_bit[lane*BIT_WIDTH +: BIT_WIDTH];
      end
    end
  end

  // A simulation can start from any state, and the reset reaches the bank
  // through three flops that it may start at any value (the synchronizer's
  // output and the crossbar's and the partition's copies), so the check waits
  // until the reset has been high on three edges in a row. The count and the
  // flag have no load in the netlist and synthesis drops them.
  logic [1:0] reset_edges = 2'd0;
  logic       armed = 1'b0;

  always_ff @(posedge bank_clk) begin
    if (!reset) begin
      assert (!armed || $countones(lane_valid) <= 2);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset) begin
      reset_edges <= 2'd0;
    end else if (reset_edges == 2'd2) begin
      armed <= 1'b1;
    end else begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // QUEUE
  bank_queue u_queue (
    .clk         (bank_clk),
    .reset       (reset),
    .push0_valid (push0_valid),
    .push0_word  (push0_word),
    .push0_bit   (push0_bit),
    .push1_valid (push1_valid),
    .push1_word  (push1_word),
    .push1_bit   (push1_bit),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .head_bit    (head_bit),
    .occupied    (occupied)
  );

  // PIPELINE
  bank_rmw u_rmw (
    .clk             (bank_clk),
    .reset           (reset),
    .clearing        (clearing),
    .clear_address   (clear_address),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_bit        (head_bit),
    .pop             (pop),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .answer_valid    (answer_valid),
    .answer_hit      (answer_hit),
    .busy            (pipeline_busy)
  );

  // SRAM
  sram_256x128 u_sram (
    .clk        (bank_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

endmodule
