// -----------------------------------------------------------------------------
// stall_rate_tb.sv  STATUS.STALL at the nominal stave rate
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module stall_rate_tb;

  localparam real         REG_PERIOD    = 20.0;
  localparam longint      BASE_PERIOD   = 2350;
  localparam int          BEATS         = 64;
  localparam int          BEAMS         = 128;
  localparam int          COEFS         = 64;
  localparam int          WRITE_CYCLES  = 16;
  localparam int          DRAIN_CYCLES  = 8;
  localparam int          RESET_CYCLES  = 8;
  localparam int          CLEAR_LIMIT   = 2048;
  localparam int          NOMINAL_SETS  = 6;
  localparam int          SPARE_SETS    = 6;
  localparam int          LIGHT_WINDOW  = 200;
  localparam int          MAX_READS     = 8192;
  localparam int          MAX_PRINTED   = 10;
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS   = 8'h02;
  localparam logic [7:0]  ADDR_COUNT    = 8'h03;
  localparam logic [7:0]  ADDR_COEF     = 8'h40;
  localparam logic [31:0] STATUS_STALL  = 32'h8;
  localparam logic [31:0] STATUS_BUSY   = 32'h4;
  localparam logic [31:0] STATUS_OTHERS = 32'h3;

  // History depth, 32 << HISTORY samples. The bank clear writes a word for
  // each of the 16 channels of a bank and each sample, after the two edges
  // of the reset synchronizer.
  localparam int          BANK_CHANNELS = 16;
  localparam int          SYNC_EDGES    = 2;
  localparam int          MAX_HISTORY   = 1;
  localparam logic [31:0] ID_SHALLOW    = 32'h5442_4602;
  localparam logic [31:0] ID_DEEP       = 32'h5442_4603;

  // Cases, also the index of the per-case counts
  localparam int          SETUP         = 0;
  localparam int          CASE_A        = 1;
  localparam int          CASE_B        = 2;
  localparam int          CASE_C        = 3;
  localparam int          CASE_D        = 4;
  localparam int          CASES         = 5;

  // Sink modes
  localparam int          SINK_READY    = 0;
  localparam int          SINK_LIGHT    = 1;
  localparam int          SINK_HELD     = 2;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  real         period_ns;
  real         drive_delay;
  real         reg_drive;
  real         watchdog_ns;
  real         set_up_watchdog_ns;
  int          ack_limit;
  int          lanes;
  int          frame_cycles;
  int          light_low;
  int          depth;
  longint      stave_period;
  longint      slack;
  int          overrun_sets;
  int          total_sets;
  longint      clk_edges        = 0;
  longint      release_edge     = 0;
  longint      ready_rise       = 0;
  int          case_index       = SETUP;
  int          sink_mode        = SINK_READY;
  int          failures         = 0;
  logic [31:0] random_state     = 32'h2545_f491;

  // Stave source
  logic [31:0] offered    [][BEATS];
  logic [31:0] coefs      [COEFS];
  longint      source_start     = 0;
  int          source_set       = -1;
  int          source_beat      = 0;
  int          beats_offered    = 0;
  longint      source_lag       = 0;
  bit          source_done      = 1'b0;

  // Stave monitor
  logic [31:0] accepted   [][BEATS];
  longint      complete_edge [];
  int          complete_case [];
  bit          armed            = 1'b0;
  int          beats_accepted   = 0;
  int          sets_complete    = 0;
  int          framing_faults   = 0;
  int          held_count [CASES];
  longint      held_first [CASES];
  longint      held_last        = 0;
  realtime     held_first_time [CASES];

  // Beam monitor
  longint      tlast_edge [];
  int          beams_delivered  = 0;
  int          beams_compared   = 0;
  int          order_faults     = 0;
  int          value_faults     = 0;
  int          early_faults     = 0;
  int          hold_faults      = 0;
  bit          beam_waiting     = 1'b0;
  logic [39:0] beam_before      = '0;

  // STATUS reads of case c
  bit          polling          = 1'b0;
  bit          poller_done      = 1'b0;
  int          read_count       = 0;
  longint      read_raise [MAX_READS];
  longint      read_ack   [MAX_READS];
  logic [31:0] read_value [MAX_READS];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void report(string name, bit passed, string detail);
    $display("stall rate %s %s %s", pad(name, 9), pad(passed ? "ok" : "FAIL", 4), detail);
    if (!passed)
      failures++;
  endfunction

  function automatic void abort_run(string name, string message);
    $display("stall rate %s FAIL %s", pad(name, 9), message);
    $display("STALL RATE FAIL %0d", failures + 1);
    $error("%s", message);
    $finish;
  endfunction

  // Prints the first faults of each kind, counted by the caller
  function automatic void print_fault(int count, string message);
    if (count <= MAX_PRINTED)
      $display("fault at clk edge %0d: %s", clk_edges, message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and waiting
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    clk_edges++;

  task automatic clk_generator();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // reg_clk starts off the clk grid
  task automatic reg_clk_generator();
    #(REG_PERIOD / 2.0 + 0.35 * period_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  task automatic drive_edge();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_edges(longint count);
    repeat (count)
      drive_edge();
  endtask

  task automatic reg_edge();
    @(posedge reg_clk);
    #(reg_drive);
  endtask

  task automatic wait_set(int set, int beat);
    wait (source_set > set || (source_set == set && source_beat >= beat) || source_done);
    drive_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Register master
  // ---------------------------------------------------------------------------

  // Four-phase access. raise_edge is the last clk edge before reg_req rose,
  // ack_edge the last clk edge before reg_ack was seen high.
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output longint raise_edge, output longint ack_edge);
    int waited;

    reg_edge();
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    raise_edge = clk_edges;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_limit)
        abort_run("register", $sformatf("no reg_ack within %0d reg_clk cycles for address %h", ack_limit, address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    ack_edge = clk_edges;

    reg_edge();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = random_word();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_limit)
        abort_run("register", $sformatf("reg_ack stays high after the request to %h fell", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    longint raise_edge;
    longint ack_edge;
    reg_access(1'b0, address, '0, data, raise_edge, ack_edge);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    longint      raise_edge;
    longint      ack_edge;
    reg_access(1'b1, address, data, ignored, raise_edge, ack_edge);
  endtask

  // Back-to-back STATUS reads, each logged with its edges
  task automatic status_poller();
    logic [31:0] data;
    longint      raise_edge;
    longint      ack_edge;
    while (polling) begin
      reg_access(1'b0, ADDR_STATUS, '0, data, raise_edge, ack_edge);
      if (read_count == MAX_READS)
        abort_run("poller", $sformatf("more than %0d STATUS reads", MAX_READS));
      read_raise[read_count] = raise_edge;
      read_ack[read_count] = ack_edge;
      read_value[read_count] = data;
      read_count++;
    end
    poller_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Stave source
  // ---------------------------------------------------------------------------

  // Beat b of set s is offered from clk edge source_start + s * P +
  // b * P / 64 on, P the stave period, and held until it is taken. Beats
  // behind this schedule follow each other with no gap, so the source
  // catches up after a wait.
  task automatic stave_source();
    longint      due;
    bit          taken;
    logic [31:0] junk;

    for (int set = 0; set < total_sets; set++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        due = source_start + longint'(set) * stave_period + longint'(beat) * stave_period / BEATS;
        while (clk_edges < due)
          drive_edge();
        if (clk_edges - due > source_lag)
          source_lag = clk_edges - due;
        source_set = set;
        source_beat = beat;
        stave_tvalid = 1'b1;
        stave_tdata = offered[set][beat];
        stave_tlast = beat == BEATS - 1;
        beats_offered++;
        do begin
          @(negedge clk);
          taken = stave_tready === 1'b1;
          drive_edge();
        end while (!taken);
        junk = random_word();
        stave_tvalid = 1'b0;
        stave_tdata = junk;
        stave_tlast = junk[0];
      end
    end
    source_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Beam sink
  // ---------------------------------------------------------------------------

  task automatic beam_sink();
    forever begin
      drive_edge();
      case (sink_mode)
        SINK_LIGHT: beam_tready = (clk_edges % LIGHT_WINDOW) >= light_low;
        SINK_HELD:  beam_tready = 1'b0;
        default:    beam_tready = 1'b1;
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Beam model
  // ---------------------------------------------------------------------------

  // Sample of a stave and row in the set taken delay frames before frame.
  // The banks are cleared after rst_n, so sets before the first read zero.
  function automatic longint sample_of(int frame, int delay, int stave, int row);
    logic [31:0] word;
    if (frame - delay < 0)
      return 0;
    word = accepted[frame - delay][stave];
    return row == 0 ? longint'($signed(word[15:0])) : longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] model_beam(int frame, int beam);
    int          fan;
    int          direction;
    int          stave;
    int          tap;
    int          delay;
    int          fraction;
    longint      shading;
    longint      sum;
    longint      rounded;
    logic [23:0] value;

    fan = beam / 64;
    direction = beam % 64;
    sum = 0;
    for (int position = 0; position < 16; position++) begin
      stave = (direction - 8 + position + 64) % 64;
      for (int row = 0; row < 2; row++) begin
        tap = 2 * position + row;
        delay = int'(coefs[32 * fan + tap][21:16]) & (depth - 1);
        fraction = int'(coefs[32 * fan + tap][15:12]);
        shading = longint'($signed(coefs[32 * fan + tap][11:0]));
        sum += ((16 - fraction) * sample_of(frame, delay, stave, row)
                + fraction * sample_of(frame, delay + 1, stave, row)) * shading;
      end
    end

    // Round half away from zero
    if (sum >= 0)
      rounded = (sum + 64'sd16384) >>> 15;
    else
      rounded = -((-sum + 64'sd16384) >>> 15);
    value = 24'(rounded);
    return {{8{value[23]}}, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------

  // Inputs and outputs are sampled at the falling edge, where they hold the
  // values that the next rising edge, clk_edges + 1, transfers.
  always @(negedge clk) begin
    int          frame;
    int          beam;
    logic [31:0] expected;
    if (rst_n !== 1'b1) begin
      armed = 1'b0;
    end else begin
      if (stave_tready === 1'b1)
        armed = 1'b1;

      // Held beats, once stave_tready has risen after rst_n
      if (armed && stave_tvalid === 1'b1 && stave_tready !== 1'b1) begin
        if (held_count[case_index] == 0) begin
          held_first[case_index] = clk_edges + 1;
          held_first_time[case_index] = $realtime + period_ns / 2.0;
        end
        held_count[case_index]++;
        held_last = clk_edges + 1;
      end

      // Accepted beats
      if (stave_tvalid === 1'b1 && stave_tready === 1'b1) begin
        if (sets_complete >= total_sets) begin
          framing_faults++;
          print_fault(framing_faults, "beat accepted after the last set");
        end else begin
          accepted[sets_complete][beats_accepted % BEATS] = stave_tdata;
          if (stave_tlast !== (beats_accepted % BEATS == BEATS - 1)) begin
            framing_faults++;
            print_fault(framing_faults, $sformatf("stave_tlast %b on beat %0d", stave_tlast, beats_accepted % BEATS));
          end
          beats_accepted++;
          if (beats_accepted % BEATS == 0) begin
            complete_edge[sets_complete] = clk_edges + 1;
            complete_case[sets_complete] = case_index;
            sets_complete++;
          end
        end
      end

      // A waiting beam must stay unchanged until it is taken
      if (beam_waiting && (beam_tvalid !== 1'b1 || {beam_tlast, beam_tuser, beam_tdata} !== beam_before)) begin
        hold_faults++;
        print_fault(hold_faults, "beam changed or withdrew while beam_tready was low");
      end
      beam_waiting = beam_tvalid === 1'b1 && beam_tready !== 1'b1;
      beam_before = {beam_tlast, beam_tuser, beam_tdata};

      // Delivered beams, in order and against the model
      if (beam_tvalid === 1'b1) begin
        frame = beams_delivered / BEAMS;
        beam = beams_delivered % BEAMS;
        if (frame >= sets_complete) begin
          early_faults++;
          print_fault(early_faults, $sformatf("beam_tvalid with %0d beams out and %0d sets taken",
                                              beams_delivered, sets_complete));
        end else if (beam_tready === 1'b1) begin
          expected = model_beam(frame, beam);
          if (beam_tuser !== 7'(beam) || beam_tlast !== (beam == BEAMS - 1)) begin
            order_faults++;
            print_fault(order_faults, $sformatf("frame %0d: beam_tuser %0d, beam_tlast %b where beam %0d was due",
                                                frame, beam_tuser, beam_tlast, beam));
          end
          if (beam_tdata !== expected) begin
            value_faults++;
            print_fault(value_faults, $sformatf("frame %0d beam %0d: %h, model %h", frame, beam, beam_tdata,
                                                expected));
          end
          beams_compared++;
          if (beam == BEAMS - 1)
            tlast_edge[frame] = clk_edges + 1;
          beams_delivered++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Case figures
  // ---------------------------------------------------------------------------

  // Longest time from the edge that completes a set to the beam_tlast
  // transfer of its frame, over the sets completed in one case
  function automatic longint longest_frame(int index);
    longint longest;
    longest = 0;
    for (int set = 0; set < sets_complete && set < beams_delivered / BEAMS; set++)
      if (complete_case[set] == index && tlast_edge[set] - complete_edge[set] > longest)
        longest = tlast_edge[set] - complete_edge[set];
    return longest;
  endfunction

  // STATUS reads at two points of every set of a case. Bits other than
  // BUSY must read 0.
  task automatic nominal_reads(int first_set, int sets, ref int reads, ref int stall_reads, ref int other_reads);
    logic [31:0] data;
    for (int set = first_set; set < first_set + sets; set++) begin
      for (int beat = 0; beat < BEATS; beat += BEATS / 2) begin
        wait_set(set, beat);
        reg_read(ADDR_STATUS, data);
        reads++;
        if (data[3] !== 1'b0) begin
          stall_reads++;
          if (stall_reads <= MAX_PRINTED)
            $display("STATUS reads %h in set %0d at clk edge %0d", data, set, clk_edges);
        end
        if ((data & ~(STATUS_BUSY | STATUS_STALL)) !== '0)
          other_reads++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run figures
  // ---------------------------------------------------------------------------

  // The stave period is BASE_PERIOD clk cycles at a depth of 32 samples and
  // halves for each step of HISTORY. After case c holds the beams for one
  // stave period, each set wins back its slack, the period less the frame,
  // so beats are held for up to period / slack sets. Case d starts
  // SPARE_SETS sets after those.
  function automatic void set_figures(int history, int frame);
    stave_period = BASE_PERIOD >> history;
    slack = stave_period - frame;
    overrun_sets = int'((stave_period + slack - 1) / slack) + SPARE_SETS;
    total_sets = 3 * NOMINAL_SETS + overrun_sets;
    ack_limit = 64 + int'(4.0 * stave_period * period_ns / REG_PERIOD);
    watchdog_ns = 1.5 * (total_sets + 10) * stave_period * period_ns;
  endfunction

  // The set arrays keep their contents as they grow, and the samples of
  // the new sets are drawn in set order
  function automatic void size_sets(int sets);
    int drawn;
    drawn = offered.size();
    offered = new[sets](offered);
    accepted = new[sets](accepted);
    complete_edge = new[sets](complete_edge);
    complete_case = new[sets](complete_case);
    tlast_edge = new[sets](tlast_edge);
    for (int set = drawn; set < sets; set++) begin
      tlast_edge[set] = 0;
      for (int beat = 0; beat < BEATS; beat++)
        offered[set][beat] = random_word();
    end
  endfunction

  task automatic watchdog();
    #(watchdog_ns - $realtime);
    abort_run("watchdog", $sformatf("no end after %0.0f ns", $realtime));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [31:0] id_read;
    logic [31:0] id_expected;
    int          history;
    int          delay;
    int          reads;
    int          stall_reads;
    int          other_reads;
    longint      longest;
    longint      stall_edge;
    longint      hold_edge;
    longint      clear_edge;
    int          before_reads;
    int          before_set;
    int          after_reads;
    int          after_total;
    int          waited;
    int          either_reads;
    int          last_before;
    int          first_after;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    drive_delay = period_ns / 8.0;
    reg_drive = REG_PERIOD / 10.0;

    // Until CONFIG is read, the figures of a depth of 32 samples and eight
    // lanes hold
    set_figures(0, WRITE_CYCLES + 8192 / 8 + DRAIN_CYCLES);
    set_up_watchdog_ns = watchdog_ns;
    $display("clk period %0.3f ns, reg_clk period %0.1f ns, watchdog %0.0f ns", period_ns, REG_PERIOD,
             watchdog_ns);
    for (int index = 0; index < CASES; index++) begin
      held_count[index] = 0;
      held_first[index] = 0;
      held_first_time[index] = 0.0;
    end
    size_sets(total_sets);

    fork
      clk_generator();
      reg_clk_generator();
      beam_sink();
      begin : set_up_watchdog
        watchdog();
      end
    join_none

    // Resets and bank clear
    wait_edges(RESET_CYCLES);
    rst_n = 1'b1;
    release_edge = clk_edges;
    reg_edge();
    reg_rst_n = 1'b1;
    while (stave_tready !== 1'b1) begin
      drive_edge();
      if (clk_edges - release_edge > CLEAR_LIMIT)
        abort_run("reset", $sformatf("stave_tready low %0d clk edges after the release of rst_n", CLEAR_LIMIT));
    end
    ready_rise = clk_edges - release_edge;
    $display("stave_tready high at clk edge %0d after the release of rst_n", ready_rise);

    // Identity, frame length and history depth. CONFIG holds LANES in bits
    // 7:0 and HISTORY in bits 11:8. The first register read is served only
    // after the bank clear, so the clear and the ID are judged here.
    reg_read(ADDR_ID, id_read);
    $display("ID reads %h", id_read);
    reg_read(ADDR_CONFIG, data);
    lanes = int'(data[7:0]);
    if (lanes != 4 && lanes != 8)
      abort_run("config", $sformatf("CONFIG reads %h, so LANES is neither 4 nor 8", data));
    if ($isunknown(data) || data[31:12] != '0 || data[11:8] > MAX_HISTORY)
      abort_run("config", $sformatf("CONFIG reads %h, so the history depth is not known", data));
    history = int'(data[11:8]);
    depth = 32 << history;
    frame_cycles = WRITE_CYCLES + 8192 / lanes + DRAIN_CYCLES;
    if (frame_cycles >= (BASE_PERIOD >> history))
      abort_run("config", $sformatf("a frame of %0d clk cycles does not fit in the stave period of %0d",
                                    frame_cycles, BASE_PERIOD >> history));
    set_figures(history, frame_cycles);
    size_sets(total_sets);
    light_low = int'(LIGHT_WINDOW * 3 * (stave_period - frame_cycles) / (4 * stave_period));
    $display("LANES %0d, frame of %0d clk cycles, light backpressure low %0d of every %0d cycles",
             lanes, frame_cycles, light_low, LIGHT_WINDOW);
    if (watchdog_ns != set_up_watchdog_ns) begin
      disable set_up_watchdog;
      fork
        watchdog();
      join_none
      $display("history of %0d samples, one set per %0d clk cycles, slack %0d clk cycles per set, case d after set %0d of %0d, watchdog %0.0f ns",
               depth, stave_period, slack, 2 * NOMINAL_SETS + overrun_sets, total_sets, watchdog_ns);
    end

    if (ready_rise != BANK_CHANNELS * depth + SYNC_EDGES)
      report("reset", 1'b0, $sformatf("stave_tready rose at clk edge %0d after the release of rst_n, expected at %0d for a history of %0d samples",
                                      ready_rise, BANK_CHANNELS * depth + SYNC_EDGES, depth));
    id_expected = depth > 32 ? ID_DEEP : ID_SHALLOW;
    if (id_read !== id_expected)
      report("id", 1'b0, $sformatf("ID reads %h, expected %h for a history of %0d samples", id_read,
                                   id_expected, depth));

    // Coefficients, delays 0 to 3, and on a deeper history also depth/2 to
    // depth/2 + 3, which reach into the older half of it. No word has the
    // largest delay, so the range rule refuses none.
    for (int index = 0; index < COEFS; index++) begin
      data = random_word();
      delay = int'(data[17:16]) + (depth > 32 && data[18] ? depth / 2 : 0);
      coefs[index] = {10'b0, 6'(delay), data[15:0]};
      reg_write(ADDR_COEF + 8'(index), coefs[index]);
    end
    reg_read(ADDR_STATUS, data);
    if (data !== '0)
      abort_run("setup", $sformatf("STATUS reads %h after the coefficients", data));

    fork
      stave_source();
    join_none
    source_start = clk_edges + 1;
    $display("first set due at clk edge %0d, %0d after the release of rst_n", source_start,
             source_start - release_edge);

    // Case a: beam_tready high
    case_index = CASE_A;
    reads = 0;
    stall_reads = 0;
    other_reads = 0;
    nominal_reads(0, NOMINAL_SETS, reads, stall_reads, other_reads);
    longest = longest_frame(CASE_A);
    report("a_status", reads > 0 && stall_reads == 0 && other_reads == 0,
           $sformatf("%0d STATUS reads over %0d sets with beam_tready high, %0d with STALL set, %0d with another flag",
                     reads, NOMINAL_SETS, stall_reads, other_reads));
    report("a_held", held_count[CASE_A] == 0,
           $sformatf("%0d clk edges with a beat held off, longest set to beam_tlast %0d clk cycles",
                     held_count[CASE_A], longest));

    // Case b: light backpressure
    case_index = CASE_B;
    sink_mode = SINK_LIGHT;
    reads = 0;
    stall_reads = 0;
    other_reads = 0;
    nominal_reads(NOMINAL_SETS, NOMINAL_SETS, reads, stall_reads, other_reads);
    sink_mode = SINK_READY;
    longest = longest_frame(CASE_B);
    report("b_frames", longest > frame_cycles && longest < stave_period,
           $sformatf("longest set to beam_tlast %0d clk cycles, more than the frame's %0d and less than %0d",
                     longest, frame_cycles, stave_period));
    report("b_status", reads > 0 && stall_reads == 0 && other_reads == 0,
           $sformatf("%0d STATUS reads over %0d sets, %0d with STALL set, %0d with another flag",
                     reads, NOMINAL_SETS, stall_reads, other_reads));
    report("b_held", held_count[CASE_B] == 0,
           $sformatf("%0d clk edges with a beat held off", held_count[CASE_B]));

    // Case c: beam_tready held low for a stave period from the first beam
    // of a frame, under back-to-back STATUS reads
    wait_set(2 * NOMINAL_SETS, 0);
    case_index = CASE_C;
    polling = 1'b1;
    fork
      status_poller();
    join_none
    wait (beams_delivered >= 2 * NOMINAL_SETS * BEAMS && beam_tvalid === 1'b1 && beam_tuser === 7'd0);
    drive_edge();
    sink_mode = SINK_HELD;
    hold_edge = clk_edges;
    wait_edges(stave_period);
    sink_mode = SINK_READY;
    $display("beam_tready held low from clk edge %0d to %0d", hold_edge, clk_edges);
    wait_set(2 * NOMINAL_SETS + overrun_sets, 0);
    polling = 1'b0;
    wait (poller_done);

    longest = longest_frame(CASE_C);
    report("c_overrun", longest > stave_period,
           $sformatf("longest set to beam_tlast %0d clk cycles, more than %0d", longest, stave_period));
    stall_edge = held_first[CASE_C];
    report("c_held", held_count[CASE_C] > 0,
           $sformatf("%0d clk edges with a beat held off, the first at edge %0d (%0d after the release of rst_n, %0.3f ns), the last at %0d",
                     held_count[CASE_C], stall_edge, stall_edge - release_edge, held_first_time[CASE_C],
                     held_last));

    before_reads = 0;
    before_set = 0;
    after_reads = 0;
    after_total = 0;
    either_reads = 0;
    last_before = -1;
    first_after = -1;
    for (int index = 0; index < read_count; index++) begin
      if (held_count[CASE_C] == 0 || read_ack[index] < stall_edge) begin
        before_reads++;
        last_before = index;
        if (read_value[index][3] !== 1'b0) begin
          before_set++;
          if (before_set <= MAX_PRINTED)
            $display("STATUS read acknowledged at clk edge %0d reads %h", read_ack[index], read_value[index]);
        end
      end else if (read_raise[index] >= stall_edge) begin
        after_total++;
        if (first_after < 0)
          first_after = index;
        if (read_value[index][3] === 1'b1 && (read_value[index] & STATUS_OTHERS) === '0)
          after_reads++;
        else if (after_total - after_reads <= MAX_PRINTED)
          $display("STATUS read raised at clk edge %0d reads %h", read_raise[index], read_value[index]);
      end else begin
        either_reads++;
      end
    end
    if (last_before >= 0)
      report("c_before", held_count[CASE_C] > 0 && before_set == 0,
             $sformatf("%0d reads acknowledged before edge %0d, %0d with STALL set, the last raised at edge %0d, acknowledged at %0d, reads %h",
                       before_reads, stall_edge, before_set, read_raise[last_before], read_ack[last_before],
                       read_value[last_before]));
    else
      report("c_before", 1'b0, "no read acknowledged before the first held beat");
    if (first_after >= 0)
      report("c_after", after_reads == after_total,
             $sformatf("%0d of %0d reads raised after edge %0d read STALL set alone, the first raised at edge %0d, acknowledged at %0d, reads %h, %0d reads across the edge",
                       after_reads, after_total, stall_edge, read_raise[first_after],
                       read_ack[first_after], read_value[first_after], either_reads));
    else
      report("c_after", 1'b0, $sformatf("no read raised after a held beat, %0d reads in all", read_count));

    // Case d: writes to STATUS once the source has caught up
    case_index = CASE_D;
    reg_write(ADDR_STATUS, STATUS_OTHERS | STATUS_BUSY);
    reg_read(ADDR_STATUS, data);
    report("d_keep", (data & ~STATUS_BUSY) === STATUS_STALL,
           $sformatf("STATUS reads %h after a write of 1 to bits 0 to 2", data));
    clear_edge = clk_edges;
    reg_write(ADDR_STATUS, STATUS_STALL);
    reg_read(ADDR_STATUS, data);
    report("d_clear", (data & ~STATUS_BUSY) === '0 && clk_edges - held_last > stave_period,
           $sformatf("STATUS reads %h after a write of 1 to bit 3 raised at clk edge %0d, %0d clk edges after the last held beat, source %0d clk edges behind at most",
                     data, clear_edge, clear_edge - held_last, source_lag));
    reads = 0;
    stall_reads = 0;
    other_reads = 0;
    nominal_reads(2 * NOMINAL_SETS + overrun_sets + 1, NOMINAL_SETS - 1, reads, stall_reads, other_reads);
    report("d_status", reads > 0 && stall_reads == 0 && other_reads == 0,
           $sformatf("%0d STATUS reads over %0d sets after the clear, %0d with STALL set, %0d with another flag",
                     reads, NOMINAL_SETS - 1, stall_reads, other_reads));

    // Every set as beams
    wait (source_done);
    waited = 0;
    while (beams_delivered < total_sets * BEAMS && waited < 4 * stave_period) begin
      drive_edge();
      waited++;
    end
    wait_edges(4 * frame_cycles);
    report("d_held", held_count[CASE_D] == 0,
           $sformatf("%0d clk edges with a beat held off after case c", held_count[CASE_D]));
    report("beats", beats_offered == total_sets * BEATS && beats_accepted == beats_offered
                    && sets_complete == total_sets && framing_faults == 0,
           $sformatf("%0d beats offered, %0d accepted in %0d sets of %0d, %0d framing faults",
                     beats_offered, beats_accepted, sets_complete, total_sets, framing_faults));
    report("beams", beams_delivered == total_sets * BEAMS && order_faults == 0 && early_faults == 0
                    && hold_faults == 0,
           $sformatf("%0d beams delivered of %0d, %0d order, %0d early and %0d hold faults",
                     beams_delivered, total_sets * BEAMS, order_faults, early_faults, hold_faults));
    report("values", beams_compared == total_sets * BEAMS && value_faults == 0,
           $sformatf("%0d beams compared with the model, %0d differ", beams_compared, value_faults));
    reg_read(ADDR_COUNT, data);
    report("frames", data === 32'(total_sets),
           $sformatf("FRAME_COUNT reads %0d, %0d sets sent", data, total_sets));

    $display("%0d clk edges, %0.1f ns simulated", clk_edges, $realtime);
    if (failures == 0) begin
      $display("STALL RATE PASS");
    end else begin
      $display("STALL RATE FAIL %0d", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
