// Hardened partition of four filter banks with registered pins and a root clock gate.
module bank_partition
  import cancrinite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  req_valid,
  input  logic [7:0]  req_bank,
  input  logic [31:0] req_word,
  input  logic [27:0] req_bit,
  output logic [3:0]  ans_valid,
  output logic [3:0]  ans_hit,
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic                                      root_clk;
  logic                                      root_enable;
  logic                                      pin_enable;
  logic                                      held_enable;
  logic                                      reset;
  logic                                      rst_n_q;
  logic [LANES-1:0]                          lane_valid;
  logic [LANES*2-1:0]                        lane_bank;
  logic [LANES*WORD_WIDTH-1:0]               lane_word;
  logic [LANES*BIT_WIDTH-1:0]                lane_bit;
  logic                                      clear_start_q;
  logic                                      clearing;
  logic [WORD_WIDTH-1:0]                     clear_address;
  logic [BANKS_PER_PARTITION-1:0][LANES-1:0] bank_lanes;
  logic [BANKS_PER_PARTITION-1:0]            answer_valid;
  logic [BANKS_PER_PARTITION-1:0]            answer_hit;
  logic [BANKS_PER_PARTITION-1:0]            bank_busy;

  // ROOT CLOCK GATE
  // The pins enter the enable directly because the edge that registers them must open. Their budget
  // leaves them a quarter of the cycle after the clock tree, while synthesis times every input from the
  // start of the cycle and would merge them anywhere into the OR of the held terms. So they meet the
  // held terms in one instantiated gate, the last ahead of the clock gate.
  assign pin_enable = |req_valid
                   || clear_start
                   || !rst_n;
  assign held_enable = reset
                    || |lane_valid
                    || clear_start_q
                    || clearing
                    || |bank_busy
                    || |ans_valid
                    || clear_busy;

  OR2x2_ASAP7_75t_R u_root_enable (
    .A (pin_enable),
    .B (held_enable),
    .Y (root_enable)
  );

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge root_clk) begin
    rst_n_q <= rst_n;
    lane_bank <= req_bank;
    lane_word <= req_word;
    lane_bit <= req_bit;
    if (reset) begin
      lane_valid <= '0;
      clear_start_q <= 1'b0;
    end else begin
      lane_valid <= req_valid;
      clear_start_q <= clear_start;
    end
  end

  assign reset = !rst_n_q;

  // LANE STEERING
  for (genvar b = 0; b < BANKS_PER_PARTITION; b++) begin : g_steer
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_lanes[b][lane] = lane_valid[lane] && lane_bank[lane*2 +: 2] == 2'(b);
    end
  end

  // CLEAR
  clear_sequencer u_clear (
    .clk     (root_clk),
    .reset   (reset),
    .start   (clear_start_q),
    .busy    (clearing),
    .address (clear_address)
  );

  // BANKS
  bank u_bank0 (
    .clk           (root_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .lane_valid    (bank_lanes[0]),
    .lane_word     (lane_word),
    .lane_bit      (lane_bit),
    .clearing      (clearing),
    .clear_address (clear_address),
    .output_valid  (ans_valid[0]),
    .answer_valid  (answer_valid[0]),
    .answer_hit    (answer_hit[0]),
    .busy          (bank_busy[0])
  );

  bank u_bank1 (
    .clk           (root_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .lane_valid    (bank_lanes[1]),
    .lane_word     (lane_word),
    .lane_bit      (lane_bit),
    .clearing      (clearing),
    .clear_address (clear_address),
    .output_valid  (ans_valid[1]),
    .answer_valid  (answer_valid[1]),
    .answer_hit    (answer_hit[1]),
    .busy          (bank_busy[1])
  );

  bank u_bank2 (
    .clk           (root_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .lane_valid    (bank_lanes[2]),
    .lane_word     (lane_word),
    .lane_bit      (lane_bit),
    .clearing      (clearing),
    .clear_address (clear_address),
    .output_valid  (ans_valid[2]),
    .answer_valid  (answer_valid[2]),
    .answer_hit    (answer_hit[2]),
    .busy          (bank_busy[2])
  );

  bank u_bank3 (
    .clk           (root_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .lane_valid    (bank_lanes[3]),
    .lane_word     (lane_word),
    .lane_bit      (lane_bit),
    .clearing      (clearing),
    .clear_address (clear_address),
    .output_valid  (ans_valid[3]),
    .answer_valid  (answer_valid[3]),
    .answer_hit    (answer_hit[3]),
    .busy          (bank_busy[3])
  );

  // OUTPUT REGISTER
  always_ff @(posedge root_clk) begin
    ans_hit <= answer_hit;
    if (reset) begin
      ans_valid <= '0;
      clear_busy <= 1'b0;
    end else begin
      ans_valid <= answer_valid;
      clear_busy <= clearing;
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
