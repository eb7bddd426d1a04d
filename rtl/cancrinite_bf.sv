// Top level of the Cancrinite-BF fingerprint Bloom filter.
module cancrinite_bf
  import cancrinite_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fp_valid,
  output logic                        fp_ready,
  input  logic [DIGEST_WIDTH-1:0]     fp_digest,
  input  logic [DESCRIPTOR_WIDTH-1:0] fp_descriptor,
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [DIGEST_WIDTH-1:0]     res_digest,
  output logic [DESCRIPTOR_WIDTH-1:0] res_descriptor,
  output logic                        res_duplicate,
  input  logic                        apb_clk,
  input  logic                        apb_reset_n,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,
  input  logic                        scan_en,
  // The top chains 16 to 20 are stitched after synthesis, so their inputs are open here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0]           scan_out
);

  localparam int DATA_WIDTH = DIGEST_WIDTH + DESCRIPTOR_WIDTH;
  localparam int PARTITION_SCAN = PARTITIONS * PARTITION_CHAINS;

  // RESETS
  logic core_reset_sync_n;
  logic apb_reset_sync_n;

  reset_synchronizer u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_sync_n (core_reset_sync_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk          (apb_clk),
    .reset_n      (apb_reset_n),
    .reset_sync_n (apb_reset_sync_n)
  );

  // CLOCK GATES
  logic ingress_clk;
  logic crossbar_clk;
  logic collector_clk;
  logic egress_clk;
  logic ingress_enable;
  logic crossbar_enable;
  logic collector_enable;
  logic egress_enable;

  clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (crossbar_enable),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  clock_gate u_collector_gate (
    .clk         (clk),
    .enable      (collector_enable),
    .test_enable (scan_en),
    .gated_clk   (collector_clk)
  );

  clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // INGRESS
  logic                          intake_hold;
  logic                          retired;
  logic                          store_write_enable;
  logic [TAG_WIDTH-1:0]          store_write_address;
  logic [DATA_WIDTH-1:0]         store_write_data;
  logic                          lane_valid;
  logic [LANES*INDEX_WIDTH-1:0]  lane_index;
  logic [TAG_WIDTH-1:0]          lane_tag;
  logic                          lane_load;
  logic                          ingress_idle;

  fp_ingress u_ingress (
    .clk                 (ingress_clk),
    .rst_n               (core_reset_sync_n),
    .fp_valid            (fp_valid),
    .fp_ready            (fp_ready),
    .fp_digest           (fp_digest),
    .fp_descriptor       (fp_descriptor),
    .intake_hold         (intake_hold),
    .retire              (retired),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .lane_valid          (lane_valid),
    .lane_index          (lane_index),
    .lane_tag            (lane_tag),
    .lane_load           (lane_load),
    .idle                (ingress_idle),
    .clock_enable        (ingress_enable)
  );

  // IN-FLIGHT STORE
  logic                  store_read_enable;
  logic [TAG_WIDTH-1:0]  store_read_address;
  logic [DATA_WIDTH-1:0] store_read_data;

  inflight_store u_store (
    .clk           (clk),
    .write_enable  (store_write_enable),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (store_read_enable),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // CROSSBAR
  logic [BANKS*2-1:0]                         credit_return;
  logic [LANES-1:0]                           grant_valid;
  logic [LANES*BANK_WIDTH-1:0]                grant_bank;
  logic [TAG_WIDTH-1:0]                       grant_tag;
  logic                                       clear_start;
  logic [PARTITIONS*LANES-1:0]                req_valid;
  logic [PARTITIONS*LANES*2-1:0]              req_bank;
  logic [PARTITIONS*LANES*WORD_WIDTH-1:0]     req_word;
  logic [PARTITIONS*LANES*BIT_WIDTH-1:0]      req_bit;
  logic [PARTITIONS-1:0]                      partition_clear_start;
  logic [PARTITIONS-1:0]                      partition_rst_n;

  bank_crossbar u_crossbar (
    .clk                   (crossbar_clk),
    .rst_n                 (core_reset_sync_n),
    .candidate_valid       (lane_valid),
    .candidate_index       (lane_index),
    .candidate_tag         (lane_tag),
    .lane_load             (lane_load),
    .credit_return         (credit_return),
    .grant_valid           (grant_valid),
    .grant_bank            (grant_bank),
    .grant_tag             (grant_tag),
    .clear_start           (clear_start),
    .req_valid             (req_valid),
    .req_bank              (req_bank),
    .req_word              (req_word),
    .req_bit               (req_bit),
    .partition_clear_start (partition_clear_start),
    .partition_rst_n       (partition_rst_n),
    .clock_enable          (crossbar_enable)
  );

  // PARTITIONS
  logic [BANKS-1:0]      answer_valid;
  logic [BANKS-1:0]      answer_hit;
  logic [PARTITIONS-1:0] clear_busy;

  bank_partition u_partition0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .req_valid   (req_valid[0*LANES +: LANES]),
    .req_bank    (req_bank[0*LANES*2 +: LANES*2]),
    .req_word    (req_word[0*LANES*WORD_WIDTH +: LANES*WORD_WIDTH]),
    .req_bit     (req_bit[0*LANES*BIT_WIDTH +: LANES*BIT_WIDTH]),
    .ans_valid   (answer_valid[0*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .ans_hit     (answer_hit[0*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .clear_start (partition_clear_start[0]),
    .clear_busy  (clear_busy[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  bank_partition u_partition1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .req_valid   (req_valid[1*LANES +: LANES]),
    .req_bank    (req_bank[1*LANES*2 +: LANES*2]),
    .req_word    (req_word[1*LANES*WORD_WIDTH +: LANES*WORD_WIDTH]),
    .req_bit     (req_bit[1*LANES*BIT_WIDTH +: LANES*BIT_WIDTH]),
    .ans_valid   (answer_valid[1*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .ans_hit     (answer_hit[1*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .clear_start (partition_clear_start[1]),
    .clear_busy  (clear_busy[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  bank_partition u_partition2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[2]),
    .req_valid   (req_valid[2*LANES +: LANES]),
    .req_bank    (req_bank[2*LANES*2 +: LANES*2]),
    .req_word    (req_word[2*LANES*WORD_WIDTH +: LANES*WORD_WIDTH]),
    .req_bit     (req_bit[2*LANES*BIT_WIDTH +: LANES*BIT_WIDTH]),
    .ans_valid   (answer_valid[2*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .ans_hit     (answer_hit[2*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .clear_start (partition_clear_start[2]),
    .clear_busy  (clear_busy[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  bank_partition u_partition3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .req_valid   (req_valid[3*LANES +: LANES]),
    .req_bank    (req_bank[3*LANES*2 +: LANES*2]),
    .req_word    (req_word[3*LANES*WORD_WIDTH +: LANES*WORD_WIDTH]),
    .req_bit     (req_bit[3*LANES*BIT_WIDTH +: LANES*BIT_WIDTH]),
    .ans_valid   (answer_valid[3*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .ans_hit     (answer_hit[3*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .clear_start (partition_clear_start[3]),
    .clear_busy  (clear_busy[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  assign scan_out[CHAINS-1:PARTITION_SCAN] = '0;

  // COLLECTOR
  logic transfer;
  logic retired_duplicate;

  collector u_collector (
    .clk           (collector_clk),
    .rst_n         (core_reset_sync_n),
    .grant_valid   (grant_valid),
    .grant_bank    (grant_bank),
    .grant_tag     (grant_tag),
    .answer_valid  (answer_valid),
    .answer_hit    (answer_hit),
    .transfer      (transfer),
    .read_enable   (store_read_enable),
    .read_address  (store_read_address),
    .retired       (retired),
    .duplicate     (retired_duplicate),
    .credit_return (credit_return),
    .clock_enable  (collector_enable)
  );

  // EGRESS
  result_egress u_egress (
    .clk            (egress_clk),
    .rst_n          (core_reset_sync_n),
    .read_valid     (retired),
    .read_data      (store_read_data),
    .read_duplicate (retired_duplicate),
    .res_ready      (res_ready),
    .res_valid      (res_valid),
    .res_digest     (res_digest),
    .res_descriptor (res_descriptor),
    .res_duplicate  (res_duplicate),
    .transfer       (transfer),
    .clock_enable   (egress_enable)
  );

  // CLEAR
  logic intake_enable;
  logic clear_request;
  logic clear_ack;

  clear_control u_clear (
    .clk           (clk),
    .rst_n         (core_reset_sync_n),
    .intake_enable (intake_enable),
    .clear_request (clear_request),
    .ingress_idle  (ingress_idle),
    .clear_busy    (clear_busy),
    .intake_hold   (intake_hold),
    .clear_start   (clear_start),
    .clear_ack     (clear_ack)
  );

  // COUNTERS
  logic        count_enable;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [31:0] snapshot_accepted;
  logic [31:0] snapshot_returned;
  logic [31:0] snapshot_duplicates;
  logic [31:0] snapshot_stalls;

  event_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_reset_sync_n),
    .fp_valid            (fp_valid),
    .fp_ready            (fp_ready),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_duplicate       (res_duplicate),
    .count_enable        (count_enable),
    .snapshot_request    (snapshot_request),
    .snapshot_ack        (snapshot_ack),
    .snapshot_accepted   (snapshot_accepted),
    .snapshot_returned   (snapshot_returned),
    .snapshot_duplicates (snapshot_duplicates),
    .snapshot_stalls     (snapshot_stalls)
  );

  // APB REGISTERS
  apb_registers u_registers (
    .clk                 (apb_clk),
    .rst_n               (apb_reset_sync_n),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .core_reset_n        (core_reset_sync_n),
    .clear_ack           (clear_ack),
    .snapshot_ack        (snapshot_ack),
    .snapshot_accepted   (snapshot_accepted),
    .snapshot_returned   (snapshot_returned),
    .snapshot_duplicates (snapshot_duplicates),
    .snapshot_stalls     (snapshot_stalls),
    .intake_enable       (intake_enable),
    .count_enable        (count_enable),
    .clear_request       (clear_request),
    .snapshot_request    (snapshot_request)
  );

endmodule
