`timescale 1ns/1ps

module random_init_tb;

  // TIMING
  localparam realtime CLK_HALF = 0.588;
  localparam realtime APB_HALF = 5.0;
  localparam realtime SAMPLE_MARGIN = 0.1;     // core ports are read this long before each rising edge
  localparam realtime APB_DRIVE_DELAY = 1.0;
  localparam int READY_EDGES = 274;            // rising edge of clk after the rst_n release that raises fp_ready
  localparam int WATCHDOG_CYCLES = 20000;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4342_4631;
  localparam logic [31:0] COMMAND_SNAPSHOT = 32'h2;

  // COUNTERS
  localparam int ACCEPTED = 0;
  localparam int RETURNED = 1;
  localparam int DUPLICATES = 2;
  localparam int STALLS = 3;

  // TRAFFIC
  localparam int FINGERPRINTS = 96;
  localparam int REPEATS = 32;                 // sent again later in the round, so flagged
  localparam int VALID_PERCENT = 50;
  localparam int READY_PERCENT = 70;

  // PORTS
  // Both resets are low from time 0, before the first edge of either clock.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fp_valid = 1'b0;
  logic fp_ready;
  logic [255:0] fp_digest = '0;
  logic [63:0] fp_descriptor = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [255:0] res_digest;
  logic [63:0] res_descriptor;
  logic res_duplicate;
  logic apb_clk = 1'b0;
  logic apb_reset_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  cancrinite_bf dut (.*);

  // CLOCKS
  always #(CLK_HALF) clk = !clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  // RUN SETTINGS
  int seed = 1;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (seed %0d, %0.3f ns)", reason, seed, $realtime);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state = value;
    return value;
  endfunction

  function automatic bit chance(input int percent);
    return int'(random64() % 64'd100) < percent;
  endfunction

  // ROUND OF FINGERPRINTS
  // Digests are drawn at random, so only the repeats within a round are flagged.
  logic [255:0] digests [FINGERPRINTS + REPEATS];
  int round = 0;
  int next_index = FINGERPRINTS + REPEATS;
  bit sending = 1'b0;
  bit taken = 1'b1;

  task automatic start_round();
    for (int n = 0; n < FINGERPRINTS; n++)
      digests[n] = {random64(), random64(), random64(), random64()};
    for (int n = 0; n < REPEATS; n++)
      digests[FINGERPRINTS + n] = digests[int'(random64() % 64'(FINGERPRINTS))];
    round++;
    next_index = 0;
    sending = 1'b1;
  endtask

  // SCOREBOARD
  typedef struct packed {
    logic [255:0] digest;
    logic [63:0] descriptor;
    logic flag;
  } result_entry;

  result_entry expected [$];
  int counts [4] = '{0, 0, 0, 0};             // events since the last core reset
  int accepted_total = 0;
  int returned_total = 0;
  int flagged_total = 0;

  // CORE DRIVER
  // An offer stays on the port until it is accepted.
  task automatic drive_core();
    res_ready = sending ? chance(READY_PERCENT) : 1'b1;
    if (fp_valid && !taken)
      return;
    taken = 1'b0;
    fp_valid = 1'b0;
    if (sending && next_index < FINGERPRINTS + REPEATS && chance(VALID_PERCENT)) begin
      fp_valid = 1'b1;
      fp_digest = digests[next_index];
      fp_descriptor = {16'(seed), 16'(round), 32'(next_index)};
    end
  endtask

  // CORE MONITOR
  int edges = 0;
  int cycle_done = 0;
  int release_edge = 0;
  bit recovering = 1'b0;

  task automatic sample_core();
    bit accepted;
    bit transferred;
    result_entry entry;

    edges++;
    if (edges > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run still going after %0d clk cycles", WATCHDOG_CYCLES));

    // The power-up state holds until the first edge has set the reset synchronizer.
    if (!rst_n && edges > 1 && (fp_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("fp_ready=%b res_valid=%b while rst_n is low", fp_ready, res_valid));

    if (recovering && fp_ready === 1'b1) begin
      recovering = 1'b0;
      if (edges - 1 - release_edge != READY_EDGES)
        fail($sformatf("fp_ready rose on clk edge %0d after the rst_n release, expected %0d",
                       edges - 1 - release_edge, READY_EDGES));
    end else if (recovering && edges - 1 - release_edge > READY_EDGES) begin
      fail($sformatf("fp_ready still low %0d clk edges after the rst_n release", edges - 1 - release_edge));
    end

    accepted = rst_n && fp_valid && fp_ready === 1'b1;
    transferred = rst_n && res_valid === 1'b1 && res_ready;
    if (accepted)
      counts[ACCEPTED]++;
    if (transferred)
      counts[RETURNED]++;
    if (transferred && res_duplicate === 1'b1)
      counts[DUPLICATES]++;
    if (rst_n && fp_valid && fp_ready === 1'b0)
      counts[STALLS]++;

    if (transferred) begin
      if (expected.size() == 0)
        fail("result transferred with none outstanding");
      entry = expected.pop_front();
      if (res_digest !== entry.digest || res_descriptor !== entry.descriptor)
        fail($sformatf("result out of order or corrupt: descriptor %h, expected %h", res_descriptor, entry.descriptor));
      if (res_duplicate !== entry.flag)
        fail($sformatf("res_duplicate %b on descriptor %h, expected %b", res_duplicate, res_descriptor, entry.flag));
      returned_total++;
      if (entry.flag)
        flagged_total++;
    end

    if (accepted) begin
      entry.digest = fp_digest;
      entry.descriptor = fp_descriptor;
      entry.flag = next_index >= FINGERPRINTS;
      expected.push_back(entry);
      next_index++;
      taken = 1'b1;
      accepted_total++;
    end
    cycle_done++;
  endtask

  initial begin : core_driver
    forever begin
      @(negedge clk);
      drive_core();
      #(CLK_HALF - SAMPLE_MARGIN);
      sample_core();
    end
  end

  // CORE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_sent(input int target, input int limit);
    int start;
    start = edges;
    while (next_index < target) begin
      @(cycle_done);
      if (edges - start > limit)
        fail($sformatf("%0d of %0d fingerprints of round %0d accepted after %0d cycles", next_index, target, round, limit));
    end
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = edges;
    while (expected.size() != 0) begin
      @(cycle_done);
      if (edges - start > limit)
        fail($sformatf("%0d results still outstanding after %0d cycles", expected.size(), limit));
    end
  endtask

  task automatic wait_recovered();
    while (recovering)
      @(cycle_done);
  endtask

  // Released in the low phase of clk, so the first edge after the release is edge 1.
  task automatic release_core_reset();
    @(negedge clk);
    #(0.2);
    rst_n = 1'b1;
    release_edge = edges;
    recovering = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    #(0.2);
    rst_n = 1'b0;
    sending = 1'b0;
    taken = 1'b1;
    expected.delete();
    counts = '{0, 0, 0, 0};
    #(0.05);
    if (fp_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("fp_ready=%b res_valid=%b just after rst_n fell", fp_ready, res_valid));
  endtask

  // APB
  int apb_edges = 0;
  int apb_transfers = 0;
  int counts_at_complete [4];                  // core counts shortly before the last transfer completed

  always @(negedge apb_clk) begin
    apb_edges++;
    if (!apb_reset_n && apb_edges > 1 && apb_pready !== 1'b0)
      fail("apb_pready high while apb_reset_n is low");
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(random64());
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;
    #(2.0 * APB_HALF - 2.0 * APB_DRIVE_DELAY);
    if (apb_pready !== 1'b1)
      fail($sformatf("APB transfer to %h not ready in its access phase", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    counts_at_complete = counts;
    apb_transfers++;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_transfer(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0)
      fail($sformatf("apb_pslverr %b on read of %h", error, address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("apb_pslverr %b on write to %h", error, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected_value);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected_value)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected_value));
  endtask

  // SNAPSHOT
  // Each counter register must lie between the bench counts just before the write completed
  // and at the read of SNAPSHOT_BUSY at 0, and must hold until the next snapshot. A quiet
  // core makes the two bounds one value.
  int snapshots = 0;
  int write_counts [4];
  logic [31:0] counter_regs [4];

  task automatic finish_snapshot(input bit quiet);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 40)
        fail("STATUS.SNAPSHOT_BUSY still 1");
    end while (status[1]);
    if (quiet && write_counts != counts)
      fail("bench error: core not quiet during the snapshot");
    for (int counter = 0; counter < 4; counter++) begin
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), counter_regs[counter]);
      if (int'(counter_regs[counter]) < write_counts[counter] || int'(counter_regs[counter]) > counts[counter])
        fail($sformatf("counter %0d snapshot %0d, expected %0d to %0d", counter, counter_regs[counter],
                       write_counts[counter], counts[counter]));
    end
    for (int counter = 0; counter < 4; counter++) begin
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value);
      if (value !== counter_regs[counter])
        fail($sformatf("counter %0d read %0d, then %0d with no snapshot between", counter, counter_regs[counter], value));
    end
    snapshots++;
  endtask

  task automatic take_snapshot(input bit quiet);
    logic [31:0] status;
    apb_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    write_counts = counts_at_complete;
    apb_read(ADDR_STATUS, status);
    if (!status[1])
      fail("STATUS.SNAPSHOT_BUSY low in the transfer after COMMAND.SNAPSHOT");
    finish_snapshot(quiet);
  endtask

  task automatic quiet_snapshot();
    sending = 1'b0;
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // MAIN
  initial begin : main
    logic [31:0] status;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);

    // power-up reset, APB released first
    repeat (3) @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_reset_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h3);
    expect_register(ADDR_STATUS, 32'h4);
    release_core_reset();
    wait_recovered();
    expect_register(ADDR_STATUS, 32'h0);

    // a round with an intake hold and a snapshot in traffic
    start_round();
    wait_sent(8, 400);
    apb_write(ADDR_CTRL, 32'h2);
    wait_cycles(40);
    apb_write(ADDR_CTRL, 32'h3);
    wait_sent(24, 400);
    take_snapshot(1'b0);
    wait_sent(FINGERPRINTS + REPEATS, 1000);
    quiet_snapshot();
    if (counter_regs[ACCEPTED] != FINGERPRINTS + REPEATS || counter_regs[DUPLICATES] != REPEATS)
      fail($sformatf("round %0d counted %0d accepted and %0d duplicates", round, counter_regs[ACCEPTED], counter_regs[DUPLICATES]));
    if (counter_regs[STALLS] == 0)
      fail("no stall counted across the intake hold");

    // core reset alone in traffic, with a snapshot written while it is held
    start_round();
    wait_sent(20, 400);
    assert_core_reset();
    repeat (4) @(posedge apb_clk);
    expect_register(ADDR_STATUS, 32'h4);
    apb_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    write_counts = counts_at_complete;
    apb_read(ADDR_STATUS, status);
    if (status !== 32'h6)
      fail($sformatf("STATUS reads %h while a snapshot waits for the core reset, expected 6", status));
    release_core_reset();
    wait_recovered();
    finish_snapshot(1'b1);
    foreach (counter_regs[counter])
      if (counter_regs[counter] != 0)
        fail($sformatf("counter %0d reads %0d after the core reset", counter, counter_regs[counter]));

    // a full round after the core reset
    start_round();
    wait_sent(32, 400);
    take_snapshot(1'b0);
    wait_sent(FINGERPRINTS + REPEATS, 1000);
    quiet_snapshot();
    if (counter_regs[ACCEPTED] != FINGERPRINTS + REPEATS || counter_regs[DUPLICATES] != REPEATS)
      fail($sformatf("round %0d counted %0d accepted and %0d duplicates", round, counter_regs[ACCEPTED], counter_regs[DUPLICATES]));

    $display("%0d fingerprints accepted, %0d results checked, %0d flagged, %0d snapshots, %0d APB transfers, %0d clk cycles",
             accepted_total, returned_total, flagged_total, snapshots, apb_transfers, edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
