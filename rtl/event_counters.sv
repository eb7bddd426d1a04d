// Core event counters and their snapshot for the APB registers.
module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fp_valid,
  input  logic        fp_ready,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        res_duplicate,
  input  logic        count_enable,                // APB domain
  input  logic        snapshot_request,            // APB domain
  output logic        snapshot_ack,
  output logic [31:0] snapshot_accepted,
  output logic [31:0] snapshot_returned,
  output logic [31:0] snapshot_duplicates,
  output logic [31:0] snapshot_stalls
);

  logic        count_enable_sync;
  logic        request_sync;
  logic        accepted_q;
  logic        returned_q;
  logic        duplicate_q;
  logic        stall_q;
  logic [31:0] accepted_count_q;
  logic [31:0] returned_count_q;
  logic [31:0] duplicate_count_q;
  logic [31:0] stall_count_q;
  logic        ack_q;
  logic        take;
  logic [31:0] accepted_snapshot_q;
  logic [31:0] returned_snapshot_q;
  logic [31:0] duplicate_snapshot_q;
  logic [31:0] stall_snapshot_q;

  // SYNCHRONIZERS
  bit_synchronizer u_count_enable_sync (
    .clk       (clk),
    .data      (count_enable),
    .data_sync (count_enable_sync)
  );

  bit_synchronizer u_request_sync (
    .clk       (clk),
    .data      (snapshot_request),
    .data_sync (request_sync)
  );

  // EVENTS
  // Port events are registered first to keep the incrementers off the port paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q  <= 1'b0;
      returned_q  <= 1'b0;
      duplicate_q <= 1'b0;
      stall_q     <= 1'b0;
    end else begin
      accepted_q  <= fp_valid & fp_ready;
      returned_q  <= res_valid & res_ready;
      duplicate_q <= res_valid & res_ready & res_duplicate;
      stall_q     <= fp_valid & !fp_ready;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count_q  <= '0;
      returned_count_q  <= '0;
      duplicate_count_q <= '0;
      stall_count_q     <= '0;
    end else if (count_enable_sync) begin
      accepted_count_q  <= accepted_count_q + {31'd0, accepted_q};
      returned_count_q  <= returned_count_q + {31'd0, returned_q};
      duplicate_count_q <= duplicate_count_q + {31'd0, duplicate_q};
      stall_count_q     <= stall_count_q + {31'd0, stall_q};
    end
  end

  // SNAPSHOT
  // The copy loads only on the edge that raises the acknowledge, never in reset. The
  // acknowledge has no reset and stays high through a core reset until the request has
  // dropped, so the APB side copies a held value and each request is answered once.
  assign take = rst_n & request_sync & !ack_q;

  always_ff @(posedge clk) begin
    if (take)
      ack_q <= 1'b1;
    else if (!request_sync)
      ack_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      accepted_snapshot_q  <= accepted_count_q;
      returned_snapshot_q  <= returned_count_q;
      duplicate_snapshot_q <= duplicate_count_q;
      stall_snapshot_q     <= stall_count_q;
    end
  end

  assign snapshot_ack        = ack_q;
  assign snapshot_accepted   = accepted_snapshot_q;
  assign snapshot_returned   = returned_snapshot_q;
  assign snapshot_duplicates = duplicate_snapshot_q;
  assign snapshot_stalls     = stall_snapshot_q;

endmodule
