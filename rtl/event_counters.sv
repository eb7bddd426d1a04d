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
  logic        loaded_q;
  logic        load;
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
  // The copy loads on every edge out of reset until the core sees the request, and once
  // more after a core reset that comes before the acknowledge. The acknowledge rises on the
  // edge after the last load, only out of reset, and that edge loads nothing. A reset that
  // asserts near a load edge can cut that load in part, and is then low on the next edge,
  // so no acknowledge follows it and the core loads again after the reset. The acknowledge
  // has no reset and stays high through a core reset until the request has dropped, so the
  // APB side copies a held value and each request is answered once.
  assign load = rst_n & !ack_q & (!request_sync | !loaded_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded_q <= 1'b0;
    else
      loaded_q <= load;
  end

  always_ff @(posedge clk) begin
    if (rst_n && request_sync && loaded_q)
      ack_q <= 1'b1;
    else if (!request_sync)
      ack_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      accepted_snapshot_q  <= accepted_count_q;
      returned_snapshot_q  <= returned_count_q;
      duplicate_snapshot_q <= duplicate_count_q;
      stall_snapshot_q     <= stall_count_q;
    end
  end

  // The acknowledge never rises on an edge that loads the snapshot. A simulation can start
  // from any state, so the check waits for an edge in reset. The flag and the previous values
  // have no load and synthesis drops them.
  logic armed = 1'b0;
  logic ack_previous;
  logic load_previous;

  always_ff @(posedge clk) begin
    ack_previous  <= ack_q;
    load_previous <= load;
    if (armed && ack_q && !ack_previous) begin
      assert (!load_previous);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  assign snapshot_ack        = ack_q;
  assign snapshot_accepted   = accepted_snapshot_q;
  assign snapshot_returned   = returned_snapshot_q;
  assign snapshot_duplicates = duplicate_snapshot_q;
  assign snapshot_stalls     = stall_snapshot_q;

endmodule
