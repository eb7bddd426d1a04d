// Return FIFOs per bank and in-order retire of the oldest tag.
module collector
  import cancrinite_pkg::*;
(
  input  logic                          clk,                    // collector gated clock
  input  logic                          rst_n,
  input  logic [LANES-1:0]              grant_valid,
  input  logic [LANES*BANK_WIDTH-1:0]   grant_bank,
  input  logic [TAG_WIDTH-1:0]          grant_tag,
  input  logic [BANKS-1:0]              answer_valid,
  input  logic [BANKS-1:0]              answer_hit,
  input  logic                          transfer,
  output logic                          read_enable,
  output logic [TAG_WIDTH-1:0]          read_address,
  output logic                          retired,
  output logic                          duplicate,
  output logic [BANKS*2-1:0]            credit_return,
  output logic                          clock_enable
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int EGRESS_SLOTS = 3;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t advance(input pointer_t pointer, input logic [1:0] step);
    logic [POINTER_WIDTH:0] sum;
    sum = {1'b0, pointer} + {{(POINTER_WIDTH-1){1'b0}}, step};
    if (sum >= (POINTER_WIDTH+1)'(QUEUE_DEPTH))
      sum = sum - (POINTER_WIDTH+1)'(QUEUE_DEPTH);
    return sum[POINTER_WIDTH-1:0];
  endfunction

  logic [BANKS-1:0]                   answer_valid_q;
  logic [BANKS-1:0]                   answer_hit_q;

  logic [QUEUE_DEPTH-1:0]             entry_hit_q [BANKS];
  logic [TAG_WIDTH-1:0]               entry_tag_q [BANKS][QUEUE_DEPTH];
  logic [LANE_WIDTH-1:0]              entry_lane_q [BANKS][QUEUE_DEPTH];
  pointer_t                           write_q [BANKS];
  pointer_t                           mark_q [BANKS];
  pointer_t                           read_q [BANKS];
  pointer_t                           read_next_q [BANKS];      // always read_q + 1
  logic [COUNT_WIDTH-1:0]             held_q [BANKS];           // entries pushed, not popped
  logic [COUNT_WIDTH-1:0]             answered_q [BANKS];       // entries marked, not popped

  logic [1:0]                         push_count [BANKS];
  logic [LANE_WIDTH-1:0]              push_first_lane [BANKS];
  logic [LANE_WIDTH-1:0]              push_second_lane [BANKS];
  logic [BANKS-1:0]                   mark;
  logic [BANKS-1:0]                   pop_first;
  logic [BANKS-1:0]                   pop_second;
  logic [1:0]                         pop_count [BANKS];
  logic [TAG_WIDTH-1:0]               head_tag_q [BANKS];       // entry at read_q
  logic [LANE_WIDTH-1:0]              head_lane_q [BANKS];
  logic [BANKS-1:0]                   head_hit_q;
  logic [TAG_WIDTH-1:0]               second_tag_q [BANKS];     // entry at read_next_q
  logic [LANE_WIDTH-1:0]              second_lane_q [BANKS];
  logic [BANKS-1:0]                   second_hit_q;
  logic [TAG_WIDTH-1:0]               ahead_tag [BANKS][4];     // entry at read_q + k after this edge
  logic [LANE_WIDTH-1:0]              ahead_lane [BANKS][4];
  logic [3:0]                         ahead_hit [BANKS];
  logic [LANES-1:0]                   popped_lanes;
  logic                               popped_hits;
  logic                               slot_free;
  logic                               retire;

  logic [TAG_WIDTH-1:0]               oldest_q;
  logic [LANES-1:0]                   lanes_done_q;
  logic                               running_and_q;
  logic [1:0]                         slots_q;
  logic                               retired_q;
  logic                               duplicate_q;
  logic [BANKS*2-1:0]                 credit_return_q;
  logic                               entries_held;

  // ANSWER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      answer_valid_q <= '0;
    else
      answer_valid_q <= answer_valid;
  end

  always_ff @(posedge clk) begin
    answer_hit_q <= answer_hit;
  end

  // PUSH
  // All lanes in the arbitration register belong to one fingerprint. A bank takes one or
  // two of them, in lane order, and each entry keeps its lane number.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_count[b]       = 2'd0;
      push_first_lane[b]  = '0;
      push_second_lane[b] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (grant_valid[l] && (grant_bank[l*BANK_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(b))) begin
          push_second_lane[b] = push_first_lane[b];
          push_first_lane[b]  = LANE_WIDTH'(l);
        end
      end
      for (int l = 0; l < LANES; l++)
        push_count[b] = push_count[b] + {1'b0, grant_valid[l] && (grant_bank[l*BANK_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(b))};
    end
  end

  // MARK
  // Entries are marked and popped in order, so two counters per FIFO replace per-entry
  // valid and answered bits. An answer with no entry left to mark is dropped, which covers
  // the edges where the partitions leave reset after the collector.
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      mark[b] = answer_valid_q[b] & (held_q[b] != answered_q[b]);
  end

  // POP
  // Up to two answered entries of the oldest tag leave each FIFO in a cycle. Nothing pops
  // while the egress has no slot for the store read.
  assign slot_free = (slots_q != 2'(EGRESS_SLOTS)) | transfer;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pop_first[b]  = slot_free
                    & (answered_q[b] != '0)
                    & (head_tag_q[b] == oldest_q);
      pop_second[b] = pop_first[b]
                    & (answered_q[b] > COUNT_WIDTH'(1))
                    & (second_tag_q[b] == oldest_q);
      pop_count[b]  = {pop_second[b], pop_first[b] & !pop_second[b]};
    end
  end

  // RETIRE
  // The tag retires once each of its four lanes has been popped. Entries carry their lane
  // number so that this is an OR tree, because a count over 16 banks would put an adder
  // tree in the retire loop.
  always_comb begin
    popped_lanes = '0;
    popped_hits  = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        popped_lanes[l] = popped_lanes[l]
                        | (pop_first[b] & (head_lane_q[b] == LANE_WIDTH'(l)))
                        | (pop_second[b] & (second_lane_q[b] == LANE_WIDTH'(l)));
      end
      popped_hits = popped_hits
                  & (!pop_first[b] | head_hit_q[b])
                  & (!pop_second[b] | second_hit_q[b]);
    end
  end

  assign retire = &(lanes_done_q | popped_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q      <= '0;
      lanes_done_q  <= '0;
      running_and_q <= 1'b1;
      retired_q     <= 1'b0;
    end else begin
      retired_q <= retire;
      if (retire) begin
        oldest_q      <= oldest_q + 1'b1;
        lanes_done_q  <= '0;
        running_and_q <= 1'b1;
      end else begin
        lanes_done_q  <= lanes_done_q | popped_lanes;
        running_and_q <= running_and_q & popped_hits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire)
      duplicate_q <= running_and_q & popped_hits;
  end

  // The store reads the oldest tag's slot in every cycle that entries are held, so that the
  // retire decision drives no SRAM pin. A tag can retire only while its entries are held.
  assign read_enable  = entries_held;
  assign read_address = oldest_q;
  assign retired      = retired_q;
  assign duplicate    = duplicate_q;

  // RETURN FIFOS
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        write_q[b]     <= '0;
        mark_q[b]      <= '0;
        read_q[b]      <= '0;
        read_next_q[b] <= advance('0, 2'd1);
        held_q[b]      <= '0;
        answered_q[b]  <= '0;
      end else begin
        write_q[b]    <= advance(write_q[b], push_count[b]);
        held_q[b]     <= held_q[b] + COUNT_WIDTH'(push_count[b]) - COUNT_WIDTH'(pop_count[b]);
        answered_q[b] <= answered_q[b] + COUNT_WIDTH'(mark[b]) - COUNT_WIDTH'(pop_count[b]);
        if (pop_second[b]) begin
          read_q[b]      <= advance(read_q[b], 2'd2);
          read_next_q[b] <= advance(read_next_q[b], 2'd2);
        end else if (pop_first[b]) begin
          read_q[b]      <= read_next_q[b];
          read_next_q[b] <= advance(read_next_q[b], 2'd1);
        end
        if (mark[b])
          mark_q[b] <= advance(mark_q[b], 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (push_count[b] != 2'd0 && pointer_t'(e) == write_q[b]) begin
          entry_tag_q[b][e]  <= grant_tag;
          entry_lane_q[b][e] <= push_first_lane[b];
        end else if (push_count[b] == 2'd2 && pointer_t'(e) == advance(write_q[b], 2'd1)) begin
          entry_tag_q[b][e]  <= grant_tag;
          entry_lane_q[b][e] <= push_second_lane[b];
        end
        if (mark[b] && pointer_t'(e) == mark_q[b])
          entry_hit_q[b][e] <= answer_hit_q[b];
      end
    end
  end

  // HEAD REGISTERS
  // The entries at read_q and read_next_q are kept in registers, so that the retire loop starts
  // from flops rather than from a 24-way multiplexer. After each edge they hold the entries that
  // the pops bring to the head, an entry written at the same edge included.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 4; k++) begin
        pointer_t slot;
        slot = advance(read_q[b], 2'(k));
        if (k == 0) begin
          ahead_tag[b][k]  = head_tag_q[b];
          ahead_lane[b][k] = head_lane_q[b];
          ahead_hit[b][k]  = head_hit_q[b];
        end else if (k == 1) begin
          ahead_tag[b][k]  = second_tag_q[b];
          ahead_lane[b][k] = second_lane_q[b];
          ahead_hit[b][k]  = second_hit_q[b];
        end else begin
          ahead_tag[b][k]  = entry_tag_q[b][slot];
          ahead_lane[b][k] = entry_lane_q[b][slot];
          ahead_hit[b][k]  = entry_hit_q[b][slot];
        end
        if (push_count[b] != 2'd0 && slot == write_q[b]) begin
          ahead_tag[b][k]  = grant_tag;
          ahead_lane[b][k] = push_first_lane[b];
        end else if (push_count[b] == 2'd2 && slot == advance(write_q[b], 2'd1)) begin
          ahead_tag[b][k]  = grant_tag;
          ahead_lane[b][k] = push_second_lane[b];
        end
        if (mark[b] && slot == mark_q[b])
          ahead_hit[b][k] = answer_hit_q[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      head_tag_q[b]    <= ahead_tag[b][pop_count[b]];
      head_lane_q[b]   <= ahead_lane[b][pop_count[b]];
      head_hit_q[b]    <= ahead_hit[b][pop_count[b]];
      second_tag_q[b]  <= ahead_tag[b][pop_count[b] + 2'd1];
      second_lane_q[b] <= ahead_lane[b][pop_count[b] + 2'd1];
      second_hit_q[b]  <= ahead_hit[b][pop_count[b] + 2'd1];
    end
  end

  // EGRESS SLOTS
  // Transfers are seen one edge late, so a slot is counted from retire until that edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slots_q <= '0;
    else
      slots_q <= slots_q + {1'b0, retire} - {1'b0, transfer};
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return_q <= '0;
    else begin
      for (int b = 0; b < BANKS; b++)
        credit_return_q[2*b +: 2] <= pop_count[b];
    end
  end

  assign credit_return = credit_return_q;

  // CLOCK ENABLE
  always_comb begin
    entries_held = 1'b0;
    for (int b = 0; b < BANKS; b++)
      entries_held = entries_held | (held_q[b] != '0);
  end

  assign clock_enable = !rst_n
                      | (|grant_valid)
                      | transfer
                      | entries_held
                      | (|answer_valid_q)
                      | retired_q
                      | (|credit_return_q);

endmodule
