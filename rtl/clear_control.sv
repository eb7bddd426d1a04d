// Intake hold and filter clear after core reset and on request.
module clear_control
  import cancrinite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  intake_enable,          // APB domain
  input  logic                  clear_request,          // APB domain
  input  logic                  ingress_idle,
  input  logic [PARTITIONS-1:0] clear_busy,
  output logic                  intake_hold,
  output logic                  clear_start,
  output logic                  clear_ack
);

  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_DRAIN,
    STATE_RISE,
    STATE_FALL
  } state_t;

  state_t                          state_q;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_q;
  logic                            requested_q;
  logic                            ack_q;
  logic                            clear_start_q;
  logic [PARTITIONS-1:0]           busy_q;
  logic [PARTITIONS-1:0]           seen_q;
  logic                            intake_enable_sync;
  logic                            request_sync;
  logic                            take;
  logic                            finish;

  // SYNCHRONIZERS
  bit_synchronizer u_intake_sync (
    .clk       (clk),
    .data      (intake_enable),
    .data_sync (intake_enable_sync)
  );

  bit_synchronizer u_request_sync (
    .clk       (clk),
    .data      (clear_request),
    .data_sync (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_q <= '0;
    else
      busy_q <= clear_busy;
  end

  // SEQUENCE
  // After a core reset the partitions leave reset a few edges after this unit, and their
  // outputs can still show a clear from before the reset, so the first clear waits.
  assign take = (state_q == STATE_IDLE) & request_sync & !ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= STATE_SETTLE;
      settle_q      <= '0;
      requested_q   <= 1'b0;
      clear_start_q <= 1'b0;
      seen_q        <= '0;
    end else begin
      clear_start_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (take) begin
            state_q     <= STATE_DRAIN;
            requested_q <= 1'b1;
          end
        end
        STATE_SETTLE: begin
          settle_q <= settle_q + 1'b1;
          if (settle_q == $bits(settle_q)'(SETTLE_CYCLES - 1))
            state_q <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          seen_q <= '0;
          if (ingress_idle) begin
            state_q       <= STATE_RISE;
            clear_start_q <= 1'b1;
          end
        end
        STATE_RISE: begin
          seen_q <= seen_q | busy_q;
          if (&(seen_q | busy_q))
            state_q <= STATE_FALL;
        end
        STATE_FALL: begin
          if (busy_q == '0) begin
            state_q     <= STATE_IDLE;
            requested_q <= 1'b0;
          end
        end
        default: begin
          state_q <= STATE_SETTLE;
        end
      endcase
      // A request that an APB reset withdraws gets no acknowledge, though its clear still runs.
      if (!request_sync)
        requested_q <= 1'b0;
    end
  end

  // ACKNOWLEDGE
  // The acknowledge has no reset. It stays high through a core reset until the request has
  // dropped, so a clear that is done is not taken again for the same request.
  assign finish = rst_n & (state_q == STATE_FALL) & (busy_q == '0) & requested_q & request_sync;

  always_ff @(posedge clk) begin
    if (finish)
      ack_q <= 1'b1;
    else if (!request_sync)
      ack_q <= 1'b0;
  end

  // The hold covers the cycle of the take itself, so fp_ready falls on the take edge.
  assign intake_hold = !intake_enable_sync | (state_q != STATE_IDLE) | take;
  assign clear_start = clear_start_q;
  assign clear_ack   = ack_q;

endmodule
