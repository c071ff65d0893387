// -----------------------------------------------------------------------------
// reset_edge_tb.sv  Resets asserted just before clock edges
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_edge_tb;

  import reset_edge_results::*;

  localparam real         CLK_DEFAULT  = 8.51;
  localparam real         REG_PERIOD   = 20.0;
  localparam real         REG_OFFSET   = 3.0;
  localparam real         DRIVE_DELAY  = 1.0;
  localparam int          RESET_CYCLES = 40;
  localparam int          RESET_HOLD   = 3;
  localparam int          ACK_MARGIN   = 32;
  localparam int          BEATS        = 64;
  localparam int          SHORT_BEATS  = 10;
  localparam int          WRITE_AFTER  = 100;
  localparam real         SETUP_NS     = 40000.0;
  localparam logic [7:0]  ADDR_CONFIG  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_COUNT   = 8'h03;
  localparam logic [7:0]  ADDR_COEF    = 8'h40;
  localparam logic [7:0]  ADDR_SPARE   = 8'h41;

  // The bank clear writes a word for each of the 16 channels of a bank and
  // each sample of history, after the two edges of the reset synchronizer.
  // The wait for it covers the deepest history, and each rise is judged
  // once CONFIG has given the depth.
  localparam int          BANK_CHANNELS = 16;
  localparam int          SYNC_EDGES    = 2;
  localparam int          MAX_HISTORY   = 1;
  localparam int          CLEAR_MARGIN  = 86;
  localparam int          CLEAR_LIMIT   = BANK_CHANNELS * (32 << MAX_HISTORY) + SYNC_EDGES + CLEAR_MARGIN;

  // stave_tready rises at the 16th edge of a frame, and the frame ends at
  // edge 16 + 8,192/LANES + 8 (beam_tready high), where BUSY falls. The
  // coefficient word loads at the edge after that.
  localparam int          WRITE_CYCLES    = 16;
  localparam int          DRAIN_CYCLES    = 8;
  localparam int          WATCHDOG_FRAMES = 24;
  localparam int          WATCHDOG_CLEARS = 12;

  // A frame-end trial must land within this many clk edges of the BUSY fall
  localparam int          END_WINDOW      = 2;

  // reg_rst_n trials: lead in ns before edge (frame end + offset)
  localparam int          TRIALS = 8;
  localparam int          TRIAL_EDGE [TRIALS] = '{-1, 0, 0, 0, 1, 1, 1, 2};
  localparam real         TRIAL_LEAD [TRIALS] = '{0.3, 0.1, 0.3, 0.6, 0.1, 0.3, 0.6, 0.3};

  // rst_n trials in mid-frame with STATUS addressed: lead in ns before a
  // clk edge
  localparam int          BUSY_TRIALS = 2;
  localparam real         BUSY_LEAD [BUSY_TRIALS] = '{0.3, 4.0};

  // reg_rst_n trials with reg_req high: lead in ns before the reg_clk edge
  // that follows a capture, negative after it
  localparam int          BUS_TRIALS = 4;
  localparam real         BUS_LEAD [BUS_TRIALS] = '{0.05, 0.3, 1.0, -0.05};

  // rst_n trials LATE_LEAD ns before the clk edge E1 that takes a beat, in
  // mid-set or the last of a set with stave_tlast, while one stave writer
  // flop is cleared LATE_CLEAR ns after the others. A STATUS read is
  // applied at E1 plus each of LATE_OFFSETS edges. The read's capture lies
  // at least CAPTURE_CLEAR ns from a clk edge.
  localparam real         LATE_LEAD     = 0.1;
  localparam real         LATE_CLEAR    = 0.3;
  localparam int          LATE_BEATS    = 2;
  localparam int          LATE_BEAT [LATE_BEATS] = '{31, 63};
  localparam int          LATE_FLOPS    = 7;
  localparam int          LATE_OFFSETS  = 3;
  localparam int          LATE_TRIALS   = LATE_BEATS * LATE_FLOPS * LATE_OFFSETS;
  localparam real         CAPTURE_CLEAR = 0.5;

  // The captures of the reg_rst_n trials above and of those while a request
  // is synchronized lie AHEAD_LOW to AHEAD_HIGH ns ahead of a clk edge where
  // the trial's arrangement allows that at the clk period (always at
  // 8.51 ns), else within the window that it allows. The edges that a trial
  // orders lie EDGE_GAP apart, and its guard fails below half of that (clk
  // edges are rounded to the picosecond). The next PHASE_TRIES reg_clk edges
  // are tried before reg_clk is stretched once to place the capture.
  localparam real         AHEAD_LOW   = 4.0;
  localparam real         AHEAD_HIGH  = 7.5;
  localparam real         EDGE_GAP    = 0.02;
  localparam int          PHASE_TRIES = 8;
  localparam int          EDGE_RING   = 256;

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
  // picoseconds do not round the same way each time and move the edges
  // away from clk_edge_after.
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

  // The low phase is stretched once by reg_stretch, which pick_capture sets
  // while reg_clk is high
  real reg_stretch = 0.0;

  initial begin
    #(REG_OFFSET);
    forever begin
      #(REG_PERIOD / 2.0 + reg_stretch);
      reg_stretch = 0.0;
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
    end
  end

  // Rising clk edges, counted from 1, the last EDGE_RING of them with their
  // times
  int      clk_edges   = 0;
  int      ready_edge  = -1;
  int      ready_rises = 0;
  bit      ready_last  = 1'b0;
  realtime rise_times [EDGE_RING];

  always @(posedge clk) begin
    clk_edges++;
    rise_times[clk_edges % EDGE_RING] = $realtime;
  end

  always @(negedge clk) begin
    if (stave_tready === 1'b1 && !ready_last) begin
      ready_rises++;
      ready_edge = clk_edges;
    end
    ready_last = stave_tready === 1'b1;
  end

  // Time of the first rising clk edge after a given time
  function automatic realtime clk_edge_after(realtime at);
    return period_ns / 2.0 + period_ns * $floor((at - period_ns / 2.0) / period_ns + 1.0);
  endfunction

  // Number of the rising clk edge nearest to a given time
  function automatic int edge_number(realtime at);
    return int'($floor((at - period_ns / 2.0) / period_ns + 0.5)) + 1;
  endfunction

  // Frame length, history depth and acknowledge limit, set from CONFIG
  int lanes        = 0;
  int frame_cycles = 0;
  int depth        = 0;
  int clear_edge   = 0;
  int release_rise = -1;
  int ack_limit    = ACK_MARGIN;

  // COEF words from the depth. The old and new delays, depth/2 - 1 and
  // depth/2, differ in every delay bit (01111 and 10000 at depth 32), and
  // the refused word has the largest delay with a fraction of 1.
  logic [31:0] coef_old;
  logic [31:0] coef_new;
  logic [31:0] coef_refused;

  // frame_end_shift moves the frame-end trials by that many clk edges, to
  // see their landing check fail
  int frame_end_shift = 0;

  initial
    void'($value$plusargs("frame_end_shift=%d", frame_end_shift));

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  string       problems[$];
  logic [31:0] read_data;

  // ---------------------------------------------------------------------------
  // Arrangement guards
  // ---------------------------------------------------------------------------

  // A trial whose arrangement does not hold at the clk period still runs,
  // and the run fails
  function automatic void arrangement_failed(string text);
    $error("%s", text);
    problems.push_back(text);
  endfunction

  function automatic real larger(real first, real second);
    return first > second ? first : second;
  endfunction

  function automatic real smaller(real first, real second);
    return first < second ? first : second;
  endfunction

  // Time of rising clk edge number, which has already passed
  function automatic realtime rise_of(int number);
    if (number < 1 || number > clk_edges || clk_edges - number >= EDGE_RING) begin
      arrangement_failed($sformatf("clk edge %0d is not among the recorded edges", number));
      return 0.0;
    end
    return rise_times[number % EDGE_RING];
  endfunction

  // The edges that a trial is built on must come in the order given
  function automatic bit expect_order(string label, string names [$], realtime times [$]);
    string listed;
    bit    ordered;
    listed  = "";
    ordered = 1'b1;
    foreach (times[i]) begin
      if (i > 0) begin
        listed = {listed, ", "};
        if (times[i] - times[i - 1] < EDGE_GAP / 2.0)
          ordered = 1'b0;
      end
      listed = {listed, $sformatf("%s %0.3f ns", names[i], times[i])};
    end
    if (!ordered)
      arrangement_failed($sformatf("%s: edges out of order (%0.3f ns clk, %0.1f ns reg_clk): %s",
                                   label, period_ns, REG_PERIOD, listed));
    return ordered;
  endfunction

  // A reset lead ns before a clk edge must fall within the cycle that the
  // edge ends
  function automatic bit lead_fits(string name, real lead);
    if (lead >= EDGE_GAP && lead <= period_ns - EDGE_GAP)
      return 1'b1;
    arrangement_failed($sformatf("%s: a lead of %0.2f ns does not fit in a clk period of %0.3f ns",
                                 name, lead, period_ns));
    return 1'b0;
  endfunction

  // Inputs are driven DRIVE_DELAY after a rising clk edge and stave_tready
  // is sampled at the falling edge that follows, so the drive comes first
  function automatic void check_period();
    if (DRIVE_DELAY >= period_ns / 2.0) begin
      $display("reset edge period FAIL clk period %0.3f ns: the drive %0.1f ns after a rising edge does not come before the falling edge",
               period_ns, DRIVE_DELAY);
      finish_failed("clk period too short for the drive delay");
    end
  endfunction

  // Window of the time from a capture to the first clk edge after it, for
  // a reset lead ns before the reg_clk edge that follows the capture (after
  // it where lead is negative). The capture lies clear of clk edges, the
  // reset comes after the second clk edge after the capture and before the
  // third, where the access is copied, and the reg_clk edge after the
  // capture comes before the copy as well. Where no capture allows the
  // reg_clk edge before the copy, the window leaves it out, and where none
  // allows the reset before the copy either, it only keeps the capture
  // clear of clk edges. The trial's guard then fails. Trials that
  // copy_can_follow finds too short for the reg_clk edge to precede the
  // copy take late_edge_window instead.
  function automatic void capture_window(real lead, output real low, output real high);
    real copy_low;
    low  = EDGE_GAP;
    high = period_ns - EDGE_GAP;
    copy_low = larger(low, REG_PERIOD - 2.0 * period_ns - lead + EDGE_GAP);
    if (copy_low <= smaller(high, REG_PERIOD - period_ns - lead - EDGE_GAP)) begin
      low  = copy_low;
      high = smaller(high, REG_PERIOD - period_ns - lead - EDGE_GAP);
      if (larger(low, REG_PERIOD - 2.0 * period_ns + EDGE_GAP) <= high)
        low = larger(low, REG_PERIOD - 2.0 * period_ns + EDGE_GAP);
    end
    if (larger(low, AHEAD_LOW) <= smaller(high, AHEAD_HIGH)) begin
      low  = larger(low, AHEAD_LOW);
      high = smaller(high, AHEAD_HIGH);
    end
  endfunction

  // Whether the copy at the third clk edge after a capture can come after
  // an event that follows the capture by after ns. At most three clk
  // periods lie between the capture and the copy.
  function automatic bit copy_can_follow(real after);
    return 3.0 * period_ns - after >= 2.0 * EDGE_GAP;
  endfunction

  // Window as in capture_window for a trial whose reg_clk edge after the
  // capture cannot come before the copy. The edge and a reset after it come
  // after the copy, and a reset lead ns ahead of the edge still lies
  // between the second clk edge and the copy.
  function automatic void late_edge_window(real lead, output real low, output real high);
    low  = EDGE_GAP;
    high = smaller(period_ns - EDGE_GAP, REG_PERIOD - 2.0 * period_ns - EDGE_GAP);
    if (lead > 0.0) begin
      low  = larger(low, REG_PERIOD - 2.0 * period_ns - lead + EDGE_GAP);
      high = smaller(high, REG_PERIOD - period_ns - lead - EDGE_GAP);
    end
    if (larger(low, AHEAD_LOW) <= smaller(high, AHEAD_HIGH)) begin
      low  = larger(low, AHEAD_LOW);
      high = smaller(high, AHEAD_HIGH);
    end
  endfunction

  function automatic real ahead_of_clk(realtime capture);
    return clk_edge_after(capture) - capture;
  endfunction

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

  task automatic send_set(int beats);
    clk_edge();
    for (int beat = 0; beat < beats; beat++)
      send_beat({16'(beat * 7 + 1), 16'(beat * 3 - 5)}, beat == beats - 1);
  endtask

  // Raises a request and returns the reg_clk edge that captures it
  task automatic raise_request(bit write, logic [7:0] address, logic [31:0] data,
                               output realtime capture);
    reg_edge();
    reg_addr  = address;
    reg_we    = write;
    reg_wdata = data;
    reg_req   = 1'b1;
    capture   = $realtime - DRIVE_DELAY + REG_PERIOD;
  endtask

  // Returns after the reg_clk edge before the one that captures a request,
  // which lies low to high ns ahead of a clk edge. Where none of the next
  // PHASE_TRIES edges does, as where three clk periods come close to one
  // reg_clk period and the phase hardly moves, the low phase of reg_clk is
  // stretched once by a whole number of picoseconds, so that the capture
  // lies in the middle of the window.
  task automatic pick_capture(real low, real high, output realtime capture);
    int  tries;
    real stretch;
    tries = 0;
    do begin
      reg_edge();
      capture = $realtime - DRIVE_DELAY + REG_PERIOD;
      tries++;
    end while ((ahead_of_clk(capture) < low || ahead_of_clk(capture) > high) && tries < PHASE_TRIES);
    if (ahead_of_clk(capture) < low || ahead_of_clk(capture) > high) begin
      stretch = ahead_of_clk(capture) - (low + high) / 2.0;
      stretch = stretch - period_ns * $floor(stretch / period_ns);
      stretch = $floor(stretch * 1000.0 + 0.5) / 1000.0;
      reg_stretch = stretch;
      capture     = capture + stretch;
    end
  endtask

  task automatic finish_request(string name);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ack_limit);
    read_data = reg_rdata;
    reg_edge();
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 2 * ack_limit) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= ack_limit)
      problems.push_back($sformatf("%s not acknowledged", name));
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, string name);
    realtime capture;
    raise_request(write, address, data, capture);
    finish_request(name);
  endtask

  // The master is reset with the port, so it drops its request
  task automatic request_reset();
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (RESET_HOLD)
      reg_edge();
    reg_rst_n = 1'b1;
    repeat (RESET_HOLD)
      reg_edge();
  endtask

  // rst_n is released DRIVE_DELAY after a clk edge, so the count of edges
  // waited is the number of the edge at which stave_tready rose. The rise
  // after the first release is judged once CONFIG has been read.
  task automatic wait_clear(string name);
    int waited;
    waited = 0;
    while (stave_tready !== 1'b1 && waited < CLEAR_LIMIT) begin
      clk_edge();
      waited++;
    end
    if (stave_tready !== 1'b1)
      problems.push_back($sformatf("no bank clear end after %s", name));
    else if (depth == 0)
      release_rise = waited;
    else
      judge_clear(name, waited);
  endtask

  function automatic void judge_clear(string name, int rise);
    if (rise != clear_edge)
      problems.push_back($sformatf("stave_tready rose at clk edge %0d after %s, expected at %0d for a history of %0d samples",
                                   rise, name, clear_edge, depth));
  endfunction

  task automatic compute_reset();
    rst_n = 1'b0;
    repeat (4)
      clk_edge();
    rst_n = 1'b1;
  endtask

  // Waits until lead ns before rising clk edge number edge
  task automatic before_edge(int edge_number, real lead, string name);
    if (clk_edges >= edge_number - 1) begin
      problems.push_back($sformatf("%s: edge %0d already passed", name, edge_number));
      return;
    end
    if (!lead_fits(name, lead))
      return;
    wait (clk_edges == edge_number - 1);
    #(period_ns - lead);
  endtask

  // Waits until lead ns before the edge at which an access captured at
  // capture is applied. The request synchronizer takes two clk edges and the
  // copy one more, so the access applies at the fourth edge. The capture
  // must lie clear of clk edges.
  task automatic before_apply(realtime capture, real lead);
    string label;
    int    first;
    label = $sformatf("rst_n trial %0.2f ns before an apply", lead);
    first = edge_number(clk_edge_after(capture));
    if (!lead_fits(label, lead))
      return;
    #(clk_edge_after(capture) + 3.0 * period_ns - lead - $realtime);
    void'(expect_order(label, {"clk edge", "capture", "first clk edge", "third clk edge", "rst_n"},
                       {rise_of(first - 1), capture, rise_of(first), rise_of(first + 2), $realtime}));
  endtask

  // ---------------------------------------------------------------------------
  // Access outcome after reg_rst_n
  // ---------------------------------------------------------------------------

  function automatic void outcome_failed(string text);
    $error("%s", text);
    problems.push_back(text);
  endfunction

  function automatic string access_text(bit write, logic [7:0] address, logic [23:0] data);
    if (write)
      return $sformatf("write of %h to %h", data, address);
    return $sformatf("read of %h", address);
  endfunction

  // The copy at the third clk edge after the capture must hold the
  // captured access. The compute side sees the request fall at the second
  // clk edge after reg_rst_n. An access that starts by that edge is applied
  // whole and a later one is abandoned, and the handshake is idle after the
  // third edge. No frame runs during these trials, so an access starts at
  // the clk edge after the copy, where a read loads the read data register
  // and a COEF write raises its enable (its register loads one edge later).
  // Every arrangement of the trials is judged, and only a failure prints.
  // Returns the outcome seen.
  function automatic string reset_outcome(string label, int first, realtime fall, bit write,
                                          logic [7:0] address, logic [23:0] data);
    int    seen;
    int    started;
    string expected;
    string observed;
    string access;
    seen     = edge_number(clk_edge_after(fall)) + 1;
    expected = first + 3 <= seen ? "applied whole" : "abandoned";
    access   = access_text(write, address, data);

    if (write && address[7:6] == 2'b01)
      started = word_load_at > copy_at ? edge_number(word_load_at) - 1 : 0;
    else
      started = apply_at > copy_at ? edge_number(apply_at) : 0;
    if (started == 0)
      observed = "abandoned";
    else if (started <= seen)
      observed = "applied whole";
    else
      observed = $sformatf("applied at clk edge %0d, after the request fall was seen at edge %0d",
                           started, seen);

    if (copy_at < 0.0 || edge_number(copy_at) != first + 2)
      outcome_failed($sformatf("%s: no copy at clk edge %0d, the third after the capture (last copy at %0.3f ns)",
                               label, first + 2, copy_at));
    else if (copy_address !== address || copy_write !== write || (write && copy_data !== data))
      outcome_failed($sformatf("%s: %s copied, %s captured", label,
                               access_text(copy_write, copy_address, copy_data), access));
    if (observed != expected)
      outcome_failed($sformatf("%s: %s %s, expected %s", label, access, observed, expected));
    if (edge_number(handshake_busy_at) > seen)
      outcome_failed($sformatf("%s: handshake still busy after clk edge %0d, the third after reg_rst_n (last busy after edge %0d)",
                               label, seen + 1, edge_number(handshake_busy_at)));
    return $sformatf("%s %s", access, observed);
  endfunction

  // Trials whose reg_clk edge, or reset after it, had to come after the copy
  function automatic void late_edge_note(string label, realtime capture, realtime fall, realtime copy,
                                         string late, realtime late_at, string outcome);
    $display("reset edge NOTE %s, clk period %0.3f ns: capture at %0.3f ns, reg_rst_n at %0.3f ns, copy at %0.3f ns, next reg_clk edge at %0.3f ns. The copy comes within three clk periods (%0.3f ns) of the capture, too soon for the %s %0.3f ns after the capture to come first, so the trial ran with the copy first and its hazard cannot occur at this period. Outcome: %s.",
             label, period_ns, capture, fall, copy, capture + REG_PERIOD, 3.0 * period_ns, late,
             late_at - capture, outcome);
  endfunction

  // Starts a frame from one set, returns the edge at which it ends
  task automatic start_frame(output int frame_end);
    int rises;
    rises = ready_rises;
    send_set(BEATS);
    wait (ready_rises > rises);
    frame_end = ready_edge - WRITE_CYCLES + frame_cycles;
  endtask

  // The frame state's fall is recorded by the bound port check at the clk
  // edge that ends the frame, so the trial is judged against the frame in
  // which it was placed. The fall is waited for, as a trial may come first.
  task automatic check_frame_end(int trial, int trial_edge, int falls);
    int fall_edge;
    int waited;
    waited = 0;
    while (busy_falls == falls && waited < frame_cycles) begin
      clk_edge();
      waited++;
    end
    if (busy_falls == falls) begin
      problems.push_back($sformatf("reg_rst_n trial %0d: no BUSY fall within %0d edges of edge %0d",
                                   trial, frame_cycles, trial_edge));
      return;
    end
    fall_edge = edge_number(busy_fall_at);
    $display("trial reg_rst_n %0d at clk edge %0d, BUSY fell at edge %0d", trial, trial_edge,
             fall_edge);
    if (trial_edge < fall_edge - END_WINDOW || trial_edge > fall_edge + END_WINDOW)
      problems.push_back($sformatf("reg_rst_n trial %0d at clk edge %0d is %0d edges from the BUSY fall at edge %0d, more than %0d",
                                   trial, trial_edge, trial_edge - fall_edge, fall_edge, END_WINDOW));
  endtask

  // ---------------------------------------------------------------------------
  // Late clear of one stave writer flop
  // ---------------------------------------------------------------------------

  // RTL simulation clears every flop at the instant rst_n falls. A clear
  // that lands late is emulated by forcing the flop to its old value at the
  // fall and to 0 LATE_CLEAR ns later. It is released after the next clk
  // edge, where its own reset branch holds it at 0.
  logic       late_bit;
  logic [5:0] late_beat;
  int         late_after = 0;

  function automatic string late_name(int flop);
    case (flop)
      1:       return "stave_tready";
      2:       return "clear_done";
      3:       return "set_ready";
      4:       return "beat_q";
      5:       return "dropping_q";
      6:       return "framing_error";
      default: return "no flop";
    endcase
  endfunction

  function automatic logic late_value(int flop);
    case (flop)
      1:       return dut.u_stave_writer.stave_tready;
      2:       return dut.u_stave_writer.clear_done;
      3:       return dut.u_stave_writer.set_ready;
      5:       return dut.u_stave_writer.dropping_q;
      6:       return dut.u_stave_writer.framing_error;
      default: return 1'b0;
    endcase
  endfunction

  task automatic late_force(int flop);
    case (flop)
      1:       force dut.u_stave_writer.stave_tready  = late_bit;
      2:       force dut.u_stave_writer.clear_done    = late_bit;
      3:       force dut.u_stave_writer.set_ready     = late_bit;
      4:       force dut.u_stave_writer.beat_q        = late_beat;
      5:       force dut.u_stave_writer.dropping_q    = late_bit;
      6:       force dut.u_stave_writer.framing_error = late_bit;
      default: ;
    endcase
  endtask

  task automatic late_release(int flop);
    case (flop)
      1:       release dut.u_stave_writer.stave_tready;
      2:       release dut.u_stave_writer.clear_done;
      3:       release dut.u_stave_writer.set_ready;
      4:       release dut.u_stave_writer.beat_q;
      5:       release dut.u_stave_writer.dropping_q;
      6:       release dut.u_stave_writer.framing_error;
      default: ;
    endcase
  endtask

  // Nothing is set before the reset, so the read must return 0, both as
  // before the reset and all cleared. The read's capture is placed first
  // and the set is started so that beat number beat is taken at E1.
  task automatic late_clear_trial(int beat, int flop, int offset);
    realtime rise;
    realtime capture;
    realtime fall;
    int      first;
    int      fall_edge;
    int      start;
    int      applied;
    bit      arranged;
    string   label;

    reg_access(1'b0, ADDR_STATUS, '0, "STATUS read before a late clear trial");
    if (read_data !== '0)
      arrangement_failed($sformatf("STATUS reads %h before a late clear trial", read_data));

    // Capture edge
    wait (reg_stretch == 0.0);
    reg_edge();
    rise    = $realtime - DRIVE_DELAY;
    capture = rise;
    do begin
      capture   = capture + REG_PERIOD;
      first     = edge_number(clk_edge_after(capture));
      fall_edge = first + 3 - offset;
      start     = fall_edge - beat;
    end while (start <= clk_edges + 2 || ahead_of_clk(capture) < CAPTURE_CLEAR
               || ahead_of_clk(capture) > period_ns - CAPTURE_CLEAR);

    arranged = 1'b0;
    fork
      // Beats 0 to beat, back to back
      begin
        wait (clk_edges == start - 1);
        #(DRIVE_DELAY);
        for (int number = 0; number <= beat; number++) begin
          stave_tvalid = 1'b1;
          stave_tdata  = {16'(number * 5 + 3), 16'(number * 11 - 2)};
          stave_tlast  = number == BEATS - 1;
          @(negedge clk);
          if (stave_tready !== 1'b1)
            arrangement_failed($sformatf("late clear trial: beat %0d not taken at clk edge %0d",
                                         number, clk_edges + 1));
          clk_edge();
        end
        stave_tvalid = 1'b0;
        stave_tlast  = 1'b0;
      end

      // STATUS read
      begin
        #(capture - REG_PERIOD + DRIVE_DELAY - $realtime);
        reg_addr  = ADDR_STATUS;
        reg_we    = 1'b0;
        reg_wdata = '0;
        reg_req   = 1'b1;
        finish_request("STATUS read during a late clear");
      end

      // rst_n and the late clear
      begin
        wait (clk_edges == fall_edge - 1);
        #(period_ns - LATE_LEAD);
        arranged  = stave_tvalid === 1'b1 && stave_tready === 1'b1
                    && dut.u_stave_writer.beat_q === 6'(beat);
        late_bit  = late_value(flop);
        late_beat = dut.u_stave_writer.beat_q;
        fall      = $realtime;
        rst_n     = 1'b0;
        late_force(flop);
        #(LATE_CLEAR);
        late_bit  = 1'b0;
        late_beat = '0;
        late_force(flop);
        clk_edge();
        late_release(flop);
        repeat (2)
          clk_edge();
        rst_n = 1'b1;
        wait_clear("rst_n with a late clear");
      end
    join

    // Verdict of the read
    applied = edge_number(apply_at) - fall_edge;
    label   = $sformatf("rst_n %0.1f ns before beat %0d%s is taken, %s cleared %0.1f ns late, STATUS read applied at E1%s%0d",
                        LATE_LEAD, beat, beat == BEATS - 1 ? " (stave_tlast)" : "", late_name(flop),
                        LATE_CLEAR, applied < 0 ? "-" : "+", applied < 0 ? -applied : applied);
    $display("trial %s returns %h", label, read_data);
    checked[7]++;
    if (arranged && applied >= 0 && applied <= 2) begin
      windows[7]++;
      late_after += applied > 0;
    end
    if (!arranged)
      arrangement_failed($sformatf("%s: no beat %0d taken at E1", label, beat));
    if (read_data !== '0)
      violation(7, fall, "reset_edge_tb", "reg_rdata",
                $sformatf("%h from a STATUS read, 0 before the reset: %s", read_data, label));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A count of windows in more_windows must also be above zero
  function automatic void report(int number, string checked_text, string window_text,
                                 int more_windows = -1, string more_text = "");
    string verdict;
    if (violations[number] > 0)
      verdict = $sformatf("FAIL (%0d events)", violations[number]);
    else if (windows[number] == 0 || more_windows == 0)
      verdict = "FAIL (no reset met its window)";
    else
      verdict = "ok";
    $display("reset edge P%0d %s  %0d %s, %0d %s%s", number, verdict,
             checked[number], checked_text, windows[number], window_text,
             more_windows < 0 ? "" : $sformatf(", %0d %s", more_windows, more_text));
    if (verdict != "ok")
      problems.push_back($sformatf("P%0d", number));
  endfunction

  function automatic void finish_failed(string message);
    $display("RESET EDGE FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // Watchdog, extended by the frames once their length is known
  initial begin
    fork
      #(SETUP_NS);
      wait (frame_cycles > 0);
    join_any
    if (frame_cycles > 0)
      #(SETUP_NS + (WATCHDOG_FRAMES * frame_cycles + WATCHDOG_CLEARS * clear_edge
                    + LATE_TRIALS * (clear_edge + 2 * BEATS)) * period_ns);
    $display("reset edge watchdog FAIL no end after %0.0f ns", $realtime);
    finish_failed("watchdog expired");
  end

  initial begin
    int      frame_end;
    realtime capture;

    // Both resets, then the bank clear
    repeat (RESET_CYCLES)
      clk_edge();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_clear("release");

    // Frame length and history depth from CONFIG, LANES in bits 7:0 and
    // HISTORY in bits 11:8 (32 << HISTORY samples). A COEF write may wait
    // for a whole frame, and a request during rst_n for the bank clear.
    reg_access(1'b0, ADDR_CONFIG, '0, "CONFIG read");
    if ((read_data[7:0] inside {8'd4, 8'd8}) !== 1'b1) begin
      $display("reset edge scenario FAIL CONFIG reads %h, so LANES is neither 4 nor 8", read_data);
      finish_failed("no frame length");
    end
    if ($isunknown(read_data) || read_data[31:12] != '0 || read_data[11:8] > MAX_HISTORY) begin
      $display("reset edge scenario FAIL CONFIG reads %h, so the history depth is not known", read_data);
      finish_failed("no history depth");
    end
    lanes        = int'(read_data[7:0]);
    depth        = 32 << read_data[11:8];
    clear_edge   = BANK_CHANNELS * depth + SYNC_EDGES;
    coef_old     = {10'b0, 6'(depth / 2 - 1), 16'h0400};
    coef_new     = {10'b0, 6'(depth / 2), 16'h0400};
    coef_refused = {10'b0, 6'(depth - 1), 16'h1400};
    frame_cycles = WRITE_CYCLES + 8192 / lanes + DRAIN_CYCLES;
    ack_limit    = ACK_MARGIN + int'($ceil((frame_cycles > clear_edge ? frame_cycles : clear_edge)
                                           * period_ns / REG_PERIOD));
    $display("LANES %0d from CONFIG, frame of %0d clk cycles, acknowledge limit %0d reg_clk cycles",
             lanes, frame_cycles, ack_limit);
    if (depth != 32)
      $display("history of %0d samples from CONFIG, bank clear of %0d clk cycles, COEF words %h, %h and %h (refused)",
               depth, clear_edge - SYNC_EDGES, coef_old, coef_new, coef_refused);
    judge_clear("release", release_rise);

    // reg_rst_n alone near the end of a frame with a COEF write waiting
    for (int trial = 0; trial < TRIALS; trial++) begin
      int falls;
      int trial_edge;
      reg_access(1'b1, ADDR_COEF, coef_old, "COEF write of the old delay");
      start_frame(frame_end);
      falls = busy_falls;
      wait (clk_edges >= ready_edge + WRITE_AFTER);
      raise_request(1'b1, ADDR_COEF, coef_new, capture);
      before_edge(frame_end + TRIAL_EDGE[trial] + frame_end_shift, TRIAL_LEAD[trial],
                  "reg_rst_n trial");
      trial_edge = clk_edges + 1;
      $display("trial reg_rst_n %0.1f ns before frame end edge %s%0d at %0.3f ns",
               TRIAL_LEAD[trial], TRIAL_EDGE[trial] < 0 ? "-" : "+",
               TRIAL_EDGE[trial] < 0 ? -TRIAL_EDGE[trial] : TRIAL_EDGE[trial], $realtime);
      request_reset();
      check_frame_end(trial, trial_edge, falls);
    end

    // reg_rst_n while a request is being synchronized, with new address and
    // data driven during the reset. The copy must come after the first
    // reg_clk edge of the reset, so the capture edge is picked at least 4 ns
    // ahead of a clk edge (more than R - 2P, R the reg_clk and P the clk
    // period). Where three clk periods are about R or less, no capture
    // allows that, so a load at that edge cannot be copied. The edge is then
    // placed after the copy and the trial is noted. The outcome is checked
    // in both arrangements.
    for (int trial = 0; trial < 2; trial++) begin
      real     lead;
      real     low;
      real     high;
      realtime fall;
      int      first;
      bit      late_edge;
      string   label;
      string   outcome;
      lead      = trial == 0 ? 0.5 : 2.0;
      label     = $sformatf("reg_rst_n trial %0.1f ns before the reg_clk edge after a capture", lead);
      late_edge = !copy_can_follow(REG_PERIOD);
      if (late_edge)
        late_edge_window(lead, low, high);
      else
        capture_window(lead, low, high);
      pick_capture(low, high, capture);
      first = edge_number(clk_edge_after(capture));
      reg_addr = ADDR_COUNT;
      reg_we   = 1'b0;
      reg_req  = 1'b1;
      #(capture + REG_PERIOD - lead - $realtime);
      $display("trial reg_rst_n %0.1f ns before the reg_clk edge after a capture at %0.3f ns",
               lead, capture);
      fall      = $realtime;
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      reg_we    = 1'b1;
      reg_addr  = ADDR_COEF;
      reg_wdata = coef_new;
      repeat (RESET_HOLD)
        reg_edge();
      reg_rst_n = 1'b1;
      repeat (RESET_HOLD)
        reg_edge();
      wait (clk_edges >= first + 2);
      outcome = reset_outcome(label, first, fall, 1'b0, ADDR_COUNT, '0);
      if (!late_edge)
        void'(expect_order(label, {"clk edge", "capture", "second clk edge", "reg_rst_n", "next reg_clk edge",
                                   "third clk edge"},
                           {rise_of(first - 1), capture, rise_of(first + 1), fall, capture + REG_PERIOD,
                            rise_of(first + 2)}));
      else if (expect_order(label, {"clk edge", "capture", "second clk edge", "reg_rst_n", "third clk edge",
                                    "next reg_clk edge"},
                            {rise_of(first - 1), capture, rise_of(first + 1), fall, rise_of(first + 2),
                             capture + REG_PERIOD}))
        late_edge_note(label, capture, fall, rise_of(first + 2), "next reg_clk edge", capture + REG_PERIOD,
                       outcome);
    end

    // reg_rst_n just before or after the reg_clk edge that follows a
    // capture, while the master drives a COEF write to another address with
    // reg_req high. The capture lies 4 to 7.5 ns ahead of a clk edge, so
    // clk copies the access after the reset has cleared the request (more
    // than R - 2P - lead ahead), and the reg_clk edge comes before the copy.
    // Where three clk periods are about R or less, the reg_clk edge cannot
    // come before the copy, so a load at that edge cannot be copied. The
    // edge, and a reset after it, are then placed after the copy and the
    // trial is noted. The outcome is checked in both arrangements.
    for (int trial = 0; trial < BUS_TRIALS; trial++) begin
      real     low;
      real     high;
      realtime fall;
      int      first;
      string   label;
      string   outcome;
      bit      late_edge;
      late_edge = !copy_can_follow(larger(REG_PERIOD, REG_PERIOD - BUS_LEAD[trial]));
      if (late_edge)
        late_edge_window(BUS_LEAD[trial], low, high);
      else
        capture_window(BUS_LEAD[trial], low, high);
      pick_capture(low, high, capture);
      first = edge_number(clk_edge_after(capture));
      reg_addr  = trial % 2 == 0 ? ADDR_COUNT : ADDR_SPARE;
      reg_we    = trial % 2 == 1;
      reg_wdata = coef_old;
      reg_req   = 1'b1;
      #(capture + DRIVE_DELAY - $realtime);
      reg_addr  = ADDR_COEF;
      reg_we    = 1'b1;
      reg_wdata = coef_new;
      #(capture + REG_PERIOD - BUS_LEAD[trial] - $realtime);
      $display("trial reg_rst_n %0.2f ns %s the reg_clk edge after a capture at %0.3f ns, reg_req high",
               BUS_LEAD[trial] < 0.0 ? -BUS_LEAD[trial] : BUS_LEAD[trial],
               BUS_LEAD[trial] < 0.0 ? "after" : "before", capture);
      fall      = $realtime;
      reg_rst_n = 1'b0;
      repeat (RESET_HOLD - 1)
        reg_edge();
      reg_req = 1'b0;
      reg_edge();
      reg_rst_n = 1'b1;
      repeat (RESET_HOLD)
        reg_edge();
      wait (clk_edges >= first + 2);
      label = $sformatf("reg_rst_n trial %0.2f ns %s the reg_clk edge after a capture, reg_req high",
                        BUS_LEAD[trial] < 0.0 ? -BUS_LEAD[trial] : BUS_LEAD[trial],
                        BUS_LEAD[trial] < 0.0 ? "after" : "before");
      outcome = reset_outcome(label, first, fall, trial % 2 == 1,
                              trial % 2 == 0 ? ADDR_COUNT : ADDR_SPARE, coef_old[23:0]);
      if (late_edge && BUS_LEAD[trial] < 0.0) begin
        if (expect_order(label, {"clk edge", "capture", "second clk edge", "third clk edge",
                                 "next reg_clk edge", "reg_rst_n"},
                         {rise_of(first - 1), capture, rise_of(first + 1), rise_of(first + 2),
                          capture + REG_PERIOD, fall}))
          late_edge_note(label, capture, fall, rise_of(first + 2), "reg_rst_n", fall, outcome);
      end else if (late_edge) begin
        if (expect_order(label, {"clk edge", "capture", "second clk edge", "reg_rst_n", "third clk edge",
                                 "next reg_clk edge"},
                         {rise_of(first - 1), capture, rise_of(first + 1), fall, rise_of(first + 2),
                          capture + REG_PERIOD}))
          late_edge_note(label, capture, fall, rise_of(first + 2), "next reg_clk edge", capture + REG_PERIOD,
                         outcome);
      end else if (BUS_LEAD[trial] < 0.0) begin
        void'(expect_order(label, {"clk edge", "capture", "second clk edge", "next reg_clk edge", "reg_rst_n",
                                   "third clk edge"},
                           {rise_of(first - 1), capture, rise_of(first + 1), capture + REG_PERIOD, fall,
                            rise_of(first + 2)}));
      end else begin
        void'(expect_order(label, {"clk edge", "capture", "second clk edge", "reg_rst_n", "next reg_clk edge",
                                   "third clk edge"},
                           {rise_of(first - 1), capture, rise_of(first + 1), fall, capture + REG_PERIOD,
                            rise_of(first + 2)}));
      end
    end

    // rst_n alone while a FRAME_COUNT read, then a STATUS read, is applied,
    // with both sticky STATUS bits set
    for (int trial = 0; trial < 2; trial++) begin
      logic [7:0] address;
      address = trial == 0 ? ADDR_COUNT : ADDR_STATUS;
      send_set(SHORT_BEATS);
      reg_access(1'b1, ADDR_SPARE, coef_refused, "refused COEF write");
      if (coef_range_level !== 1'b1)
        problems.push_back($sformatf("COEF_RANGE %b after a write of %h, which a history of %0d samples refuses",
                                     coef_range_level, coef_refused, depth));
      raise_request(1'b0, address, '0, capture);
      before_apply(capture, 0.3);
      $display("trial rst_n 0.3 ns before a read of %h is applied at %0.3f ns", address, $realtime);
      fork
        finish_request("read during rst_n");
        begin
          compute_reset();
          wait_clear("rst_n during a read");
        end
      join
    end

    // rst_n alone in mid-frame after a STATUS read, so that the read data
    // register's input shows BUSY when the reset stops the frame
    for (int trial = 0; trial < BUSY_TRIALS; trial++) begin
      start_frame(frame_end);
      reg_access(1'b0, ADDR_STATUS, '0, "STATUS read during a frame");
      before_edge(ready_edge + WRITE_AFTER, BUSY_LEAD[trial], "rst_n trial in mid-frame");
      $display("trial rst_n %0.1f ns before a clk edge in mid-frame, STATUS read last, at %0.3f ns",
               BUSY_LEAD[trial], $realtime);
      compute_reset();
      wait_clear("rst_n in mid-frame");
    end

    // rst_n alone while a COEF write waits for the frame end
    reg_access(1'b1, ADDR_COEF, coef_old, "COEF write of the old delay");
    start_frame(frame_end);
    wait (clk_edges >= ready_edge + WRITE_AFTER);
    raise_request(1'b1, ADDR_COEF, coef_new, capture);
    before_edge(ready_edge + 4 * WRITE_AFTER, 0.3, "rst_n trial");
    $display("trial rst_n 0.3 ns before a clk edge while a COEF write waits at %0.3f ns", $realtime);
    fork
      finish_request("COEF write waiting during rst_n");
      begin
        compute_reset();
        wait_clear("rst_n during a waiting COEF write");
      end
    join

    // rst_n alone while a COEF write is applied between frames
    raise_request(1'b1, ADDR_COEF, coef_old, capture);
    before_apply(capture, 0.3);
    $display("trial rst_n 0.3 ns before a COEF write is applied at %0.3f ns", $realtime);
    fork
      finish_request("COEF write applied during rst_n");
      begin
        compute_reset();
        wait_clear("rst_n during an applied COEF write");
      end
    join
    repeat (4)
      clk_edge();

    // rst_n while a beat is taken, with one stave writer flop cleared late
    // and a STATUS read in flight
    for (int beat = 0; beat < LATE_BEATS; beat++)
      for (int flop = 0; flop < LATE_FLOPS; flop++)
        for (int offset = 0; offset < LATE_OFFSETS; offset++)
          late_clear_trial(LATE_BEAT[beat], flop, offset);

    // Verdict
    foreach (problems[i])
      $display("reset edge scenario FAIL %s", problems[i]);
    report(1, "enable changes checked", "request resets during a coefficient write");
    report(2, "handshake changes checked", "request resets during an access");
    report(3, "read enable changes checked", "resets during a read");
    report(4, "status and count changes checked", "compute resets with a source set",
           busy_windows, "with BUSY high under a STATUS read");
    report(5, "copies checked", "copies after a request reset");
    report(6, "reg_clk edges in request reset checked", "with other values on the port");
    report(7, "STATUS reads checked", "resets while a beat is taken",
           late_after, "reads applied after the assertion");
    if (problems.size() == 0) begin
      $display("RESET EDGE PASS");
    end else begin
      $display("RESET EDGE FAIL");
      $error("%0d problems", problems.size());
    end
    $finish;
  end

endmodule
