`timescale 1ns/1ps

module four_state_tb;

  localparam int FINGERPRINTS = 48;
  localparam int REPEATS = 12;  // fingerprints sent twice, so some results are duplicates
  localparam int CLK_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 12;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_reset_n = 1'b1;
  logic         fp_valid = 1'b0;
  logic         fp_ready;
  logic [255:0] fp_digest = '0;
  logic [63:0]  fp_descriptor = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_digest;
  logic [63:0]  res_descriptor;
  logic         res_duplicate;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  cancrinite_bf dut (.*);

  always #0.588 clk = !clk;
  always #5.0 apb_clk = !apb_clk;

  // CHECKS
  // Sampling starts once both resets have been held long enough to act and runs
  // to the end, on the falling edge of each output's own clock.
  typedef enum int {FP_READY, RES_VALID, RES_DUPLICATE, SCAN_OUT, APB_PREADY, APB_PSLVERR, APB_PRDATA} output_e;

  string  output_names [7] = '{"fp_ready", "res_valid", "res_duplicate", "scan_out",
                               "apb_pready", "apb_pslverr", "apb_prdata"};
  bit     checking = 1'b0;
  int     samples = 0;
  int     unknowns = 0;
  int     unknown_count [7];
  realtime unknown_first [7];
  realtime unknown_last [7];
  int     clk_cycles = 0;
  int     duplicate_unknown_valid = 0;

  task automatic sample(output_e which, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (unknown_count[which] == 0)
        unknown_first[which] = $realtime;
      unknown_last[which] = $realtime;
      unknown_count[which]++;
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("unknown %s = %b at %0.3f ns", output_names[which], value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    clk_cycles++;
    if (checking) begin
      sample(FP_READY, 32'(fp_ready));
      sample(RES_VALID, 32'(res_valid));
      sample(RES_DUPLICATE, 32'(res_duplicate));
      if ($isunknown(res_duplicate) && res_valid !== 1'b0)
        duplicate_unknown_valid++;
      sample(SCAN_OUT, 32'(scan_out));
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample(APB_PREADY, 32'(apb_pready));
      sample(APB_PSLVERR, 32'(apb_pslverr));
      if (apb_psel)
        sample(APB_PRDATA, apb_prdata);
    end
  end

  // APB
  int apb_transfers = 0;
  int apb_errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic error);
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_transfers++;
  endtask

  task automatic apb_expect(input logic write, input logic [11:0] address,
                            input logic [31:0] data, input logic [31:0] expected,
                            input logic expected_error);
    logic [31:0] read_data;
    logic        error;
    apb_access(write, address, data, read_data, error);
    if (error !== expected_error || (!write && read_data !== expected)) begin
      apb_errors++;
      $display("APB %s 0x%03h: data %h error %b, expected %h error %b",
               write ? "write" : "read", address, read_data, error, expected, expected_error);
    end
  endtask

  // FINGERPRINT TRAFFIC
  logic [255:0] digests [FINGERPRINTS];
  int sent = 0;
  int received = 0;
  int duplicates = 0;
  int ready_cycle = -1;

  int seed = 7;

  initial begin
    void'($urandom(seed));
    for (int i = 0; i < FINGERPRINTS; i++)
      for (int w = 0; w < 8; w++)
        digests[i][32*w +: 32] = $urandom;
    for (int i = 0; i < REPEATS; i++)
      digests[FINGERPRINTS - REPEATS + i] = digests[2 * i];
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      received++;
      if (res_duplicate === 1'b1)
        duplicates++;
    end
  end

  // SEQUENCE
  logic [31:0] ignored_data;
  string       failures = "";
  logic        ignored_error;

  initial begin
    // Power-up state is X everywhere. Both resets assert asynchronously between edges.
    #3.1;
    rst_n = 1'b0;
    #2.3;
    apb_reset_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    #0.2;
    apb_reset_n = 1'b1;
    repeat (5) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    fork
      begin : fingerprints
        while (fp_ready !== 1'b1 && clk_cycles < CLK_TIMEOUT)
          @(posedge clk);
        ready_cycle = clk_cycles;
        while (sent < FINGERPRINTS && clk_cycles < CLK_TIMEOUT) begin
          #0.1;
          fp_valid      = ($urandom % 4) != 0;
          fp_digest     = digests[sent];
          fp_descriptor = 64'(sent);
          res_ready     = ($urandom % 3) != 0;
          @(posedge clk);
          if (fp_valid && fp_ready === 1'b1)
            sent++;
        end
        #0.1;
        fp_valid  = 1'b0;
        res_ready = 1'b1;
        while (received < sent && clk_cycles < CLK_TIMEOUT)
          @(posedge clk);
      end
      begin : registers
        apb_expect(1'b0, 12'h000, '0, 32'h4342_4631, 1'b0);
        apb_expect(1'b0, 12'h004, '0, 32'h0000_0003, 1'b0);
        apb_expect(1'b0, 12'h100, '0, 32'h0000_0000, 1'b1);
        apb_access(1'b0, 12'h00C, '0, ignored_data, ignored_error);
        repeat (40) @(posedge apb_clk);
        apb_expect(1'b1, 12'h008, 32'h2, '0, 1'b0);
        repeat (4) @(posedge apb_clk);
        apb_access(1'b0, 12'h010, '0, ignored_data, ignored_error);
        apb_expect(1'b1, 12'h3FC, 32'hFFFF_FFFF, '0, 1'b1);
      end
    join

    repeat (20) @(posedge clk);
    checking = 1'b0;

    $display("FIGURE clk_cycles %0d", clk_cycles);
    $display("FIGURE fp_ready_cycle %0d", ready_cycle);
    $display("FIGURE fingerprints %0d sent %0d received %0d duplicates", sent, received, duplicates);
    $display("FIGURE apb_transfers %0d mismatches %0d", apb_transfers, apb_errors);
    $display("FIGURE samples %0d unknown %0d", samples, unknowns);
    for (int i = 0; i < 7; i++)
      if (unknown_count[i] != 0)
        $display("FIGURE unknown %s %0d samples from %0.3f ns to %0.3f ns",
                 output_names[i], unknown_count[i], unknown_first[i], unknown_last[i]);
    $display("FIGURE res_duplicate unknown with res_valid not low %0d", duplicate_unknown_valid);

    if (unknowns != 0)
      failures = {failures, $sformatf("; %0d unknown control samples of %0d", unknowns, samples)};
    if (ready_cycle < 0 || ready_cycle >= CLK_TIMEOUT)
      failures = {failures, $sformatf("; fp_ready never rose within %0d clk cycles", CLK_TIMEOUT)};
    else if (sent != FINGERPRINTS || received != sent)
      failures = {failures, $sformatf("; %0d of %0d fingerprints sent, %0d results back", sent, FINGERPRINTS, received)};
    if (apb_errors != 0)
      failures = {failures, $sformatf("; %0d APB transfers read wrong", apb_errors)};

    if (failures == "")
      $display("FOUR-STATE PASS: 0 unknown control samples of %0d over %0d clk cycles, %0d fingerprints, %0d APB transfers",
               samples, clk_cycles, sent, apb_transfers);
    else
      $display("FOUR-STATE FAIL: %s", failures.substr(2, failures.len() - 1));
    $finish;
  end

endmodule
