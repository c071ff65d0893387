// -----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real         CLK_DEFAULT   = 8.51;
  localparam real         REG_PERIOD    = 20.0;
  localparam real         REG_OFFSET    = 3.0;
  localparam real         DRIVE_DELAY   = 1.0;
  localparam int          RESET_CYCLES  = 40;
  localparam int          IDLE_CYCLES   = 512;
  localparam int          BEAM_LATENCY  = 32;
  localparam int          ACK_LIMIT     = 600;
  localparam int          BEATS         = 64;
  localparam int          BEAMS         = 128;
  localparam int          SECTOR_OFFSET = 8;
  localparam int          MAX_PRINTED   = 10;
  localparam real         SETUP_NS      = 40000.0;
  localparam logic [31:0] ID_VALUE      = 32'h5442_4601;
  localparam logic [31:0] ID_DEEP       = 32'h5442_4603;
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS   = 8'h02;
  localparam logic [7:0]  ADDR_COEF     = 8'h40;

  // The bank clear writes a word for each of the 16 channels of a bank and
  // each sample of history, after the two edges of the reset synchronizer.
  // stave_tready is awaited up to CLEAR_MARGIN cycles past the clear of
  // the deepest history.
  localparam int          BANK_CHANNELS = 16;
  localparam int          SYNC_EDGES    = 2;
  localparam int          MAX_HISTORY   = 1;
  localparam int          CLEAR_MARGIN  = 86;
  localparam int          CLEAR_LIMIT   = BANK_CHANNELS * (32 << MAX_HISTORY) + SYNC_EDGES + CLEAR_MARGIN;

  // Fan 0, tap 0: delay 0, fraction 0, shading 0.5. Beam k of fan 0 then
  // carries half the row 0 sample of stave k - 8.
  localparam logic [31:0] COEF_HALF     = 32'h0000_0400;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic        clk          = 1'b0;
  logic        reg_clk      = 1'b0;
  logic        rst_n        = 1'b0;
  logic        reg_rst_n    = 1'b0;
  logic        stave_tvalid = 1'b0;
  logic        stave_tlast  = 1'b0;
  logic [31:0] stave_tdata  = '0;
  logic        stave_tready;
  logic        beam_tvalid;
  logic        beam_tlast;
  logic [31:0] beam_tdata;
  logic [6:0]  beam_tuser;
  logic        beam_tready  = 1'b1;
  logic        reg_req      = 1'b0;
  logic        reg_we       = 1'b0;
  logic [7:0]  reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [3:0]  scan_in      = '0;
  logic [3:0]  scan_out;

  thrift_bf dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .stave_tvalid (stave_tvalid),
    .stave_tlast  (stave_tlast),
    .stave_tdata  (stave_tdata),
    .stave_tready (stave_tready),
    .beam_tvalid  (beam_tvalid),
    .beam_tlast   (beam_tlast),
    .beam_tdata   (beam_tdata),
    .beam_tuser   (beam_tuser),
    .beam_tready  (beam_tready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The clk period in ns comes from +period_ns, CLK_DEFAULT without it. Every
  // edge is placed at its own multiple of the half period, as in the
  // testbench, so that half periods that are not a whole number of
  // picoseconds do not round the same way each time and move the edges.
  real period_ns = 0.0;

  initial begin
    longint rises;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = CLK_DEFAULT;
    check_period();
    rises = 0;
    forever begin
      rises++;
      #((real'(rises) - 0.5) * period_ns - $realtime);
      clk = 1'b1;
      #(real'(rises) * period_ns - $realtime);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_OFFSET);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  // Outputs are sampled on the falling edge of their own clock, half a period
  // after the registers behind them were loaded.
  bit    released      = 1'b0;
  int    cycle         = 0;
  int    reg_cycle     = 0;
  int    unknown_count = 0;
  int    beams_seen    = 0;
  int    last_on_beam  = -1;
  int    last_cycle    = -1;
  int    order_errors  = 0;
  int    value_errors  = 0;
  string failures[$];

  logic [31:0] set_data [BEATS];

  function automatic void unknown(string name, logic [31:0] value, string domain, int at);
    unknown_count++;
    if (unknown_count <= MAX_PRINTED)
      $display("unknown  %s = %h at %s cycle %0d after release (%0.2f ns)",
               name, value, domain, at, $realtime);
  endfunction

  // Round to nearest, ties away from zero, of sample * 0.5
  function automatic logic [31:0] half_beam(logic [15:0] sample);
    int value;
    value = int'($signed(sample));
    if (value >= 0)
      return 32'((value + 1) / 2);
    return -32'((-value + 1) / 2);
  endfunction

  always @(negedge clk) begin
    if (released) begin
      cycle++;
      if ($isunknown(stave_tready))
        unknown("stave_tready", 32'(stave_tready), "clk", cycle);
      if ($isunknown(beam_tvalid))
        unknown("beam_tvalid", 32'(beam_tvalid), "clk", cycle);
      if ($isunknown(beam_tlast))
        unknown("beam_tlast", 32'(beam_tlast), "clk", cycle);
      if (beam_tvalid === 1'b1) begin
        if ($isunknown(beam_tuser))
          unknown("beam_tuser", 32'(beam_tuser), "clk", cycle);
        if ($isunknown(beam_tdata))
          unknown("beam_tdata", beam_tdata, "clk", cycle);
      end

      // Transfers at the coming rising edge
      if (beam_tvalid === 1'b1 && beam_tready) begin
        if (beam_tuser !== 7'(beams_seen))
          order_errors++;
        if (beam_tlast === 1'b1) begin
          last_on_beam = beams_seen;
          last_cycle   = cycle;
        end
        if (beams_seen < BEAMS / 2
            && beam_tdata !== half_beam(set_data[(beams_seen - SECTOR_OFFSET + BEATS) % BEATS][15:0]))
          value_errors++;
        beams_seen++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (released) begin
      reg_cycle++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", 32'(reg_ack), "reg_clk", reg_cycle);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        unknown("reg_rdata", reg_rdata, "reg_clk", reg_cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  task automatic clk_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_edge();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic send_beat(logic [31:0] data, bit last);
    bit taken;
    stave_tvalid = 1'b1;
    stave_tdata  = data;
    stave_tlast  = last;
    do begin
      @(negedge clk);
      taken = stave_tready === 1'b1;
      clk_edge();
    end while (!taken);
    stave_tvalid = 1'b0;
    stave_tlast  = 1'b0;
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited;
    reg_edge();
    reg_addr  = address;
    reg_we    = write;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    acknowledged = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    read_data = reg_rdata;
    reg_edge();
    reg_req = 1'b0;
    if (waited >= ACK_LIMIT)
      return;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    acknowledged = waited < ACK_LIMIT;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int          clear_cycles = -1;
  bit          clear_seen   = 1'b0;
  int          depth        = 0;
  int          clear_edge   = 0;
  logic [31:0] id_expected;
  int          lanes;
  string       lanes_source = "CONFIG";
  int          frame_cycles;
  int          set_end_cycle;
  int          check_cycles = 0;
  logic [31:0] id_read;
  logic [31:0] config_read;
  logic [31:0] status_read;
  bit          id_acknowledged;
  bit          config_acknowledged;
  bit          coef_acknowledged;
  bit          status_acknowledged;
  logic [31:0] unused_read;

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void report(string name, bit passed, string detail);
    $display("xcheck %s %s %s", pad(name, 9), pad(passed ? "ok" : "FAIL", 4), detail);
    if (!passed)
      failures.push_back(name);
  endfunction

  function automatic void finish_failed(string message);
    $display("XCHECK FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // Guards of the clk period. Inputs are driven DRIVE_DELAY after a rising
  // edge and stave_tready is sampled at the falling edge that follows, so
  // the drive must come first. The first register read waits out the bank
  // clear, up to CLEAR_LIMIT clk cycles at the deepest history, within
  // ACK_LIMIT reg_clk cycles.
  function automatic void check_period();
    if (DRIVE_DELAY >= period_ns / 2.0) begin
      $display("xcheck period FAIL clk period %0.3f ns: the drive %0.1f ns after a rising edge does not come before the falling edge",
               period_ns, DRIVE_DELAY);
      finish_failed("clk period too short for the drive delay");
    end
    if (CLEAR_LIMIT * period_ns >= ACK_LIMIT * REG_PERIOD) begin
      $display("xcheck period FAIL clk period %0.3f ns: %0d clk cycles of bank clear do not fit the acknowledge limit of %0d reg_clk cycles",
               period_ns, CLEAR_LIMIT, ACK_LIMIT);
      finish_failed("clk period too long for the acknowledge limit");
    end
  endfunction

  // Watchdog, extended by the frame once the set is sent
  initial begin
    fork
      #(SETUP_NS);
      wait (check_cycles > 0);
    join_any
    if (check_cycles > 0)
      #((check_cycles - cycle) * period_ns + SETUP_NS);
    $display("xcheck watchdog FAIL no end after %0.0f ns", $realtime);
    finish_failed("watchdog expired");
  end

  // Stave samples of the one set
  initial begin
    logic [31:0] state;
    state = 32'h1234_5679;
    for (int beat = 0; beat < BEATS; beat++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      set_data[beat] = state;
    end
  end

  // Both resets with both clocks running
  initial begin
    repeat (RESET_CYCLES)
      clk_edge();
    report("reset", stave_tready === 1'b0 && beam_tvalid === 1'b0 && reg_ack === 1'b0,
           $sformatf("stave_tready %b, beam_tvalid %b, reg_ack %b after %0d cycles in reset",
                     stave_tready, beam_tvalid, reg_ack, RESET_CYCLES));
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    released  = 1'b1;

    // Register traffic, the first read waiting out the bank clear. The rise
    // of stave_tready is judged once CONFIG has given the history depth.
    fork
      begin
        reg_access(1'b0, ADDR_ID, '0, id_read, id_acknowledged);
        reg_access(1'b0, ADDR_CONFIG, '0, config_read, config_acknowledged);
        reg_access(1'b1, ADDR_COEF, COEF_HALF, unused_read, coef_acknowledged);
      end
      begin
        while (stave_tready !== 1'b1 && cycle < CLEAR_LIMIT)
          clk_edge();
        clear_cycles = cycle;
        clear_seen   = stave_tready === 1'b1;
      end
    join

    // History depth from CONFIG bits 11:8, 32 << HISTORY samples
    if (config_acknowledged && !$isunknown(config_read) && config_read[31:12] == '0
        && config_read[11:8] <= MAX_HISTORY)
      depth = 32 << config_read[11:8];
    clear_edge  = BANK_CHANNELS * depth + SYNC_EDGES;
    id_expected = depth > 32 ? ID_DEEP : ID_VALUE;

    report("clear", depth > 0 && clear_seen && clear_cycles == clear_edge,
           {clear_seen ? $sformatf("stave_tready rose %0d cycles after release", clear_cycles)
                       : $sformatf("stave_tready still low %0d cycles after release", clear_cycles),
            depth == 0 ? ", no history depth from CONFIG"
            : clear_cycles == clear_edge ? ""
            : $sformatf(", expected at %0d for a history of %0d samples", clear_edge, depth)});
    report("register", id_acknowledged && id_read === id_expected && config_acknowledged
                       && config_read[7:0] inside {8'd4, 8'd8} && depth > 0 && coef_acknowledged,
           $sformatf("ID read %h, CONFIG read %h, coefficient write %s%s", id_read, config_read,
                     coef_acknowledged ? "acknowledged" : "not acknowledged",
                     id_read === id_expected || depth == 0 ? "" : $sformatf(", ID %h expected", id_expected)));

    // Frame length from LANES. force_lanes replaces CONFIG, to see the frame
    // check fail on a wrong length.
    lanes = int'(config_read[7:0]);
    if ($value$plusargs("force_lanes=%d", lanes))
      lanes_source = "force_lanes";
    if (!(lanes inside {4, 8}) || $isunknown(config_read)) begin
      report("frame", 1'b0, $sformatf("not run, LANES %0d from %s is neither 4 nor 8",
                                      lanes, lanes_source));
      finish_failed("no frame length");
    end
    frame_cycles = 16 + 8192 / lanes + 8;

    // One set, and a status read while its frame runs
    clk_edge();
    for (int beat = 0; beat < BEATS; beat++)
      send_beat(set_data[beat], beat == BEATS - 1);
    set_end_cycle = cycle;
    check_cycles  = set_end_cycle + frame_cycles + BEAM_LATENCY + IDLE_CYCLES;
    reg_access(1'b0, ADDR_STATUS, '0, status_read, status_acknowledged);

    // Beam 127 leaves the lanes as the frame ends, so beam_tlast follows the
    // last stave beat by the frame and the latency of the adder and the FIFO
    while (cycle < check_cycles)
      clk_edge();
    report("frame", beams_seen == BEAMS && last_on_beam == BEAMS - 1 && order_errors == 0
                    && value_errors == 0 && status_acknowledged && !$isunknown(status_read)
                    && last_cycle - set_end_cycle >= frame_cycles
                    && last_cycle - set_end_cycle <= frame_cycles + BEAM_LATENCY,
           $sformatf({"%0d beams, %s (frame %0d cycles, LANES %0d from %s), %0d out of order,",
                      " %0d fan 0 values wrong, STATUS %h"},
                     beams_seen,
                     last_cycle < 0 ? "no beam_tlast"
                                    : $sformatf("beam_tlast on beam %0d %0d cycles after the last stave beat",
                                                last_on_beam, last_cycle - set_end_cycle),
                     frame_cycles, lanes, lanes_source, order_errors, value_errors, status_read));
    report("unknown", unknown_count == 0 && cycle >= check_cycles,
           $sformatf("%0d clk and %0d reg_clk cycles after release, %0d unknown samples",
                     cycle, reg_cycle, unknown_count));

    if (failures.size() == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d checks failed", failures.size());
    end
    $finish;
  end

endmodule
