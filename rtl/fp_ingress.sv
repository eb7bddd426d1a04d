// Fingerprint intake with tag allocation, store write pipeline and index FIFO.
module fp_ingress
  import cancrinite_pkg::*;
(
  input  logic                                     clk,                  // ingress gated clock
  input  logic                                     rst_n,
  input  logic                                     fp_valid,
  output logic                                     fp_ready,
  input  logic [DIGEST_WIDTH-1:0]                  fp_digest,
  input  logic [DESCRIPTOR_WIDTH-1:0]              fp_descriptor,
  input  logic                                     intake_hold,
  input  logic                                     retire,
  output logic                                     store_write_enable,
  output logic [TAG_WIDTH-1:0]                     store_write_address,
  output logic [DIGEST_WIDTH+DESCRIPTOR_WIDTH-1:0] store_write_data,
  output logic                                     lane_valid,
  output logic [LANES*INDEX_WIDTH-1:0]             lane_index,
  output logic [TAG_WIDTH-1:0]                     lane_tag,
  input  logic                                     lane_load,
  output logic                                     idle,
  output logic                                     clock_enable
);

  localparam int DATA_WIDTH = DIGEST_WIDTH + DESCRIPTOR_WIDTH;
  localparam int INDEX_BITS = LANES * INDEX_WIDTH;
  localparam int FIFO_DEPTH = 4;
  localparam int COUNT_WIDTH = TAG_WIDTH + 1;

  logic                   fp_ready_q;
  logic                   fp_ready_next;
  logic                   accept;
  logic                   ingress_valid_q;
  logic [DATA_WIDTH-1:0]  ingress_data_q;
  logic [TAG_WIDTH-1:0]   ingress_tag_q;
  logic [TAG_WIDTH-1:0]   write_pointer_q;
  logic [COUNT_WIDTH-1:0] in_flight_q;
  logic                   store_valid_q;
  logic [DATA_WIDTH-1:0]  store_data_q;
  logic [TAG_WIDTH-1:0]   store_tag_q;
  logic [INDEX_BITS-1:0]  fifo_index_q [FIFO_DEPTH];
  logic [TAG_WIDTH-1:0]   fifo_tag_q [FIFO_DEPTH];
  logic [1:0]             fifo_read_q;
  logic [1:0]             fifo_write_q;
  logic [2:0]             fifo_count_q;
  logic                   fifo_empty;
  logic                   fifo_push;
  logic                   held_enable;
  logic                   fifo_pop;
  logic [2:0]             beats_pending;
  logic [COUNT_WIDTH-1:0] tags_pending;

  // INGRESS REGISTER
  // The data registers load under fp_ready_q alone, so their wide enable starts at a flop.
  assign accept = fp_valid & fp_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
      write_pointer_q <= '0;
    end else begin
      ingress_valid_q <= accept;
      if (accept)
        write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fp_ready_q) begin
      ingress_data_q <= {fp_descriptor, fp_digest};
      ingress_tag_q  <= write_pointer_q;
    end
  end

  // STORE WRITE PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n)
      store_valid_q <= 1'b0;
    else
      store_valid_q <= ingress_valid_q;
  end

  always_ff @(posedge clk) begin
    if (ingress_valid_q) begin
      store_data_q <= ingress_data_q;
      store_tag_q  <= ingress_tag_q;
    end
  end

  assign store_write_enable  = store_valid_q;
  assign store_write_address = store_tag_q;
  assign store_write_data    = store_data_q;

  // INDEX FIFO
  // The ingress register bypasses the FIFO when the FIFO is empty and the lane register loads.
  assign fifo_empty = fifo_count_q == 3'd0;
  assign fifo_push  = ingress_valid_q & (!fifo_empty | !lane_load);
  assign fifo_pop   = lane_load & !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_q  <= '0;
      fifo_write_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_push)
        fifo_write_q <= fifo_write_q + 1'b1;
      if (fifo_pop)
        fifo_read_q <= fifo_read_q + 1'b1;
      fifo_count_q <= fifo_count_q + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_index_q[fifo_write_q] <= ingress_data_q[INDEX_BITS-1:0];
      fifo_tag_q[fifo_write_q]   <= ingress_tag_q;
    end
  end

  assign lane_valid = !fifo_empty | ingress_valid_q;
  assign lane_index = fifo_empty ? ingress_data_q[INDEX_BITS-1:0] : fifo_index_q[fifo_read_q];
  assign lane_tag   = fifo_empty ? ingress_tag_q : fifo_tag_q[fifo_read_q];

  // TAGS IN FLIGHT
  // A tag is freed one edge after its store read, so its slot is read before it can be
  // written again. The count takes beats from the ingress register to keep fp_valid off the
  // adder, and the ingress register is added back where the count is used.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight_q <= '0;
    else
      in_flight_q <= in_flight_q + {{TAG_WIDTH{1'b0}}, ingress_valid_q} - {{TAG_WIDTH{1'b0}}, retire};
  end

  // READY
  // Every beat that can still arrive is counted: the ingress register, a beat taken under
  // the current fp_ready_q and the one that the next fp_ready_q would allow.
  assign beats_pending = fifo_count_q + {2'b00, ingress_valid_q} + {2'b00, fp_ready_q};
  assign tags_pending  = in_flight_q + {{TAG_WIDTH{1'b0}}, ingress_valid_q} + {{TAG_WIDTH{1'b0}}, fp_ready_q};
  assign fp_ready_next = !intake_hold
                       & (beats_pending < 3'(FIFO_DEPTH))
                       & (tags_pending < COUNT_WIDTH'(TAGS));

  always_ff @(posedge clk) begin
    if (!rst_n)
      fp_ready_q <= 1'b0;
    else
      fp_ready_q <= fp_ready_next;
  end

  assign fp_ready = fp_ready_q & rst_n;
  assign idle     = (in_flight_q == '0) & !ingress_valid_q & !fp_ready_q;

  // CLOCK ENABLE
  // While the gate is closed only intake_hold can change fp_ready_next, so the gate also
  // opens whenever fp_ready_q differs from !intake_hold. fp_valid arrives late from the port,
  // while synthesis times every input from the start of the cycle and would merge it anywhere
  // into the OR of the held terms, so it enters through one instantiated gate, the last ahead
  // of the clock gate.
  assign held_enable = !rst_n
                     | retire
                     | ingress_valid_q
                     | store_valid_q
                     | !fifo_empty
                     | (fp_ready_q ^ !intake_hold);

  OR2x2_ASAP7_75t_R u_enable (
    .A (fp_valid),
    .B (held_enable),
    .Y (clock_enable)
  );

endmodule
