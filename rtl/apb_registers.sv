// APB3 register slave with control, commands, status and counter copies.
module apb_registers (
  input  logic        clk,                        // apb_clk
  input  logic        rst_n,                      // synchronized APB reset
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // The byte offset and the write bits above the defined fields are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_reset_n,               // core domain
  input  logic        clear_ack,                  // core domain
  input  logic        snapshot_ack,               // core domain
  input  logic [31:0] snapshot_accepted,          // core domain, stable while snapshot_ack is high
  input  logic [31:0] snapshot_returned,
  input  logic [31:0] snapshot_duplicates,
  input  logic [31:0] snapshot_stalls,
  output logic        intake_enable,
  output logic        count_enable,
  output logic        clear_request,
  output logic        snapshot_request
);

  localparam logic [31:0] ID_VALUE = 32'h4342_4631;

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL       = 10'h001;
  localparam logic [9:0] ADDRESS_COMMAND    = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h003;
  localparam logic [9:0] ADDRESS_ACCEPTED   = 10'h004;
  localparam logic [9:0] ADDRESS_RETURNED   = 10'h005;
  localparam logic [9:0] ADDRESS_DUPLICATES = 10'h006;
  localparam logic [9:0] ADDRESS_STALLS     = 10'h007;

  logic [9:0]  word_address;
  logic        pready_q;
  logic        pready_next;
  logic        complete;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic [31:0] read_value;
  logic        mapped;
  logic [1:0]  ctrl_q;
  logic        clear_request_q;
  logic        snapshot_request_q;
  logic        clear_ack_sync;
  logic        snapshot_ack_sync;
  logic        core_reset_n_sync;
  logic        clear_busy;
  logic        snapshot_busy;
  logic [31:0] accepted_q;
  logic [31:0] returned_q;
  logic [31:0] duplicates_q;
  logic [31:0] stalls_q;

  // SYNCHRONIZERS
  bit_synchronizer u_clear_ack_sync (
    .clk       (clk),
    .data      (clear_ack),
    .data_sync (clear_ack_sync)
  );

  bit_synchronizer u_snapshot_ack_sync (
    .clk       (clk),
    .data      (snapshot_ack),
    .data_sync (snapshot_ack_sync)
  );

  bit_synchronizer u_core_reset_sync (
    .clk       (clk),
    .data      (core_reset_n),
    .data_sync (core_reset_n_sync)
  );

  assign clear_busy    = clear_request_q | clear_ack_sync;
  assign snapshot_busy = snapshot_request_q | snapshot_ack_sync;

  // TRANSFER CONTROL
  // pready_q rises after a setup phase and also for an access phase that is still waiting,
  // which is how a transfer begun during reset completes once the reset is released.
  assign word_address = paddr[11:2];
  assign pready_next  = psel & !(penable & pready_q);
  assign complete     = psel & penable & pready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pready_q <= 1'b0;
    else
      pready_q <= pready_next;
  end

  // READ DATA
  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (word_address)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_CTRL:       read_value = {30'd0, ctrl_q};
      ADDRESS_COMMAND:    read_value = '0;
      ADDRESS_STATUS:     read_value = {29'd0, !core_reset_n_sync, snapshot_busy, clear_busy};
      ADDRESS_ACCEPTED:   read_value = accepted_q;
      ADDRESS_RETURNED:   read_value = returned_q;
      ADDRESS_DUPLICATES: read_value = duplicates_q;
      ADDRESS_STALLS:     read_value = stalls_q;
      default:            mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata_q  <= '0;
      pslverr_q <= 1'b0;
    end else begin
      prdata_q  <= pready_next ? read_value : '0;
      pslverr_q <= pready_next & !mapped;
    end
  end

  assign prdata  = prdata_q;
  assign pready  = pready_q & rst_n;
  assign pslverr = pslverr_q;

  // CONTROL AND COMMANDS
  // A command bit is ignored while its handshake is still busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q             <= 2'b11;
      clear_request_q    <= 1'b0;
      snapshot_request_q <= 1'b0;
    end else begin
      if (complete && pwrite && word_address == ADDRESS_CTRL)
        ctrl_q <= pwdata[1:0];
      if (complete && pwrite && word_address == ADDRESS_COMMAND && pwdata[0] && !clear_busy)
        clear_request_q <= 1'b1;
      else if (clear_request_q && clear_ack_sync)
        clear_request_q <= 1'b0;
      if (complete && pwrite && word_address == ADDRESS_COMMAND && pwdata[1] && !snapshot_busy)
        snapshot_request_q <= 1'b1;
      else if (snapshot_request_q && snapshot_ack_sync)
        snapshot_request_q <= 1'b0;
    end
  end

  // COUNTER COPIES
  // The core holds its snapshot steady while its acknowledge is high, so the copy is taken
  // on the first edge that sees the synchronized acknowledge with the request still high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q   <= '0;
      returned_q   <= '0;
      duplicates_q <= '0;
      stalls_q     <= '0;
    end else if (snapshot_request_q && snapshot_ack_sync) begin
      accepted_q   <= snapshot_accepted;
      returned_q   <= snapshot_returned;
      duplicates_q <= snapshot_duplicates;
      stalls_q     <= snapshot_stalls;
    end
  end

  // The copy has no synchronizer of its own, so the core's snapshot must not change in the
  // apb_clk cycle before it. A simulation can start from any state, so the check waits for an
  // edge in reset. The flag and the previous value have no load and synthesis drops them.
  logic         armed = 1'b0;
  logic [127:0] snapshot_previous;

  always_ff @(posedge clk) begin
    snapshot_previous <= {snapshot_accepted, snapshot_returned, snapshot_duplicates, snapshot_stalls};
    if (armed && rst_n && snapshot_request_q && snapshot_ack_sync) begin
      assert ({snapshot_accepted, snapshot_returned, snapshot_duplicates, snapshot_stalls} == snapshot_previous);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  assign intake_enable    = ctrl_q[0];
  assign count_enable     = ctrl_q[1];
  assign clear_request    = clear_request_q;
  assign snapshot_request = snapshot_request_q;

endmodule
