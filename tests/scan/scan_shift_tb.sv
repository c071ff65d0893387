// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of the four scan chains
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD      = 40.0;
  localparam real DRIVE_DELAY = 5.0;
  localparam int  MARGIN      = 8;
  localparam int  MAX_PRINTED = 5;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  // Both clock ports take the one tester clock, and the resets stay released
  logic        tester_clock = 1'b0;
  logic        rst_n        = 1'b1;
  logic        reg_rst_n    = 1'b1;
  logic        scan_en      = 1'b1;
  logic        test_mode    = 1'b1;
  logic [3:0]  scan_in      = '0;
  logic [3:0]  scan_out;
  logic        stave_tready;
  logic        beam_tvalid;
  logic        beam_tlast;
  logic [31:0] beam_tdata;
  logic [6:0]  beam_tuser;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  thrift_bf dut (
    .clk          (tester_clock),
    .reg_clk      (tester_clock),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .stave_tvalid (1'b0),
    .stave_tlast  (1'b0),
    .stave_tdata  (32'd0),
    .stave_tready (stave_tready),
    .beam_tvalid  (beam_tvalid),
    .beam_tlast   (beam_tlast),
    .beam_tdata   (beam_tdata),
    .beam_tuser   (beam_tuser),
    .beam_tready  (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    forever begin
      #(PERIOD / 2.0);
      tester_clock = 1'b1;
      #(PERIOD / 2.0);
      tester_clock = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Zeros past the chain's length flush the unknown start state, then a
  // walking one crosses a field of zeros, then alternating ones and zeros
  // follow, each section longer than the chain.
  function automatic int walking_index(int chain);
    return CHAIN_LENGTH[chain] + MARGIN;
  endfunction

  function automatic int pattern_length(int chain);
    return 3 * (CHAIN_LENGTH[chain] + MARGIN) + 1;
  endfunction

  function automatic logic pattern(int chain, int index);
    int alternating_start;
    alternating_start = 2 * (CHAIN_LENGTH[chain] + MARGIN) + 1;
    if (index == walking_index(chain))
      return 1'b1;
    if (index >= alternating_start && index < pattern_length(chain))
      return (index - alternating_start) % 2 == 0;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int compared  [CHAIN_COUNT];
  int wrong     [CHAIN_COUNT];
  int unknown   [CHAIN_COUNT];
  int first_one [CHAIN_COUNT];
  int failed;
  int cycles;

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  initial begin
    logic observed;
    logic expected;
    int   latency;
    bit   passed;

    if (CHAIN_COUNT != $bits(scan_in)) begin
      $display("scan chain count FAIL %0d chains in the chain file, %0d scan ports",
               CHAIN_COUNT, $bits(scan_in));
      $display("SCAN SHIFT FAIL");
      $error("chain count");
      $finish;
    end

    cycles = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compared[chain]  = 0;
      wrong[chain]     = 0;
      unknown[chain]   = 0;
      first_one[chain] = -1;
      if (pattern_length(chain) + CHAIN_LENGTH[chain] > cycles)
        cycles = pattern_length(chain) + CHAIN_LENGTH[chain];
    end

    // Scan data change after the rising edge and scan_out is sampled before
    // the next one, so the bit shifted in at cycle c leaves in cycle c + L.
    @(posedge tester_clock);
    #(DRIVE_DELAY);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern(chain, cycle);
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed = scan_out[chain];
        if (observed === 1'b1 && first_one[chain] < 0)
          first_one[chain] = cycle;
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + pattern_length(chain)) begin
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain]);
          compared[chain]++;
          if ($isunknown(observed)) begin
            unknown[chain]++;
          end else if (observed !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= MAX_PRINTED)
              $display("mismatch chain %0d cycle %0d: scan_out %b, %b shifted in at cycle %0d",
                       chain, cycle, observed, expected, cycle - CHAIN_LENGTH[chain]);
          end
        end
      end
      @(posedge tester_clock);
      #(DRIVE_DELAY);
    end

    // ---------------------------------------------------------------------------
    // Report
    // ---------------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      latency = first_one[chain] < 0 ? -1 : first_one[chain] - walking_index(chain);
      passed  = latency == CHAIN_LENGTH[chain] && wrong[chain] == 0 && unknown[chain] == 0
                && compared[chain] == pattern_length(chain);
      if (!passed)
        failed++;
      $display("scan chain %s %s %0d flops and %0d lockup latches in the chain file, walking one out after %0d cycles, %0d bits compared, %0d wrong, %0d unknown",
               pad($sformatf("%0d", chain), 2), pad(passed ? "ok" : "FAIL", 4),
               CHAIN_LENGTH[chain], CHAIN_LOCKUPS[chain], latency, compared[chain],
               wrong[chain], unknown[chain]);
    end
    $display("scan cycles %0d shift cycles of %0.0f ns", cycles, PERIOD);

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", failed);
    end
    $finish;
  end

endmodule
