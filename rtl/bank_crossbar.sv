// Crossbar from the lane register through bank arbitration to the partition dispatch registers.
module bank_crossbar
  import cancrinite_pkg::*;
(
  input  logic                                    clk,                    // crossbar gated clock
  input  logic                                    rst_n,
  input  logic                                    candidate_valid,
  input  logic [LANES*INDEX_WIDTH-1:0]            candidate_index,
  input  logic [TAG_WIDTH-1:0]                    candidate_tag,
  output logic                                    lane_load,
  input  logic [BANKS*2-1:0]                      credit_return,
  output logic [LANES-1:0]                        grant_valid,
  output logic [LANES*BANK_WIDTH-1:0]             grant_bank,
  output logic [TAG_WIDTH-1:0]                    grant_tag,
  input  logic                                    clear_start,
  output logic [PARTITIONS*LANES-1:0]             req_valid,
  output logic [PARTITIONS*LANES*2-1:0]           req_bank,
  output logic [PARTITIONS*LANES*WORD_WIDTH-1:0]  req_word,
  output logic [PARTITIONS*LANES*BIT_WIDTH-1:0]   req_bit,
  output logic [PARTITIONS-1:0]                   partition_clear_start,
  output logic [PARTITIONS-1:0]                   partition_rst_n,
  output logic                                    clock_enable
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int LOCAL_WIDTH = $clog2(BANKS_PER_PARTITION);
  localparam int PARTITION_WIDTH = BANK_WIDTH - LOCAL_WIDTH;

  logic [BANK_WIDTH-1:0]   candidate_bank [LANES];
  logic [BANKS-1:0]        candidate_select [LANES];
  logic [WORD_WIDTH-1:0]   candidate_word [LANES];
  logic [BIT_WIDTH-1:0]    candidate_bit [LANES];
  logic [LANES-1:0]        candidate_same [LANES];

  logic [LANES-1:0]        lane_remaining_q;
  logic [BANK_WIDTH-1:0]   lane_bank_q [LANES];
  logic [BANKS-1:0]        lane_select_q [LANES];            // bank, one-hot
  logic [WORD_WIDTH-1:0]   lane_word_q [LANES];
  logic [BIT_WIDTH-1:0]    lane_bit_q [LANES];
  logic [LANES-1:0]        lane_same_q [LANES];              // bit m: lane m < l in the same bank
  logic [TAG_WIDTH-1:0]    lane_tag_q;

  logic [CREDIT_WIDTH-1:0] credit_q [BANKS];
  logic [BANKS-1:0]        credit_one;
  logic [BANKS-1:0]        credit_two;
  logic [LANES-1:0]        lane_one;
  logic [LANES-1:0]        lane_two;
  logic [LANES-1:0]        grant;
  logic [CREDIT_WIDTH-1:0] granted [BANKS];

  logic [LANES-1:0]        arb_grant_q;
  logic [BANK_WIDTH-1:0]   arb_bank_q [LANES];
  logic [WORD_WIDTH-1:0]   arb_word_q [LANES];
  logic [BIT_WIDTH-1:0]    arb_bit_q [LANES];
  logic [TAG_WIDTH-1:0]    arb_tag_q;

  logic [PARTITIONS*LANES-1:0]             dispatch;
  logic [PARTITIONS*LANES-1:0]             req_valid_q;
  logic [PARTITIONS*LANES*LOCAL_WIDTH-1:0] req_bank_q;
  logic [PARTITIONS*LANES*WORD_WIDTH-1:0]  req_word_q;
  logic [PARTITIONS*LANES*BIT_WIDTH-1:0]   req_bit_q;
  logic [PARTITIONS-1:0]                   clear_start_q;
  logic [PARTITIONS-1:0]                   partition_reset_n_q;

  // LANE DECODE
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      candidate_bank[l]   = candidate_index[l*INDEX_WIDTH +: BANK_WIDTH];
      candidate_bit[l]    = candidate_index[l*INDEX_WIDTH + BANK_WIDTH +: BIT_WIDTH];
      candidate_word[l]   = candidate_index[l*INDEX_WIDTH + BANK_WIDTH + BIT_WIDTH +: WORD_WIDTH];
      candidate_select[l] = BANKS'(1) << candidate_bank[l];
      for (int m = 0; m < LANES; m++)
        candidate_same[l][m] = (m < l) && (candidate_bank[l] == candidate_bank[m]);
    end
  end

  // LANE REGISTER
  // The next fingerprint loads on the edge that grants the last remaining lane.
  assign lane_load = (lane_remaining_q & ~grant) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_remaining_q <= '0;
    else if (lane_load)
      lane_remaining_q <= {LANES{candidate_valid}};
    else
      lane_remaining_q <= lane_remaining_q & ~grant;
  end

  always_ff @(posedge clk) begin
    if (lane_load && candidate_valid) begin
      for (int l = 0; l < LANES; l++) begin
        lane_bank_q[l]   <= candidate_bank[l];
        lane_select_q[l] <= candidate_select[l];
        lane_word_q[l]   <= candidate_word[l];
        lane_bit_q[l]    <= candidate_bit[l];
        lane_same_q[l]   <= candidate_same[l];
      end
      lane_tag_q <= candidate_tag;
    end
  end

  // ARBITER
  // Lanes of one bank see the same credit count, so the first remaining lane of a bank is
  // granted with one credit and the second with two, and a third waits. This is the lane
  // order rule without a chain from one lane's grant to the next.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_one[b] = credit_q[b] != '0;
      credit_two[b] = credit_q[b] > CREDIT_WIDTH'(1);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_one[l] = |(lane_select_q[l] & credit_one);
      lane_two[l] = |(lane_select_q[l] & credit_two);
    end
  end

  always_comb begin
    logic [1:0] earlier;
    for (int l = 0; l < LANES; l++) begin
      earlier = 2'd0;
      for (int m = 0; m < LANES; m++)
        earlier = earlier + {1'b0, lane_remaining_q[m] & lane_same_q[l][m]};
      grant[l] = lane_remaining_q[l] & (((earlier == 2'd0) & lane_one[l]) | ((earlier == 2'd1) & lane_two[l]));
    end
  end

  // CREDITS
  // A credit is taken at the grant and comes back one edge after the collector pops the entry.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = '0;
      for (int l = 0; l < LANES; l++)
        granted[b] = granted[b] + CREDIT_WIDTH'(grant[l] & lane_select_q[l][b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n)
        credit_q[b] <= CREDIT_WIDTH'(QUEUE_DEPTH);
      else
        credit_q[b] <= credit_q[b] - granted[b] + CREDIT_WIDTH'(credit_return[2*b +: 2]);
    end
  end

  // ARBITRATION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      arb_grant_q <= '0;
    else
      arb_grant_q <= grant;
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      for (int l = 0; l < LANES; l++) begin
        arb_bank_q[l] <= lane_bank_q[l];
        arb_word_q[l] <= lane_word_q[l];
        arb_bit_q[l]  <= lane_bit_q[l];
      end
      arb_tag_q <= lane_tag_q;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++)
      grant_bank[l*BANK_WIDTH +: BANK_WIDTH] = arb_bank_q[l];
  end

  assign grant_valid = arb_grant_q;
  assign grant_tag   = arb_tag_q;

  // DISPATCH REGISTERS
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int l = 0; l < LANES; l++)
        dispatch[p*LANES + l] = arb_grant_q[l] && (arb_bank_q[l][BANK_WIDTH-1 -: PARTITION_WIDTH] == PARTITION_WIDTH'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q   <= '0;
      clear_start_q <= '0;
    end else begin
      req_valid_q   <= dispatch;
      clear_start_q <= {PARTITIONS{clear_start}};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (dispatch[p*LANES + l]) begin
          req_bank_q[(p*LANES + l)*LOCAL_WIDTH +: LOCAL_WIDTH] <= arb_bank_q[l][LOCAL_WIDTH-1:0];
          req_word_q[(p*LANES + l)*WORD_WIDTH +: WORD_WIDTH]   <= arb_word_q[l];
          req_bit_q[(p*LANES + l)*BIT_WIDTH +: BIT_WIDTH]      <= arb_bit_q[l];
        end
      end
    end
  end

  // The partitions take the synchronized reset from a register beside their pins.
  always_ff @(posedge clk) begin
    partition_reset_n_q <= {PARTITIONS{rst_n}};
  end

  assign req_valid             = req_valid_q;
  assign req_bank              = req_bank_q;
  assign req_word              = req_word_q;
  assign req_bit               = req_bit_q;
  assign partition_clear_start = clear_start_q;
  assign partition_rst_n       = partition_reset_n_q;

  // CLOCK ENABLE
  // The partition reset register stays clocked until it has followed the release.
  assign clock_enable = !rst_n
                      | candidate_valid
                      | (|lane_remaining_q)
                      | (|arb_grant_q)
                      | (|req_valid_q)
                      | (|credit_return)
                      | clear_start
                      | (|clear_start_q)
                      | !(&partition_reset_n_q);

endmodule
