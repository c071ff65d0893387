// =============================================================================
// thrift_bf_tb.sv  Self-checking testbench of the Thrift-BF top level
// =============================================================================

`timescale 1ns/1ps

module thrift_bf_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [31:0] ID_VALUE       = 32'h5442_4601;
  localparam logic [31:0] ID_DEEP        = 32'h5442_4603;
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG    = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_FRAMES    = 8'h03;
  localparam logic [7:0]  ADDR_COEF      = 8'h40;
  localparam logic [7:0]  ADDR_UNUSED    = 8'h04;
  localparam logic [31:0] STATUS_FRAMING = 32'h1;
  localparam logic [31:0] STATUS_RANGE   = 32'h2;
  localparam logic [31:0] STATUS_BUSY    = 32'h4;
  localparam logic [31:0] COEF_DELAY_15  = 32'h000f_05dc;
  localparam logic [31:0] COEF_DELAY_16  = 32'h0010_05dc;

  localparam int  BEATS          = 64;
  localparam int  BEAMS          = 128;
  localparam int  COEFS          = 64;
  localparam int  MAX_HISTORY    = 64;
  localparam int  BANK_CHANNELS  = 16;
  localparam longint WRITE_DELAY     = 5;
  localparam int  SET_RING       = 2 * MAX_HISTORY;
  localparam int  MAX_SETS       = 128;
  localparam int  MAX_EPOCHS     = 64;
  localparam int  MAX_FRAMES     = 1024;
  localparam int  NO_FRAME       = 32'h7fff_ffff;
  localparam int  MAX_PRINTED    = 40;
  localparam int  MAX_ERRORS     = 400;
  localparam real REG_PERIOD     = 20.0;
  localparam real REG_DRIVE      = 2.0;
  localparam real WATCHDOG_NS    = 3.0e6;
  localparam int  BEAM_LATENCY   = 2;
  localparam real EDGE_GAP       = 0.02;
  localparam int  EDGE_RING      = 256;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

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

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string       test_name         = "";
  real         period_ns         = 0.0;
  int          beam_latency      = BEAM_LATENCY;
  real         drive_delay       = 1.0;
  real         clk_rise_time     = 0.0;
  real         reg_rise_time     = 0.0;
  real         reg_stretch       = 0.0;
  real         reg_phase_target  = -1.0;
  longint      cycle             = 0;
  bit          judge             = 1'b0;
  int          errors            = 0;
  int          lanes             = 0;
  int          frame_length      = 0;
  int          history           = 0;
  int          max_delay         = 0;
  logic [31:0] id_value          = ID_VALUE;
  logic [31:0] config_value      = '0;
  longint      bank_clear        = BANK_CHANNELS * MAX_HISTORY;
  longint      ready_edge        = 0;
  longint      ready_edge_test   = 0;
  int          reg_timeout       = 6000;
  longint      rst_release_cycle = 0;
  bit          tready_seen       = 1'b0;
  bit          tready_before     = 1'b0;
  longint      first_rise_edge   = 0;
  bit          first_rise_test   = 1'b0;
  longint      tready_rise_cycle = 0;
  bit          reg_reading       = 1'b0;
  longint      reg_raise_cycle   = 0;
  longint      reg_ack_cycle     = 0;
  int          ready_mode        = 0;
  int          ready_hold        = 0;
  longint      stall_cycles      = 0;
  int          gap_percent       = 0;
  int          gap_longest       = 1;
  int          stave_jobs        = 0;
  bit          stave_abort       = 1'b0;
  int          job_index      [$];
  int          job_first      [$];
  int          job_count      [$];
  int          job_tlast      [$];
  bit          reg_command       = 1'b0;
  bit          reg_command_we    = 1'b0;
  logic [7:0]  reg_command_addr  = '0;
  logic [31:0] reg_command_data  = '0;
  logic [31:0] reg_result        = '0;
  int          ack_rises         = 0;
  bit          ack_before        = 1'b0;
  bit          ack_stray         = 1'b0;
  logic [63:0] rng [4];
  real         rise_times     [EDGE_RING];
  bit          placed_armed      = 1'b0;
  longint      placed_edge       = -1;
  real         placed_phase      = 0.0;

  // Loop bounds held in variables keep the simulator from unrolling loops
  // that are inlined at many call sites.
  int          set_beats         = BEATS;
  int          coef_total        = COEFS;
  int          sector_positions  = 16;
  int          rows              = 2;

  // ===========================================================================
  // Reference model state
  // ===========================================================================

  logic [31:0] set_ring       [SET_RING][BEATS];
  logic [31:0] beat_buffer    [BEATS];
  int          sets_total        = 0;
  int          sets_discarded    = 0;
  int          beat_index        = 0;
  bit          dropping          = 1'b0;
  bit          expect_framing    = 1'b0;
  bit          expect_coef_range = 1'b0;

  logic [21:0] epoch_table    [MAX_EPOCHS][COEFS];
  int          epoch_first    [MAX_EPOCHS];
  int          epoch_count       = 1;

  int          beams_seen        = 0;
  longint      tlast_cycle    [MAX_FRAMES];
  int          beam_checks    [BEAMS];
  int          beam_faults    [BEAMS];
  int          ties_positive     = 0;
  int          ties_negative     = 0;

  logic [31:0] file_beams     [$];
  int          file_first_frame  = NO_FRAME;
  int          file_checks       = 0;
  int          file_faults       = 0;
  int          file_model_faults = 0;

  int          either_frame      = NO_FRAME;
  int          either_epoch      = 0;
  bit          either_old_fits   = 1'b1;
  bit          either_new_fits   = 1'b1;
  int          either_outcome    = 0;

  logic [31:0] tx_sets        [MAX_SETS][BEATS];
  logic [31:0] hex_words      [16384];
  logic [31:0] hex_check      [16384];

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    $display("RUN test=%s: %0d clk cycles, %0.1f ns simulated, %0d errors",
             test_name, cycle, $realtime, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Streams: 0 samples, 1 stave gaps, 2 beam_tready, 3 coefficients.
  // A 64-bit linear congruential generator, of which the upper half is used.
  function automatic logic [31:0] rand32(int stream);
    rng[stream] = rng[stream] * 64'd6364136223846793005 + 64'd1442695040888963407;
    return rng[stream][63:32];
  endfunction

  function automatic int rand_below(int stream, int limit);
    logic [31:0] x;
    x = rand32(stream);
    return int'(x % 32'(limit));
  endfunction

  function automatic void seed_random(int seed);
    for (int i = 0; i < 4; i++) begin
      rng[i] = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'(i + 1) * 64'hbf58_476d_1ce4_e5b9;
      void'(rand32(i));
    end
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Every edge is placed at its own multiple of the half period. Half
  // periods that are not a whole number of picoseconds would otherwise round
  // the same way each time and move the edges away from edge_time.
  initial begin
    longint rises;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    drive_delay = period_ns / 8.0;
    rises = 0;
    forever begin
      rises++;
      #((real'(rises) - 0.5) * period_ns - $realtime);
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(real'(rises) * period_ns - $realtime);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    rise_times[(cycle + 1) % EDGE_RING] = $realtime;
    cycle <= cycle + 1;
  end

  // The low phase is stretched once by reg_stretch, which the phase sweep
  // sets while reg_clk is high.
  initial begin
    #(REG_PERIOD / 2.0 + 3.0);
    forever begin
      reg_clk = 1'b1;
      reg_rise_time = $realtime;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0 + reg_stretch);
      reg_stretch = 0.0;
    end
  end

  task automatic drive_edge();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      drive_edge();
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      drive_edge();
  endtask

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_DRIVE);
  endtask

  // ===========================================================================
  // Edge arrangements
  // ===========================================================================

  // Time of clk edge number, which has already passed
  function automatic real rise_of(longint number);
    if (number < 1 || number > cycle || cycle - number >= EDGE_RING) begin
      fail($sformatf("clk edge %0d is not among the recorded edges", number));
      return 0.0;
    end
    return rise_times[number % EDGE_RING];
  endfunction

  function automatic real larger(real first, real second);
    return first > second ? first : second;
  endfunction

  function automatic real smaller(real first, real second);
    return first < second ? first : second;
  endfunction

  // The nominal value where it lies EDGE_GAP or more inside the window,
  // else the middle of the window. An empty window is left to the guard.
  function automatic real fit_window(real nominal, real low, real high);
    if (nominal >= low + EDGE_GAP && nominal <= high - EDGE_GAP)
      return nominal;
    return (low + high) / 2.0;
  endfunction

  // Guard of a trial: the edges it is built on must come in the order
  // given, each at least EDGE_GAP after the one before.
  function automatic void expect_order(string label, string names [$], real times [$]);
    string listed;
    bit    ordered;
    listed = "";
    ordered = 1'b1;
    foreach (times[i]) begin
      if (i > 0) begin
        listed = {listed, ", "};
        if (times[i] - times[i - 1] < EDGE_GAP)
          ordered = 1'b0;
      end
      listed = {listed, $sformatf("%s %0.3f ns", names[i], times[i])};
    end
    if (!ordered)
      fail($sformatf("%s: edges out of order (%0.2f ns clk, %0.2f ns reg_clk): %s",
                     label, period_ns, REG_PERIOD, listed));
  endfunction

  // The reg_clk edge that captures a placed request must fall placed_phase
  // after a clk edge, and after edge placed_edge where that is set.
  always @(posedge reg_clk) begin
    real   phase;
    string placed;
    if (placed_armed) begin
      placed_armed = 1'b0;
      phase = $realtime - clk_rise_time;
      if (placed_edge >= 0)
        placed = $sformatf("edge %0d", placed_edge);
      else
        placed = "a clk edge";
      if (phase < placed_phase - 0.002 || phase > placed_phase + 0.002
          || (placed_edge >= 0 && cycle != placed_edge))
        fail($sformatf("request captured %0.3f ns after clk edge %0d, placed %0.3f ns after %s",
                       phase, cycle, placed_phase, placed));
    end
  end

  // ===========================================================================
  // Model arithmetic
  // ===========================================================================

  function automatic int sample_at(int frame, int stave, int row, int delay);
    int          index;
    logic [31:0] word;
    index = frame - delay;
    if (index < 0)
      return 0;
    if (sets_total - index > SET_RING)
      fail($sformatf("model: set %0d has left the history ring", index));
    word = set_ring[index % SET_RING][stave];
    if (row == 0)
      return int'($signed(word[15:0]));
    return int'($signed(word[31:16]));
  endfunction

  function automatic int epoch_of(int frame);
    for (int e = epoch_count - 1; e > 0; e--)
      if (epoch_first[e] <= frame)
        return e;
    return 0;
  endfunction

  // The delay field is bits 20:16 at depth 32 and 21:16 at depth 64. Bits
  // above it are ignored by the design.
  function automatic int coef_delay(logic [21:0] coef);
    return int'(coef[21:16]) % history;
  endfunction

  function automatic longint beam_sum(int frame, int beam, int epoch);
    int          fan;
    int          direction;
    int          stave;
    int          tap;
    int          delay;
    int          fraction;
    int          shading;
    int          near;
    int          far;
    int          interpolated;
    logic [21:0] coef;
    longint      sum;
    sum = 0;
    fan = beam / 64;
    direction = beam % 64;
    for (int position = 0; position < sector_positions; position++) begin
      stave = (direction - 8 + position + 64) % 64;
      for (int row = 0; row < rows; row++) begin
        tap = 2 * position + row;
        coef = epoch_table[epoch][32 * fan + tap];
        delay = coef_delay(coef);
        fraction = int'(coef[15:12]);
        shading = int'($signed(coef[11:0]));
        if (delay == max_delay && fraction != 0)
          fail($sformatf("model: coefficient with d = %0d and f > 0 in use", max_delay));
        near = sample_at(frame, stave, row, delay);
        far = fraction == 0 ? 0 : sample_at(frame, stave, row, delay + 1);
        interpolated = (16 - fraction) * near + fraction * far;
        if (interpolated < -(1 << 19) || interpolated > 524272)
          fail("model: interpolated value outside 20 bits");
        sum += longint'(interpolated) * longint'(shading);
      end
    end
    return sum;
  endfunction

  // Round half away from zero, then saturate to 24 bits. The saturation is
  // expected never to act, so acting is reported as an error.
  function automatic int round_beam(longint sum);
    longint rounded;
    if (sum >= 0)
      rounded = (sum + 64'sd16384) >>> 15;
    else
      rounded = -((-sum + 64'sd16384) >>> 15);
    if (rounded > 64'sd8388607) begin
      fail($sformatf("model: saturation changed %0d", rounded));
      rounded = 64'sd8388607;
    end
    if (rounded < -64'sd8388608) begin
      fail($sformatf("model: saturation changed %0d", rounded));
      rounded = -64'sd8388608;
    end
    return int'(rounded);
  endfunction

  function automatic logic [31:0] beam_word(int value);
    logic [23:0] field;
    field = 24'(value);
    return {{8{field[23]}}, field};
  endfunction

  function automatic logic [31:0] model_beam(int frame, int beam, int epoch);
    return beam_word(round_beam(beam_sum(frame, beam, epoch)));
  endfunction

  function automatic void count_tie(longint sum);
    longint magnitude;
    magnitude = sum < 0 ? -sum : sum;
    if (magnitude % 32768 == 16384) begin
      if (sum > 0)
        ties_positive++;
      else
        ties_negative++;
    end
  endfunction

  // ===========================================================================
  // Model coefficients
  // ===========================================================================

  // Coefficient sets are kept as epochs, each used from its first frame on.
  function automatic void model_coef_write(int index, logic [31:0] data, int first_frame);
    int last;
    if (coef_delay(data[21:0]) == max_delay && data[15:12] != 4'd0) begin
      expect_coef_range = 1'b1;
      return;
    end
    last = epoch_count - 1;
    if (epoch_first[last] > first_frame)
      fail($sformatf("model: coefficient for frame %0d after one for frame %0d",
                     first_frame, epoch_first[last]));
    if (epoch_first[last] != first_frame) begin
      if (epoch_count == MAX_EPOCHS) begin
        fail("model: out of coefficient epochs");
        return;
      end
      for (int i = 0; i < coef_total; i++)
        epoch_table[epoch_count][i] = epoch_table[last][i];
      epoch_first[epoch_count] = first_frame;
      epoch_count++;
      last++;
    end
    epoch_table[last][index] = data[21:0];
  endfunction

  // A write whose outcome depends on reset timing becomes a candidate epoch.
  // The beams of the given frame decide whether it was applied.
  function automatic void model_coef_either(int index, logic [31:0] data, int frame);
    for (int i = 0; i < coef_total; i++)
      epoch_table[epoch_count][i] = epoch_table[epoch_count - 1][i];
    epoch_table[epoch_count][index] = data[21:0];
    epoch_first[epoch_count] = NO_FRAME;
    either_epoch = epoch_count;
    epoch_count++;
    either_frame = frame;
    either_old_fits = 1'b1;
    either_new_fits = 1'b1;
    either_outcome = 0;
  endfunction

  function automatic void model_reset();
    sets_total = 0;
    beat_index = 0;
    dropping = 1'b0;
    expect_framing = 1'b0;
    expect_coef_range = 1'b0;
    epoch_count = 1;
    epoch_first[0] = 0;
    for (int i = 0; i < coef_total; i++)
      epoch_table[0][i] = '0;
    beams_seen = 0;
    either_frame = NO_FRAME;
    file_first_frame = NO_FRAME;
    tready_seen = 1'b0;
    tready_before = 1'b0;
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // Framing rules of the stave stream; only good sets enter the history.
  function automatic void stave_monitor();
    if (!(stave_tvalid && stave_tready))
      return;
    if (dropping) begin
      if (stave_tlast)
        dropping = 1'b0;
      return;
    end
    beat_buffer[beat_index] = stave_tdata;
    if (stave_tlast && beat_index < BEATS - 1) begin
      expect_framing = 1'b1;
      sets_discarded++;
      beat_index = 0;
    end else if (!stave_tlast && beat_index == BEATS - 1) begin
      expect_framing = 1'b1;
      sets_discarded++;
      dropping = 1'b1;
      beat_index = 0;
    end else if (beat_index == BEATS - 1) begin
      set_ring[sets_total % SET_RING] = beat_buffer;
      sets_total++;
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endfunction

  function automatic void check_either(int frame, int beam, logic [31:0] got);
    logic [31:0] old_value;
    logic [31:0] new_value;
    old_value = model_beam(frame, beam, epoch_of(frame));
    new_value = model_beam(frame, beam, either_epoch);
    if (got !== old_value)
      either_old_fits = 1'b0;
    if (got !== new_value)
      either_new_fits = 1'b0;
    if (beam != BEAMS - 1)
      return;
    if (either_old_fits && either_new_fits) begin
      either_outcome = 3;
      fail($sformatf("frame %0d cannot tell whether the interrupted write was applied", frame));
    end else if (either_old_fits) begin
      either_outcome = 1;
      note($sformatf("frame %0d: the interrupted write was not applied", frame));
    end else if (either_new_fits) begin
      either_outcome = 2;
      epoch_first[either_epoch] = frame;
      note($sformatf("frame %0d: the interrupted write was applied whole", frame));
    end else begin
      either_outcome = 3;
      fail($sformatf("frame %0d fits neither the old nor the new coefficients", frame));
    end
    if (either_outcome != 2 && either_epoch == epoch_count - 1)
      epoch_count--;
    either_frame = NO_FRAME;
  endfunction

  function automatic void beam_monitor();
    int          beam;
    int          frame;
    int          epoch;
    int          index;
    longint      sum;
    logic [31:0] expected;
    logic [31:0] got;
    if (!beam_tvalid)
      return;
    if (beams_seen >= sets_total * BEAMS)
      fail($sformatf("beam_tvalid high with %0d beams out and %0d sets taken", beams_seen, sets_total));
    if (!beam_tready) begin
      stall_cycles++;
      return;
    end
    beam = beams_seen % BEAMS;
    frame = beams_seen / BEAMS;
    got = beam_tdata;
    if (beam_tuser !== 7'(beam))
      fail($sformatf("frame %0d: beam_tuser %0d where beam %0d was due", frame, beam_tuser, beam));
    if (beam_tlast !== (beam == BEAMS - 1))
      fail($sformatf("frame %0d beam %0d: beam_tlast %0b", frame, beam, beam_tlast));
    if (frame >= sets_total) begin
      fail($sformatf("frame %0d beam %0d left before its set was complete", frame, beam));
    end else if (frame == either_frame) begin
      check_either(frame, beam, got);
    end else begin
      epoch = epoch_of(frame);
      sum = beam_sum(frame, beam, epoch);
      expected = beam_word(round_beam(sum));
      count_tie(sum);
      beam_checks[beam]++;
      if (got !== expected) begin
        beam_faults[beam]++;
        fail($sformatf("frame %0d beam %0d: expected %h got %h", frame, beam, expected, got));
      end
      if (frame >= file_first_frame) begin
        index = (frame - file_first_frame) * BEAMS + beam;
        if (index < file_beams.size()) begin
          file_checks++;
          if (got !== file_beams[index]) begin
            file_faults++;
            fail($sformatf("frame %0d beam %0d: vector file has %h, got %h",
                           frame, beam, file_beams[index], got));
          end
          if (expected !== file_beams[index]) begin
            file_model_faults++;
            fail($sformatf("frame %0d beam %0d: vector file has %h, bench model %h",
                           frame, beam, file_beams[index], expected));
          end
        end
      end
    end
    if (beam == BEAMS - 1 && frame < MAX_FRAMES)
      tlast_cycle[frame] = cycle;
    beams_seen++;
  endfunction

  // The edge depends on the depth. A register request waits for the first
  // bank clear, so that rise is recorded and judged once CONFIG is read.
  function automatic void check_first_rise();
    longint expected;
    expected = first_rise_test ? ready_edge_test : ready_edge;
    if (first_rise_edge != expected)
      fail($sformatf("stave_tready rose at edge %0d after the release of rst_n, expected %0d",
                     first_rise_edge, expected));
  endfunction

  // Outputs are sampled at the falling edge, where they hold the values that
  // the next rising edge transfers.
  always @(negedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else if (judge) begin
      stave_monitor();
      beam_monitor();
      // rst_n is released at the drive point, so edge 1 is the first edge
      // counted after rst_release_cycle.
      if (stave_tready && !tready_seen) begin
        tready_seen = 1'b1;
        first_rise_edge = cycle - rst_release_cycle;
        first_rise_test = test_mode;
        if (history != 0)
          check_first_rise();
      end
      if (stave_tready && !tready_before)
        tready_rise_cycle = cycle;
      tready_before = stave_tready;
    end
  end

  // ===========================================================================
  // Protocol assertions
  // ===========================================================================

  property beam_held;
    @(negedge clk) disable iff (!rst_n || !judge)
      beam_tvalid && !beam_tready |=>
        beam_tvalid && $stable(beam_tdata) && $stable(beam_tuser) && $stable(beam_tlast);
  endproperty

  property beam_format;
    @(negedge clk) disable iff (!rst_n || !judge)
      beam_tvalid |-> beam_tdata[31:24] == {8{beam_tdata[23]}} && beam_tlast == (beam_tuser == 7'd127);
  endproperty

  property stream_reset;
    @(negedge clk) disable iff (!judge)
      !rst_n |-> !stave_tready && !beam_tvalid;
  endproperty

  property register_reset;
    @(negedge reg_clk) disable iff (!judge)
      !reg_rst_n |-> !reg_ack;
  endproperty

  // A withdrawn request may still be acknowledged (ack_stray)
  property ack_needs_request;
    @(negedge reg_clk) disable iff (!judge || !reg_rst_n || ack_stray)
      $rose(reg_ack) |-> reg_req;
  endproperty

  property read_data_held;
    @(negedge reg_clk) disable iff (!judge || !reg_rst_n)
      reg_ack && $past(reg_ack) && reg_reading |-> $stable(reg_rdata);
  endproperty

  assert property (beam_held)
    else fail("beam stream changed or withdrew while beam_tready was low");
  assert property (beam_format)
    else fail($sformatf("beam_tdata %h with beam_tuser %0d and beam_tlast %0b is malformed",
                        beam_tdata, beam_tuser, beam_tlast));
  assert property (stream_reset)
    else fail("stave_tready or beam_tvalid high during rst_n");
  assert property (register_reset)
    else fail("reg_ack high during reg_rst_n");
  assert property (ack_needs_request)
    else fail("reg_ack rose without a request");
  assert property (read_data_held)
    else fail("reg_rdata changed while reg_ack was high");

  // reg_ack rises, for the single-acknowledge checks
  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_before)
      ack_rises++;
    ack_before = reg_ack === 1'b1;
  end

  // Every output comes from a register, so it holds from shortly after one
  // edge of its clock to the next, while the bench changes the inputs.
  always @(posedge clk) begin
    logic [41:0] early;
    logic        early_reset;
    #(drive_delay / 2.0);
    early = {stave_tready, beam_tvalid, beam_tlast, beam_tuser, beam_tdata};
    early_reset = rst_n;
    @(negedge clk);
    if (judge && rst_n && early_reset
        && {stave_tready, beam_tvalid, beam_tlast, beam_tuser, beam_tdata} !== early)
      fail("stave or beam output changed between clk edges");
  end

  always @(posedge reg_clk) begin
    logic [32:0] early;
    logic        early_reset;
    #(REG_DRIVE / 2.0);
    early = {reg_ack, reg_rdata};
    early_reset = reg_rst_n;
    @(negedge reg_clk);
    if (judge && reg_rst_n && early_reset && {reg_ack, reg_rdata} !== early)
      fail("register port output changed between reg_clk edges");
  end

  // ===========================================================================
  // Beam stream sink
  // ===========================================================================

  // Modes: 0 always ready, 1 random stalls and long stalls, 2 held low
  initial begin
    forever begin
      drive_edge();
      if (ready_mode == 0) begin
        beam_tready = 1'b1;
      end else if (ready_mode == 2) begin
        beam_tready = 1'b0;
      end else if (ready_hold > 0) begin
        ready_hold--;
      end else if (rand_below(2, 1000) < 5) begin
        beam_tready = 1'b0;
        ready_hold = 20 + rand_below(2, 280);
      end else begin
        beam_tready = rand_below(2, 100) < 55;
      end
    end
  end

  // ===========================================================================
  // Stave stream source
  // ===========================================================================

  function automatic logic [15:0] random_sample();
    logic [31:0] word;
    int          pick;
    pick = rand_below(0, 16);
    word = rand32(0);
    if (pick == 0)
      return 16'h8000;
    if (pick == 1)
      return 16'h7fff;
    return word[15:0];
  endfunction

  function automatic void make_random_set(int index);
    for (int beat = 0; beat < set_beats; beat++)
      tx_sets[index][beat] = {random_sample(), random_sample()};
  endfunction

  function automatic void make_fill_set(int index, logic [15:0] row0, logic [15:0] row1);
    for (int beat = 0; beat < set_beats; beat++)
      tx_sets[index][beat] = {row1, row0};
  endfunction

  task automatic stave_quiet();
    logic [31:0] junk;
    junk = rand32(1);
    stave_tvalid = 1'b0;
    stave_tdata = junk;
    stave_tlast = junk[7];
  endtask

  // Called at the drive point; returns at the drive point after the transfer,
  // or early when the job is aborted.
  task automatic send_beat(logic [31:0] data, bit last);
    bit taken;
    if (gap_percent > 0 && rand_below(1, 100) < gap_percent) begin
      stave_quiet();
      wait_cycles(1 + rand_below(1, gap_longest));
    end
    stave_tvalid = 1'b1;
    stave_tdata = data;
    stave_tlast = last;
    do begin
      @(negedge clk);
      taken = stave_tready && rst_n;
      drive_edge();
    end while (!taken && !stave_abort);
  endtask

  // Jobs: beats first to first + count - 1 of a set, stave_tlast on beat
  // tlast_beat. Jobs queued together follow each other with no idle cycle.
  initial begin
    int index;
    int first;
    int count;
    int tlast_beat;
    forever begin
      if (stave_jobs == 0) begin
        drive_edge();
      end else begin
        index = job_index.pop_front();
        first = job_first.pop_front();
        count = job_count.pop_front();
        tlast_beat = job_tlast.pop_front();
        for (int beat = first; beat < first + count && !stave_abort; beat++)
          send_beat(tx_sets[index][beat % BEATS], beat == tlast_beat);
        if (stave_abort) begin
          job_index.delete();
          job_first.delete();
          job_count.delete();
          job_tlast.delete();
          stave_jobs = 0;
        end else begin
          stave_jobs--;
        end
        if (stave_jobs == 0)
          stave_quiet();
      end
    end
  end

  function automatic void queue_beats(int index, int first, int count, int tlast_beat);
    job_index.push_back(index);
    job_first.push_back(first);
    job_count.push_back(count);
    job_tlast.push_back(tlast_beat);
    stave_jobs++;
  endfunction

  function automatic void queue_sets(int first, int count);
    for (int index = first; index < first + count; index++)
      queue_beats(index, 0, BEATS, BEATS - 1);
  endfunction

  task automatic wait_staves();
    wait (stave_jobs == 0);
  endtask

  task automatic send_set(int index, int tlast_beat, int beat_count);
    queue_beats(index, 0, beat_count, tlast_beat);
    wait_staves();
  endtask

  task automatic send_sets(int first, int count);
    queue_sets(first, count);
    wait_staves();
  endtask

  task automatic abort_staves();
    stave_abort = 1'b1;
    wait_staves();
    drive_edge();
    stave_abort = 1'b0;
  endtask

  // ===========================================================================
  // Register master
  // ===========================================================================

  // Stretches the coming low phase so that the next reg_clk rise, which
  // captures the request, falls reg_phase_target ns after a clk rise.
  function automatic void align_reg_clk();
    real offset;
    offset = reg_rise_time + REG_PERIOD - clk_rise_time;
    offset = offset - period_ns * $floor(offset / period_ns);
    reg_stretch = reg_phase_target - offset;
    if (reg_stretch < 0.0)
      reg_stretch = reg_stretch + period_ns;
  endfunction

  task automatic reg_raise(bit write, logic [7:0] addr, logic [31:0] data);
    reg_edge();
    if (reg_phase_target >= 0.0) begin
      align_reg_clk();
      placed_phase = reg_phase_target;
      placed_edge = -1;
      placed_armed = 1'b1;
    end
    reg_addr = addr;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_reading = !write;
    reg_raise_cycle = cycle;
  endtask

  // Address and data change with the falling request, which the port allows.
  task automatic reg_drop();
    logic [31:0] junk;
    junk = rand32(3);
    reg_req = 1'b0;
    reg_addr = junk[7:0];
    reg_we = junk[8];
    reg_wdata = rand32(3);
  endtask

  task automatic reg_lower();
    reg_edge();
    reg_drop();
  endtask

  task automatic reg_wait_ack(output bit seen);
    int waited;
    waited = 0;
    seen = 1'b0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        return;
      if (reg_ack)
        break;
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for the request to %h", reg_addr));
        finish_bench();
      end
    end
    seen = 1'b1;
    reg_ack_cycle = cycle;
  endtask

  // Called right after reg_lower. reg_req is sampled low at the next
  // reg_clk edge, and reg_ack must be low from the fourth edge after that,
  // which is the sixth falling edge counted here.
  task automatic reg_wait_ack_low();
    int waited;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack)
        break;
      waited++;
      if (waited == 6)
        fail("reg_ack still high at the fourth reg_clk edge after reg_req was sampled low");
      if (waited > 64) begin
        fail("reg_ack stays high after reg_req fell");
        finish_bench();
      end
    end
    reg_reading = 1'b0;
  endtask

  // Counts reg_clk cycles up to the one in which reg_ack is seen high
  task automatic count_to_ack(output int count);
    count = 0;
    do begin
      @(negedge reg_clk);
      count++;
      if (count > reg_timeout) begin
        fail($sformatf("no reg_ack for the request to %h", reg_addr));
        finish_bench();
      end
    end while (!reg_ack);
  endtask

  // One process runs every full handshake; tests post to it.
  initial begin
    bit seen;
    forever begin
      wait (reg_command);
      reg_raise(reg_command_we, reg_command_addr, reg_command_data);
      reg_wait_ack(seen);
      if (seen) begin
        reg_result = reg_rdata;
        reg_lower();
        reg_wait_ack_low();
      end else begin
        fail($sformatf("access to %h cut by reg_rst_n", reg_command_addr));
        reg_result = '0;
      end
      reg_command = 1'b0;
    end
  end

  function automatic void reg_post(bit write, logic [7:0] addr, logic [31:0] data);
    reg_command_we = write;
    reg_command_addr = addr;
    reg_command_data = data;
    reg_command = 1'b1;
  endfunction

  task automatic reg_finish(output logic [31:0] rdata);
    wait (!reg_command);
    rdata = reg_result;
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata);
    reg_post(write, addr, data);
    reg_finish(rdata);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // busy: 0 or 1, or -1 when it may be either
  task automatic status_expect(string what, int busy);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = {29'b0, busy == 1, expect_coef_range, expect_framing};
    mask = busy < 0 ? ~STATUS_BUSY : '1;
    reg_expect(ADDR_STATUS, expected, mask, what);
  endtask

  task automatic status_clear(logic [31:0] bits);
    reg_write(ADDR_STATUS, bits);
    if (bits[0])
      expect_framing = 1'b0;
    if (bits[1])
      expect_coef_range = 1'b0;
  endtask

  // ===========================================================================
  // Coefficients
  // ===========================================================================

  function automatic logic [31:0] coef_word(int delay, int fraction, int shading);
    return {10'b0, 6'(delay), 4'(fraction), 12'(shading)};
  endfunction

  function automatic logic [31:0] random_coef(bit upper_junk, int delay_limit);
    logic [31:0] word;
    int          delay;
    int          fraction;
    word = rand32(3);
    delay = rand_below(3, delay_limit);
    fraction = delay == max_delay ? 0 : rand_below(3, 16);
    if (history == 64)
      word[21:16] = 6'(delay);
    else
      word[20:16] = 5'(delay);
    word[15:12] = 4'(fraction);
    case (rand_below(3, 16))
      0: word[11:0] = 12'h800;
      1: word[11:0] = 12'h7ff;
      default: ;
    endcase
    if (!upper_junk) begin
      word[31:22] = '0;
      if (history == 32)
        word[21] = 1'b0;
    end
    return word;
  endfunction

  task automatic coef_write(int index, logic [31:0] data, int first_frame);
    reg_write(ADDR_COEF + 8'(index), data);
    model_coef_write(index, data, first_frame);
  endtask

  task automatic load_random_coefs(bit upper_junk, int delay_limit);
    for (int index = 0; index < coef_total; index++)
      coef_write(index, random_coef(upper_junk, delay_limit), sets_total);
  endtask

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_beams(int count);
    longint limit;
    limit = cycle + 16 * frame_length + 4000;
    while (beams_seen < count) begin
      drive_edge();
      if (cycle > limit) begin
        fail($sformatf("%0d beams seen, %0d expected", beams_seen, count));
        finish_bench();
      end
    end
  endtask

  // Waits until every accepted set has left as beams, then checks that no
  // further beam follows.
  task automatic wait_idle();
    int settled;
    wait_beams(sets_total * BEAMS);
    wait_cycles(64);
    settled = sets_total * BEAMS;
    if (beams_seen != settled)
      fail($sformatf("%0d beams seen where %0d sets allow %0d", beams_seen, sets_total, settled));
  endtask

  task automatic wait_bank_clear();
    while (!tready_seen) begin
      drive_edge();
      if (cycle - rst_release_cycle > 4 * bank_clear) begin
        fail("stave_tready never rose after reset");
        finish_bench();
      end
    end
  endtask

  task automatic check_frame_count(string what);
    reg_expect(ADDR_FRAMES, 32'(sets_total), '1, what);
  endtask

  // Edge at which BUSY falls at the end of the frame that follows frame
  // with no gap. beam_tvalid rises with beam 127 of a frame beam_latency
  // clk edges after BUSY falls at its end (+beam_latency=N).
  function automatic longint next_frame_end(int frame);
    return tlast_cycle[frame] + longint'(frame_length) - longint'(beam_latency);
  endfunction

  function automatic void check_intervals(int first, int last, int skipped);
    for (int frame = first; frame <= last; frame++) begin
      if (frame == skipped)
        continue;
      if (tlast_cycle[frame] - tlast_cycle[frame - 1] != longint'(frame_length))
        fail($sformatf("frames %0d and %0d end %0d cycles apart, expected %0d",
                       frame - 1, frame, tlast_cycle[frame] - tlast_cycle[frame - 1], frame_length));
    end
  endfunction

  // ===========================================================================
  // Vector files
  // ===========================================================================

  // Loads a hex file into hex_words and returns its word count. Unread
  // entries keep their fill, so two fills tell them apart from real words.
  function automatic int load_hex(string path);
    int count;
    for (int i = 0; i < $size(hex_words); i++) begin
      hex_words[i] = 32'h0bad_f11e;
      hex_check[i] = 32'h1bad_f11e;
    end
    $readmemh(path, hex_words);
    $readmemh(path, hex_check);
    count = 0;
    for (int i = 0; i < $size(hex_words); i++)
      if (hex_words[i] != 32'h0bad_f11e || hex_check[i] != 32'h1bad_f11e)
        count = i + 1;
    return count;
  endfunction

  // Loads a case folder, streams it and checks every beam against the file.
  task automatic run_case(string folder, int expected_sets);
    int          count;
    int          set_count;
    logic [31:0] coefs [COEFS];

    count = load_hex({folder, "/coef.hex"});
    if (count != COEFS) begin
      fail($sformatf("%s/coef.hex holds %0d words, expected %0d", folder, count, COEFS));
      finish_bench();
    end
    for (int i = 0; i < coef_total; i++)
      coefs[i] = hex_words[i];

    count = load_hex({folder, "/staves.hex"});
    set_count = count / BEATS;
    if (count == 0 || count % BEATS != 0 || set_count > MAX_SETS
        || (expected_sets > 0 && set_count != expected_sets)) begin
      fail($sformatf("%s/staves.hex holds %0d words", folder, count));
      finish_bench();
    end
    for (int i = 0; i < count; i++)
      tx_sets[i / BEATS][i % BEATS] = hex_words[i];

    count = load_hex({folder, "/beams.hex"});
    if (count != set_count * BEAMS) begin
      fail($sformatf("%s/beams.hex holds %0d words for %0d sets", folder, count, set_count));
      finish_bench();
    end
    file_beams.delete();
    for (int i = 0; i < count; i++)
      file_beams.push_back(hex_words[i]);
    note($sformatf("%s: %0d sets", folder, set_count));

    for (int i = 0; i < coef_total; i++)
      coef_write(i, coefs[i], sets_total);
    file_first_frame = sets_total;
    file_checks = 0;
    file_faults = 0;
    file_model_faults = 0;
    send_sets(0, set_count);
    wait_idle();
    file_first_frame = NO_FRAME;
    if (file_checks != set_count * BEAMS)
      fail($sformatf("%s: %0d beams compared with the file, expected %0d",
                     folder, file_checks, set_count * BEAMS));
    note($sformatf("%s: %0d beams compared, %0d differ from the file, %0d file values differ from the bench model",
                   folder, file_checks, file_faults, file_model_faults));
  endtask

  // ===========================================================================
  // Start of every run
  // ===========================================================================

  task automatic bench_start();
    logic [31:0] identity;
    logic [31:0] data;
    int          history_code;

    // Reset acts before any output is judged
    wait_cycles(8);
    judge = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    reg_edge();
    reg_rst_n = 1'b1;

    // Identity, lane count and history depth. Both reads wait for the bank
    // clear, whose length follows the depth, so ID is judged after CONFIG.
    reg_read(ADDR_ID, identity);
    reg_read(ADDR_CONFIG, data);
    lanes = int'(data[7:0]);
    history_code = int'(data[11:8]);
    if (data[31:12] !== '0)
      fail($sformatf("CONFIG reads %h", data));
    if (lanes != 4 && lanes != 8) begin
      fail($sformatf("CONFIG gives LANES = %0d", lanes));
      finish_bench();
      return;
    end
    if (history_code > 1) begin
      fail($sformatf("CONFIG gives HISTORY = %0d", history_code));
      finish_bench();
      return;
    end

    // Values that follow the depth
    history = 32 << history_code;
    max_delay = history - 1;
    bank_clear = BANK_CHANNELS * history;
    ready_edge = bank_clear + 2;
    ready_edge_test = bank_clear;
    id_value = history == 64 ? ID_DEEP : ID_VALUE;
    config_value = {20'b0, 4'(history_code), 8'(lanes)};
    if (identity !== id_value)
      fail($sformatf("ID reads %h", identity));
    if (tready_seen)
      check_first_rise();

    frame_length = 16 + 8192 / lanes + 8;
    reg_timeout = 4 * frame_length + 2000;
    note($sformatf("LANES = %0d, frame length %0d cycles", lanes, frame_length));
    if (history != 32)
      note($sformatf("HISTORY = %0d, %0d samples, bank clear %0d cycles", history_code, history, bank_clear));

    wait_bank_clear();
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    int frames;
    frames = 6;
    load_random_coefs(1'b0, 4);
    for (int i = 0; i < frames; i++)
      make_random_set(i);
    send_sets(0, frames);
    wait_idle();
    check_intervals(1, frames - 1, -1);
    $display("FIGURE frame_cycles %0d", tlast_cycle[frames - 1] - tlast_cycle[frames - 2]);
    if (tlast_cycle[frames - 1] - tlast_cycle[frames - 2] != longint'(frame_length))
      fail("frame_cycles differs from 16 + 8192/LANES + 8");
    check_frame_count("FRAME_COUNT after the workload");
  endtask

  // ===========================================================================
  // Test: vectors
  // ===========================================================================

  // The deep sets expect a history cleared by rst_n before their first set
  task automatic clear_history();
    rst_n = 1'b0;
    wait_cycles(8);
    release_rst_n();
    wait_bank_clear();
  endtask

  task automatic test_vectors();
    run_case("tests/cases/basic", 40);
    check_frame_count("FRAME_COUNT after the vectors");

    // Depth 64 only
    if (history == 64) begin
      clear_history();
      run_case("tests/cases/deep_basic", 80);
      check_frame_count("FRAME_COUNT after the deep_basic vectors");
      clear_history();
      run_case("tests/cases/deep_history", 72);
      check_frame_count("FRAME_COUNT after the deep_history vectors");
    end
  endtask

  // ===========================================================================
  // Test: random
  // ===========================================================================

  task automatic report_boundary(string name, int first, int second);
    $display("BOUNDARY %s: beam %0d checked %0d times (%0d wrong), beam %0d checked %0d times (%0d wrong)",
             name, first, beam_checks[first], beam_faults[first],
             second, beam_checks[second], beam_faults[second]);
    if (beam_checks[first] == 0 || beam_checks[second] == 0)
      fail($sformatf("boundary %s not reached", name));
    if (beam_faults[first] != 0 || beam_faults[second] != 0)
      fail($sformatf("boundary %s has wrong beams", name));
  endtask

  // At depth 64 bit 21 is the top bit of d. Even words hold d = 32 to 63
  // with bit 21 set, and odd words d = 0 to 31 with junk in bits 31:22,
  // which must change nothing. The random sets sent before fill the
  // history, so every deep tap reads a real sample.
  task automatic deep_delay_checks();
    logic [31:0] word;
    int          step;
    int          delay;
    int          fraction;
    int          first;
    int          epoch;
    int          changed;

    first = sets_total;
    for (int index = 0; index < coef_total; index++) begin
      step = index / 2;
      delay = (step * 13) % 32;
      if (index % 2 == 0) begin
        delay = delay + 32;
        fraction = delay == max_delay ? 0 : (step * 7) % 16;
        word = coef_word(delay, fraction, 2047 - 131 * step);
      end else begin
        fraction = (step * 3) % 16;
        word = coef_word(delay, fraction, -1900 + 117 * step);
        word[31:22] = 10'(rand32(3)) | 10'h1;
      end
      coef_write(index, word, first);
    end
    status_expect("STATUS after words with bit 21 set or junk in bits 31:22", 0);

    // d = 63 with f > 0 is refused with junk above it too
    word = coef_word(max_delay, 1, 100);
    word[31:22] = 10'h2a5;
    coef_write(1, word, first);
    status_expect($sformatf("COEF_RANGE after d = %0d, f = 1 with junk in bits 31:22", max_delay), 0);
    status_clear(STATUS_RANGE);

    for (int i = 66; i < 69; i++)
      make_random_set(i);
    send_sets(66, 3);
    wait_idle();

    // The first of these frames must differ with bit 21 dropped
    epoch = epoch_of(first);
    if (epoch_count == MAX_EPOCHS) begin
      fail("model: out of coefficient epochs");
      return;
    end
    for (int i = 0; i < coef_total; i++) begin
      epoch_table[epoch_count][i] = epoch_table[epoch][i];
      epoch_table[epoch_count][i][21] = 1'b0;
    end
    changed = 0;
    for (int beam = 0; beam < BEAMS; beam++)
      if (model_beam(first, beam, epoch) !== model_beam(first, beam, epoch_count))
        changed++;
    note($sformatf("bit 21: %0d of %0d beams of frame %0d change when d - 32 is read", changed, BEAMS, first));
    if (changed == 0)
      fail("bit 21 test cannot tell d from d - 32");
    status_expect("STATUS after the deep delay frames", 0);
    check_frame_count("FRAME_COUNT after the deep delay frames");
  endtask

  task automatic test_random();
    int frames;
    frames = 66;
    for (int i = 0; i < frames; i++)
      make_random_set(i);

    // Full-range coefficients with junk in the ignored bits
    load_random_coefs(1'b1, history);
    send_sets(0, 20);
    wait_idle();
    check_frame_count("FRAME_COUNT after the first random frames");

    // New coefficients, then past the history (twice at depth 32), which
    // also takes FRAME_COUNT past 64
    load_random_coefs(1'b1, history);
    send_sets(20, frames - 20);
    wait_idle();

    report_boundary("fan 0 k 7 to 8", 7, 8);
    report_boundary("fan 0 k 63 to fan 1 k 0", 63, 64);
    report_boundary("fan 1 k 7 to 8", 71, 72);
    report_boundary("fan 1 k 63 to next frame", 127, 0);
    check_frame_count("FRAME_COUNT after the random frames");

    if (history == 64)
      deep_delay_checks();
  endtask

  // ===========================================================================
  // Test: backpressure
  // ===========================================================================

  task automatic test_backpressure();
    int frames;
    frames = 6;
    load_random_coefs(1'b0, 4);
    for (int i = 0; i < frames; i++)
      make_random_set(i);
    ready_mode = 1;
    gap_percent = 20;
    gap_longest = 6;
    send_sets(0, 2);
    wait_cycles(300);

    // reg_rst_n while beams wait on beam_tready low leaves the streams alone
    ready_mode = 2;
    wait_cycles(80);
    if (!beam_tvalid)
      fail("no beam waiting when reg_rst_n was asserted");
    reg_reset_pulse(3);
    wait_cycles(20);
    ready_mode = 1;
    reg_expect(ADDR_ID, id_value, '1, "ID after reg_rst_n with beams waiting");

    send_sets(2, frames - 2);
    wait_beams(frames * BEAMS);
    ready_mode = 0;
    gap_percent = 0;
    wait_idle();
    note($sformatf("%0d cycles with a beam waiting on beam_tready", stall_cycles));
    if (stall_cycles < 1000)
      fail("backpressure too weak to fill the beam FIFO");
    check_frame_count("FRAME_COUNT after backpressure");
  endtask

  // ===========================================================================
  // Test: tlast_errors
  // ===========================================================================

  task automatic test_tlast_errors();
    // Sets 0 to 5 are good, 10 to 16 are the bad ones
    load_random_coefs(1'b0, 4);
    for (int i = 0; i < 6; i++)
      make_random_set(i);
    for (int i = 10; i < 17; i++)
      make_fill_set(i, 16'h7fff, 16'h8000);

    // One error at a time, with STATUS checked after each
    send_set(0, 63, 64);
    send_set(10, 10, 11);
    stave_quiet();
    wait_cycles(10);
    status_expect("FRAMING after stave_tlast on beat 10", -1);
    status_clear(32'h0);
    status_expect("FRAMING after writing 0", -1);
    status_clear(STATUS_FRAMING);
    status_expect("FRAMING after writing 1", -1);

    send_set(1, 63, 64);
    send_set(11, -1, 64);
    send_set(12, 4, 5);
    stave_quiet();
    wait_cycles(10);
    status_expect("FRAMING after beat 63 without stave_tlast", -1);
    status_clear(STATUS_FRAMING);
    status_expect("FRAMING cleared again", -1);
    send_set(2, 63, 64);
    stave_quiet();
    wait_idle();

    // Errors back to back; the good-looking set 15 is dropped whole because
    // it follows a set without stave_tlast.
    send_set(13, 0, 1);
    send_set(3, 63, 64);
    send_set(14, -1, 64);
    send_set(15, 63, 64);
    send_set(4, 63, 64);
    send_set(16, 62, 63);
    send_set(5, 63, 64);
    stave_quiet();
    wait_idle();

    if (sets_total != 6 || sets_discarded != 5)
      fail($sformatf("%0d good and %0d discarded sets seen, expected 6 and 5", sets_total, sets_discarded));
    status_expect("FRAMING after errors back to back", 0);
    status_clear(STATUS_FRAMING);
    status_expect("FRAMING cleared at the end", 0);
    check_frame_count("FRAME_COUNT counts good sets only");
  endtask

  // ===========================================================================
  // Test: coef_timing
  // ===========================================================================

  task automatic test_coef_timing();
    int          offsets [6];
    int          frames;
    int          index;
    logic [31:0] data;
    longint      frame_end;

    offsets = '{598, 248, 98, 38, 22, 18};
    frames = 10;
    load_random_coefs(1'b0, 6);
    for (int i = 0; i < frames + 2; i++)
      make_random_set(i);

    // Writes during frames 1 to 6 of a back-to-back stream, the given
    // number of cycles before the frame ends
    queue_sets(0, frames);
    for (int frame = 1; frame <= 6; frame++) begin
      wait_beams(frame * BEAMS);
      frame_end = next_frame_end(frame - 1);
      wait_until_cycle(frame_end - longint'(offsets[frame - 1]));
      index = frame == 3 ? 5 : 48 + 2 * frame;
      data = random_coef(1'b0, 3);
      model_coef_write(index, data, frame + 1);
      reg_write(ADDR_COEF + 8'(index), data);
      note($sformatf("write %0d cycles before the end of frame %0d acknowledged %0d cycles after it was raised",
                     offsets[frame - 1], frame, reg_ack_cycle - reg_raise_cycle));
      if (reg_ack_cycle < frame_end - 14)
        fail($sformatf("write during frame %0d acknowledged at cycle %0d, before the frame ended near %0d",
                       frame, reg_ack_cycle, frame_end));
    end

    // A refused write during frame 7. Whether it is refused at once or when
    // BUSY falls is free, so the interval to frame 8 may hold a write delay.
    wait_beams(7 * BEAMS);
    wait_cycles(100);
    data = coef_word(max_delay, 4, 77);
    model_coef_write(5, data, 8);
    reg_write(ADDR_COEF + 8'd5, data);
    status_expect("COEF_RANGE after a write refused during a frame", -1);
    status_clear(STATUS_RANGE);

    // Two writes to one word back to back during frame 8. The first
    // applies at the end of frame 8, the second waits for the end of frame 9.
    wait_beams(8 * BEAMS);
    wait_cycles(100);
    data = random_coef(1'b0, 3);
    model_coef_write(60, data, 9);
    reg_write(ADDR_COEF + 8'd60, data);
    data = random_coef(1'b0, 3);
    model_coef_write(60, data, 10);
    reg_write(ADDR_COEF + 8'd60, data);
    wait_staves();
    wait_idle();

    // Each write applied between two frames delays the second by WRITE_DELAY
    for (int frame = 1; frame < frames; frame++) begin
      longint interval;
      longint extra;
      interval = tlast_cycle[frame] - tlast_cycle[frame - 1];
      extra = frame >= 2 && frame <= 7 || frame == 9 ? WRITE_DELAY : 0;
      if (frame == 8 && interval == longint'(frame_length) + WRITE_DELAY)
        extra = WRITE_DELAY;
      if (interval != longint'(frame_length) + extra)
        fail($sformatf("frames %0d and %0d end %0d cycles apart, expected %0d",
                       frame - 1, frame, interval, longint'(frame_length) + extra));
    end

    // A lone frame: the acknowledge waits for its end, and BUSY is low then
    send_sets(frames, 1);
    wait_beams(frames * BEAMS + 20);
    index = 63;
    data = random_coef(1'b0, 3);
    model_coef_write(index, data, frames + 1);
    reg_write(ADDR_COEF + 8'(index), data);
    wait_idle();
    frame_end = tlast_cycle[frames] - longint'(beam_latency);
    if (reg_ack_cycle < frame_end - 14)
      fail($sformatf("write acknowledged at cycle %0d, frame %0d ended near %0d",
                     reg_ack_cycle, frames, frame_end));
    status_expect("STATUS after the lone frame", 0);
    send_sets(frames + 1, 1);
    wait_idle();
    check_frame_count("FRAME_COUNT after the timed writes");
  endtask

  // ===========================================================================
  // Test: reg_phase
  // ===========================================================================

  task automatic next_phase(inout int step);
    reg_phase_target = (real'(step % 32) + 0.5) * period_ns / 32.0;
    step++;
  endtask

  task automatic test_reg_phase();
    logic [31:0] words [COEFS];
    logic [31:0] data;
    int          index;
    int          step;
    int          ended;
    int          count;
    int          reads;

    // Distinct coefficients, written in a scrambled order
    for (int i = 0; i < coef_total; i++) begin
      words[i] = random_coef(1'b0, 3);
      words[i][11:0] = 12'(i * 61 + 7);
    end
    step = 0;
    for (int i = 0; i < coef_total; i++) begin
      index = (i * 37) % COEFS;
      next_phase(step);
      coef_write(index, words[index], sets_total);
      next_phase(step);
      case (i % 8)
        0: reg_expect(ADDR_ID, id_value, '1, "ID between writes");
        1: reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG between writes");
        2: status_expect("STATUS between writes", 0);
        3: check_frame_count("FRAME_COUNT between writes");
        4: begin
          coef_write(index, coef_word(max_delay, 9, 1000), sets_total);
          next_phase(step);
          status_expect("STATUS after a refused write", 0);
          next_phase(step);
          status_clear(STATUS_RANGE);
        end
        5: reg_write(8'h80 | 8'(index), coef_word(3, 3, 333));
        6: reg_expect(ADDR_COEF + 8'(index), 32'h0, '1, "COEF read");
        default: ;
      endcase
    end
    reg_phase_target = -1.0;
    note($sformatf("reg_clk phase moved %0d times in steps of %0.3f ns", step, period_ns / 32.0));

    // Beams show where every coefficient landed
    make_random_set(0);
    make_random_set(1);
    make_random_set(2);
    send_sets(0, 3);
    wait_idle();

    // Reads while frames run
    for (int i = 3; i < 7; i++)
      make_random_set(i);
    queue_sets(3, 4);
    reads = 0;
    while (beams_seen < 7 * BEAMS - 64) begin
      next_phase(step);
      case (reads % 5)
        0: reg_expect(ADDR_ID, id_value, '1, "ID during frames");
        1: reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG during frames");
        2: status_expect("STATUS during frames", -1);
        3: reg_expect(ADDR_COEF + 8'(reads % COEFS), 32'h0, '1, "COEF read during frames");
        default: begin
          ended = beams_seen / BEAMS;
          reg_read(ADDR_FRAMES, data);
          count = beams_seen / BEAMS;
          if (int'(data) < ended || int'(data) > count + 1)
            fail($sformatf("FRAME_COUNT reads %0d between %0d and %0d frames out", data, ended, count));
        end
      endcase
      reads++;
    end
    reg_phase_target = -1.0;
    wait_staves();
    wait_idle();
    note($sformatf("reg_clk phase moved %0d times in all", step));
    check_frame_count("FRAME_COUNT after the phase sweep");
  endtask

  // ===========================================================================
  // Test: reg_reset
  // ===========================================================================

  // Holds reg_rst_n low for some reg_clk cycles with the master idle, and
  // releases it between edges.
  task automatic reg_reset_pulse(int length);
    reg_rst_n = 1'b0;
    reg_drop();
    reg_reading = 1'b0;
    repeat (length)
      @(posedge reg_clk);
    #(7.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] word;
    bit          seen;
    int          base;
    longint      frame_end;
    real         phase;
    real         delay;
    real         start;
    real         capture_time;
    real         fall_time;
    real         rise_time;
    longint      capture_edge;
    string       label;

    load_random_coefs(1'b0, 4);
    coef_write(5, coef_word(max_delay, 3, 100), sets_total);

    // Reset 2 ns after a capture 1 ns after a clk edge: the request
    // register falls before clk samples it, so the write is abandoned
    phase = fit_window(1.0, 0.0, period_ns);
    delay = fit_window(2.0, 0.0, period_ns - phase);
    label = $sformatf("reg_rst_n %0.2f ns after a capture %0.2f ns after a clk edge", delay, phase);
    word = random_coef(1'b0, 2);
    reg_phase_target = phase;
    reg_raise(1'b1, ADDR_COEF + 8'd10, word);
    reg_phase_target = -1.0;
    @(posedge reg_clk);
    capture_time = $realtime;
    capture_edge = cycle;
    #(delay);
    fall_time = $realtime;
    reg_reset_pulse(3);
    expect_order(label, {"clk edge", "capture", "reg_rst_n", "next clk edge"},
                 {rise_of(capture_edge), capture_time, fall_time, rise_of(capture_edge + 1)});
    data = random_coef(1'b0, 2);
    coef_write(11, data, sets_total);

    // Reset while reg_ack is high: the write stays applied
    word = random_coef(1'b0, 2);
    reg_raise(1'b1, ADDR_COEF + 8'd12, word);
    reg_wait_ack(seen);
    model_coef_write(12, word, sets_total);
    #(3.0);
    reg_reset_pulse(3);
    reg_expect(ADDR_ID, id_value, '1, "ID in the first cycle after reg_rst_n");

    // reg_req held high through reg_rst_n: served as a new request
    word = random_coef(1'b0, 2);
    reg_raise(1'b1, ADDR_COEF + 8'd14, word);
    @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b0;
    repeat (3)
      @(posedge reg_clk);
    #(7.0);
    reg_rst_n = 1'b1;
    reg_wait_ack(seen);
    if (!seen)
      fail("request held through reg_rst_n not served");
    reg_lower();
    reg_wait_ack_low();
    model_coef_write(14, word, sets_total);

    // A 3 ns reset between the second and third clk edges after capture.
    // The synchronized request rose at the second edge and is seen to fall
    // at the fourth. The copy-to-apply latency is not specified, so the
    // write may land whole or not at all. The master puts another COEF
    // write on the port during the reset, and that one must never land.
    start = fit_window(1.0, 0.0, period_ns - 3.0);
    reg_phase_target = period_ns / 2.0;
    reg_raise(1'b1, ADDR_COEF + 8'd16, coef_word(0, 9, -1234));
    reg_phase_target = -1.0;
    @(posedge reg_clk);
    capture_edge = cycle;
    repeat (2)
      @(posedge clk);
    #(start);
    fall_time = $realtime;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_reading = 1'b0;
    reg_addr = ADDR_COEF + 8'd17;
    reg_wdata = coef_word(0, 3, 1777);
    #(3.0);
    rise_time = $realtime;
    reg_rst_n = 1'b1;
    model_coef_either(16, coef_word(0, 9, -1234), sets_total);
    repeat (12)
      @(posedge reg_clk);
    expect_order("3 ns reg_rst_n after the second clk edge after a capture",
                 {"second clk edge", "reg_rst_n falls", "reg_rst_n rises", "third clk edge"},
                 {rise_of(capture_edge + 2), fall_time, rise_time, rise_of(capture_edge + 3)});
    if (reg_ack)
      fail("reg_ack high after reg_rst_n cut the write");
    make_random_set(7);
    send_sets(7, 1);
    wait_idle();

    // Reset between capture and acknowledge: applied whole or not at all
    word = random_coef(1'b0, 1);
    reg_raise(1'b1, ADDR_COEF + 8'd13, word);
    @(posedge reg_clk);
    #(30.0);
    reg_reset_pulse(2);
    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG in the first cycle after reg_rst_n");
    model_coef_either(13, word, sets_total);

    make_random_set(0);
    send_sets(0, 1);
    wait_idle();
    status_expect("STATUS keeps COEF_RANGE through reg_rst_n", 0);

    // Traffic from here on
    base = sets_total;
    for (int i = 1; i < 7; i++)
      make_random_set(i);
    queue_sets(1, 6);

    // Reset while a coefficient write waits for BUSY low: abandoned
    wait_beams((base + 1) * BEAMS);
    wait_cycles(200);
    word = random_coef(1'b0, 2);
    reg_raise(1'b1, ADDR_COEF + 8'd50, word);
    repeat (15)
      @(posedge reg_clk);
    if (reg_ack)
      fail("coefficient write acknowledged while its frame runs");
    #(5.0);
    reg_reset_pulse(4);
    reg_expect(ADDR_ID, id_value, '1, "ID in the first cycle after reg_rst_n, frames running");

    // Reset a few cycles before the frame ends: applied whole or not at all
    wait_beams((base + 2) * BEAMS);
    frame_end = next_frame_end(base + 1);
    wait_cycles(100);
    word = random_coef(1'b0, 1);
    model_coef_either(51, word, base + 3);
    reg_raise(1'b1, ADDR_COEF + 8'd51, word);
    wait_until_cycle(frame_end - 4);
    reg_reset_pulse(3);
    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG after reg_rst_n near the frame end");

    // Reset in mid-traffic with no request
    wait_beams((base + 4) * BEAMS);
    wait_cycles(300);
    reg_edge();
    reg_reset_pulse(5);
    reg_expect(ADDR_FRAMES, 32'(base + 4), '1, "FRAME_COUNT in the first cycle after reg_rst_n");
    wait_staves();
    wait_idle();

    check_intervals(base + 1, base + 5, either_outcome == 2 ? base + 3 : -1);
    status_expect("STATUS at the end", 0);
    check_frame_count("FRAME_COUNT at the end");
  endtask

  // ===========================================================================
  // Test: reg_reset_edge
  // ===========================================================================

  // Valid at a drive point, where clk_rise_time belongs to the cycle count
  function automatic real edge_time(longint target);
    return clk_rise_time + real'(target - cycle) * period_ns;
  endfunction

  // Sends one set and returns the edge at which stave_tready rose after the
  // last write cycle of its frame
  task automatic send_set_marked(int index, output longint rise);
    longint sent;
    send_sets(index, 1);
    sent = cycle;
    while (tready_rise_cycle <= sent) begin
      drive_edge();
      if (cycle > sent + 400) begin
        fail("stave_tready did not rise after the write cycles of a lone set");
        finish_bench();
      end
    end
    rise = tready_rise_cycle;
  endtask

  task automatic expect_no_ack(string what);
    repeat (16) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        fail($sformatf("%s: reg_ack high after reg_rst_n", what));
        return;
      end
    end
  endtask

  function automatic string outcome_text(int outcome);
    case (outcome)
      1:       return "old word kept, write abandoned";
      2:       return "new word applied whole";
      default: return "neither word whole";
    endcase
  endfunction

  // Outcomes: 1 abandoned, 2 applied, 0 either
  function automatic void expect_outcome(string label, int expected);
    note($sformatf("%s: %s", label, outcome_text(either_outcome)));
    if (expected != 0 && either_outcome != expected)
      fail($sformatf("%s: %s, expected %s", label, outcome_text(either_outcome),
                     outcome_text(expected)));
  endfunction

  // 0x40 holds delay 15 and a write of delay 16 waits for BUSY to fall.
  // reg_rst_n falls lead = cycles clk periods and margin ns before the edge
  // E at which the write would load, so in the cycle that ends at edge
  // E - cycles, with address and data left on the port.
  task automatic edge_trial(int cycles, real margin, int expected);
    longint rise;
    longint apply_edge;
    real    lead;
    real    fall_time;
    string  label;

    lead = real'(cycles) * period_ns + margin;
    if (lead >= 0.0)
      label = $sformatf("reg_rst_n %0.2f ns before the apply edge", lead);
    else
      label = $sformatf("reg_rst_n %0.2f ns after the apply edge", -lead);
    coef_write(0, COEF_DELAY_15, sets_total);
    make_random_set(0);
    send_set_marked(0, rise);

    // The write cycles end at the rise, BUSY falls after frame_length cycles
    // from the first of them, and the write is applied (its enable rises)
    // at the end of the first cycle with BUSY low.
    apply_edge = rise - 16 + longint'(frame_length) + 1;
    wait_until_cycle(rise + 40);
    reg_raise(1'b1, ADDR_COEF, COEF_DELAY_16);
    model_coef_either(0, COEF_DELAY_16, sets_total);
    wait_until_cycle(apply_edge - 4);
    if (reg_ack)
      fail($sformatf("%s: write acknowledged while its frame runs", label));

    fall_time = edge_time(apply_edge) - lead;
    #(fall_time - $realtime);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_reading = 1'b0;
    repeat (3)
      @(posedge reg_clk);
    #(7.0);
    reg_rst_n = 1'b1;
    expect_order(label, {"clk edge", "reg_rst_n", "clk edge"},
                 {rise_of(apply_edge - cycles - 1), fall_time, rise_of(apply_edge - cycles)});
    expect_no_ack(label);

    wait_idle();
    make_random_set(1);
    send_sets(1, 1);
    wait_idle();
    expect_outcome(label, expected);
  endtask

  // The request register rises phase ns after a clk edge, and reg_rst_n
  // falls delay ns after the second clk edge that follows. The master then
  // drives a write to another COEF address, and the next reg_clk edge comes
  // before the third clk edge, where the compute side copies the access.
  // Phase and delay keep their nominal values where these edges allow.
  // Where three clk periods leave no room before the next reg_clk edge
  // (a clk period of about 6.68 ns or less), that edge cannot come before
  // the copy. The trial then runs with it after the third clk edge and the
  // reset still before the copy, and says so.
  task automatic other_address_trial(real nominal_phase, real nominal_delay, int other, logic [31:0] junk);
    real    phase;
    real    delay;
    real    capture_time;
    real    fall_time;
    real    next_reg_edge;
    longint capture_edge;
    bit     edge_before_copy;
    string  label;

    edge_before_copy = 3.0 * period_ns - REG_PERIOD - larger(0.0, 2.0 * period_ns - REG_PERIOD) >= 3.0 * EDGE_GAP;
    if (edge_before_copy) begin
      phase = fit_window(nominal_phase, larger(0.0, 2.0 * period_ns - REG_PERIOD),
                         smaller(period_ns, 3.0 * period_ns - REG_PERIOD));
      delay = fit_window(nominal_delay, 0.0, phase + REG_PERIOD - 2.0 * period_ns);
    end else begin
      phase = fit_window(nominal_phase, larger(0.0, 3.0 * period_ns - REG_PERIOD), period_ns);
      delay = fit_window(nominal_delay, 0.0, period_ns);
      note($sformatf("other address trial: 3 x %0.3f ns of clk leave no room before the next reg_clk edge, which follows the copy",
                     period_ns));
    end
    label = $sformatf("reg_rst_n %0.2f ns after the second clk edge, capture %0.2f ns after a clk edge, 0x%h driven",
                      delay, phase, ADDR_COEF + 8'(other));
    coef_write(0, COEF_DELAY_15, sets_total);
    reg_phase_target = phase;
    reg_raise(1'b1, ADDR_COEF, COEF_DELAY_16);
    reg_phase_target = -1.0;
    @(posedge reg_clk);
    capture_time = $realtime;
    capture_edge = cycle;
    repeat (2)
      @(posedge clk);
    #(delay);
    fall_time = $realtime;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_reading = 1'b0;
    reg_addr = ADDR_COEF + 8'(other);
    reg_we = 1'b1;
    reg_wdata = junk;
    model_coef_either(0, COEF_DELAY_16, sets_total);
    @(posedge reg_clk);
    next_reg_edge = $realtime;
    repeat (2)
      @(posedge reg_clk);
    #(7.0);
    reg_rst_n = 1'b1;
    if (edge_before_copy)
      expect_order(label, {"clk edge", "capture", "second clk edge", "reg_rst_n", "next reg_clk edge",
                           "third clk edge"},
                   {rise_of(capture_edge), capture_time, rise_of(capture_edge + 2), fall_time, next_reg_edge,
                    rise_of(capture_edge + 3)});
    else
      expect_order(label, {"clk edge", "capture", "second clk edge", "reg_rst_n", "third clk edge",
                           "next reg_clk edge"},
                   {rise_of(capture_edge), capture_time, rise_of(capture_edge + 2), fall_time,
                    rise_of(capture_edge + 3), next_reg_edge});
    expect_no_ack(label);

    make_random_set(0);
    send_sets(0, 1);
    wait_idle();
    expect_outcome(label, 0);
  endtask

  // A request is captured phase ns after a clk edge, at reg_clk edge C. The
  // master then drives another access with reg_req still high, and
  // reg_rst_n falls lead ns before edge C + 1 (after it when negative). The
  // master drops reg_req two edges into the reset. Where copy_first is low,
  // clk copies the access at the third clk edge after the capture, after
  // the reset has cleared the request register and after the second edge.
  // Where it is high, clk copies it before the reset. The nominal phase is
  // kept where these edges allow.
  task automatic bus_change_trial(real lead, real nominal_phase, bit copy_first, bit old_write,
                                  logic [7:0] old_addr, logic [31:0] old_data, bit new_write,
                                  logic [7:0] new_addr, logic [31:0] new_data);
    real    phase;
    real    capture_time;
    real    fall_time;
    longint capture_edge;
    string  label;

    if (copy_first)
      phase = fit_window(nominal_phase, larger(0.0, 3.0 * period_ns - REG_PERIOD + lead), period_ns);
    else
      phase = fit_window(nominal_phase, larger(0.0, 2.0 * period_ns - REG_PERIOD + lead),
                         smaller(period_ns, 3.0 * period_ns - REG_PERIOD + lead));

    if (lead >= 0.0)
      label = $sformatf("reg_rst_n %0.2f ns before the reg_clk edge after a capture, %s %h driven",
                        lead, new_write ? "write to" : "read of", new_addr);
    else
      label = $sformatf("reg_rst_n %0.2f ns after the reg_clk edge after a capture, %s %h driven",
                        -lead, new_write ? "write to" : "read of", new_addr);
    if (old_write)
      coef_write(0, COEF_DELAY_15, sets_total);
    reg_phase_target = phase;
    reg_raise(old_write, old_addr, old_data);
    reg_phase_target = -1.0;
    @(posedge reg_clk);
    capture_time = $realtime;
    capture_edge = cycle;
    #(REG_DRIVE);
    reg_we = new_write;
    reg_addr = new_addr;
    reg_wdata = new_data;
    reg_reading = 1'b0;
    if (old_write)
      model_coef_either(0, old_data, sets_total);

    #(capture_time + REG_PERIOD - lead - $realtime);
    fall_time = $realtime;
    reg_rst_n = 1'b0;
    repeat (2)
      @(posedge reg_clk);
    #(REG_DRIVE);
    reg_req = 1'b0;
    @(posedge reg_clk);
    #(7.0);
    reg_rst_n = 1'b1;
    if (copy_first)
      expect_order(label, {"clk edge", "capture", "third clk edge", "reg_rst_n"},
                   {rise_of(capture_edge), capture_time, rise_of(capture_edge + 3), fall_time});
    else
      expect_order(label, {"clk edge", "capture", "second clk edge", "reg_rst_n", "third clk edge"},
                   {rise_of(capture_edge), capture_time, rise_of(capture_edge + 2), fall_time,
                    rise_of(capture_edge + 3)});
    expect_no_ack(label);

    make_random_set(0);
    send_sets(0, 1);
    wait_idle();
    if (old_write)
      expect_outcome(label, 0);
    status_expect(label, 0);
  endtask

  task automatic test_reg_reset_edge();
    int  cycles  [8];
    real margins [8];
    int  outcome [8];

    // The reset falls just before the apply edge E, before E - 1 cycle,
    // before E - 2 cycles, or after E. The compute side sees the request
    // fall at the second clk edge after the reset: after E, at E, or before.
    cycles  = '{0, 0, 0, 0, 1, 2, -1, -2};
    margins = '{0.05, 0.2, 0.5, 1.0, 0.2, 0.2, 0.2, 0.2};
    outcome = '{2, 2, 2, 2, 0, 1, 2, 2};

    // Delays 15 and 16 read different samples from the sixteenth frame on
    load_random_coefs(1'b0, 32);
    coef_write(1, coef_word(6, 3, 900), sets_total);
    coef_write(33, coef_word(20, 0, -1100), sets_total);
    for (int i = 0; i < 15; i++)
      make_random_set(i);
    send_sets(0, 15);
    wait_idle();

    for (int i = 0; i < 8; i++)
      edge_trial(cycles[i], fit_window(margins[i], 0.0, period_ns), outcome[i]);

    other_address_trial(2.0, 1.5, 1, coef_word(2, 5, -777));
    other_address_trial(4.0, 5.0, 33, coef_word(9, 7, 1234));

    // reg_rst_n just before or after a reg_clk edge, with reg_req high and
    // another access on the port. A leak shows in the beams or in STATUS.
    bus_change_trial(0.05, 1.0, 1'b0, 1'b1, ADDR_COEF, COEF_DELAY_16, 1'b1, ADDR_COEF + 8'd1,
                     coef_word(3, 5, -600));
    bus_change_trial(0.3, 1.0, 1'b0, 1'b0, ADDR_ID, '0, 1'b1, ADDR_COEF, COEF_DELAY_16);
    coef_write(5, coef_word(max_delay, 3, 100), sets_total);
    bus_change_trial(1.0, 1.0, 1'b0, 1'b1, ADDR_COEF, COEF_DELAY_16, 1'b1, ADDR_STATUS,
                     STATUS_FRAMING | STATUS_RANGE);
    status_clear(STATUS_RANGE);
    bus_change_trial(-0.05, 6.0, 1'b1, 1'b1, ADDR_COEF, COEF_DELAY_16, 1'b1, ADDR_COEF,
                     coef_word(7, 2, 1500));

    reg_expect(ADDR_ID, id_value, '1, "ID after the reset trials");
    status_expect("STATUS after the reset trials", 0);
    check_frame_count("FRAME_COUNT after the reset trials");
  endtask

  // ===========================================================================
  // Test: tlast_reset
  // ===========================================================================

  task automatic test_tlast_reset();
    int discarded;

    test_tlast_errors();

    // Two frames, then rst_n after staves 0 to 19 of the next set
    load_random_coefs(1'b0, 4);
    for (int i = 20; i < 28; i++)
      make_random_set(i);
    send_sets(20, 2);
    wait_idle();
    queue_beats(22, 0, 20, -1);
    wait_staves();
    rst_n = 1'b0;
    discarded = sets_discarded;

    // Staves 20 to 63 are offered from within the reset, stave_tlast on the
    // 44th beat, and two complete sets follow with no idle cycle.
    queue_beats(22, 20, 44, 63);
    queue_sets(23, 2);
    wait_cycles(12);
    release_rst_n();
    wait_bank_clear();
    wait_staves();
    wait_idle();
    if (sets_total != 2 || sets_discarded != discarded + 1)
      fail($sformatf("%0d good and %0d discarded sets after rst_n, expected 2 and 1",
                     sets_total, sets_discarded - discarded));
    reg_expect(ADDR_STATUS, STATUS_FRAMING, STATUS_FRAMING, "FRAMING after the rest of the interrupted set");
    status_expect("STATUS after the rest of the interrupted set", 0);
    check_frame_count("FRAME_COUNT counts the complete sets after rst_n");

    // Coefficients after the reset. The next frames read the two sets
    // above as history, so a stored discarded set would show.
    load_random_coefs(1'b0, 4);
    send_sets(25, 3);
    wait_idle();
    status_expect("STATUS after the frames that follow", 0);
    status_clear(STATUS_FRAMING);
    status_expect("FRAMING cleared after rst_n", 0);
    check_frame_count("FRAME_COUNT after the frames that follow");
  endtask

  // ===========================================================================
  // Test: rst_reset
  // ===========================================================================

  task automatic release_rst_n();
    rst_n = 1'b1;
    rst_release_cycle = cycle;
  endtask

  function automatic string load_outcome_text(int outcome);
    case (outcome)
      1:       return "coefficient cleared";
      2:       return "written word applied after the bank clear";
      default: return "neither cleared nor the written word";
    endcase
  endfunction

  // COEF index holds a word, and a write of another word with d = 0 waits
  // for BUSY to fall. The write enable and the done flag rise at the end of
  // the first cycle with BUSY low, and the coefficient register and the
  // done synchronizer load at the next edge, L. rst_n falls offset ns from
  // L (negative before L) and stays low for 12 cycles. Before L the write
  // stays pending, applies after the bank clear and is acknowledged then.
  // From L on the coefficient is cleared, and the acknowledge comes from
  // the load: two clk edges, then the two-flop synchronizer and the reg_ack
  // flop, seen at a falling reg_clk edge 2.5 to 3.5 reg_clk cycles after
  // the second edge. That is 7 to 10 cycles after L at 8.51 ns, checked
  // with a cycle of margin.
  task automatic load_edge_trial(int cycles, real extra, int index, logic [31:0] word);
    longint      rise;
    longint      load_edge;
    longint      first_ack;
    longint      last_ack;
    real         offset;
    real         fall_time;
    int          rises;
    int          expected;
    string       side;
    string       label;
    logic [31:0] ignored;

    first_ack = 2 + longint'($floor(2.5 * REG_PERIOD / period_ns));
    last_ack = 2 + longint'($floor(3.5 * REG_PERIOD / period_ns));
    offset = real'(cycles) * period_ns + extra;
    if (offset < 0.0)
      side = "before";
    else
      side = "after";
    label = $sformatf("rst_n %0.2f ns %s L", extra < 0.0 ? -extra : extra, side);
    if (cycles == 1 || cycles == -1)
      label = $sformatf("rst_n 1 cycle and %0.2f ns %s L", extra < 0.0 ? -extra : extra, side);
    else if (cycles != 0)
      label = $sformatf("rst_n %0d cycles and %0.2f ns %s L", cycles < 0 ? -cycles : cycles,
                        extra < 0.0 ? -extra : extra, side);
    expected = offset < 0.0 ? 2 : 1;

    // A frame with the write waiting
    coef_write(index, coef_word(0, 0, -900), sets_total);
    make_random_set(0);
    send_set_marked(0, rise);
    load_edge = rise - 16 + longint'(frame_length) + 2;
    rises = ack_rises;
    wait_until_cycle(rise + 40);
    reg_post(1'b1, ADDR_COEF + 8'(index), word);
    wait_until_cycle(load_edge - 4);
    if (reg_ack || !reg_command)
      fail($sformatf("%s: write acknowledged while its frame runs", label));

    // rst_n alone, then one frame from a cleared history
    fall_time = edge_time(load_edge) + offset;
    #(fall_time - $realtime);
    rst_n = 1'b0;
    wait_cycles(12);
    release_rst_n();
    if (extra < 0.0)
      expect_order(label, {"clk edge", "rst_n", "clk edge"},
                   {rise_of(load_edge + cycles - 1), fall_time, rise_of(load_edge + cycles)});
    else
      expect_order(label, {"clk edge", "rst_n", "clk edge"},
                   {rise_of(load_edge + cycles), fall_time, rise_of(load_edge + cycles + 1)});
    model_coef_either(index, word, 0);
    make_random_set(1);
    queue_sets(1, 1);
    reg_finish(ignored);
    if (expected == 2 && reg_ack_cycle - rst_release_cycle <= ready_edge)
      fail($sformatf("%s: write acknowledged at cycle %0d, before the bank clear after the release at %0d",
                     label, reg_ack_cycle, rst_release_cycle));
    if (expected == 1
        && (reg_ack_cycle < load_edge + first_ack - 1 || reg_ack_cycle > load_edge + last_ack + 1))
      fail($sformatf("%s: write acknowledged at cycle %0d, %0d cycles after the load edge, expected %0d to %0d",
                     label, reg_ack_cycle, reg_ack_cycle - load_edge, first_ack, last_ack));
    wait_bank_clear();
    wait_staves();
    wait_idle();

    if (reg_ack_cycle < rst_release_cycle)
      note($sformatf("%s (cycle %0d): %s, reg_ack %0d cycles after L, during rst_n",
                     label, load_edge, load_outcome_text(either_outcome), reg_ack_cycle - load_edge));
    else
      note($sformatf("%s (cycle %0d): %s, reg_ack %0d cycles after the release of rst_n",
                     label, load_edge, load_outcome_text(either_outcome), reg_ack_cycle - rst_release_cycle));
    if (either_outcome != expected)
      fail($sformatf("%s: %s, expected %s", label, load_outcome_text(either_outcome),
                     load_outcome_text(expected)));
    if (ack_rises != rises + 1)
      fail($sformatf("%s: reg_ack rose %0d times for one write", label, ack_rises - rises));
  endtask

  // The request register first takes reg_req at edge take_edge after the
  // release of reg_rst_n. A read is held through the release, and the
  // address moves at the edges around take_edge, so the data returned name
  // the edge that captured it: CONFIG before, ID at it, zero after it. The
  // acknowledge must also follow take_edge by exactly as many cycles as it
  // follows a capture at the same clk phase in steady state.
  task automatic first_request_trial(real phase, int take_edge);
    int    steady;
    int    first;
    real   release_time;
    real   steady_phase;
    real   take_phase;
    string mode;
    string label;

    if (test_mode)
      mode = "test mode";
    else
      mode = "functional mode";
    label = $sformatf("first read after reg_rst_n, %s, captured %0.2f ns after clk at edge %0d",
                      mode, phase, take_edge);

    // Steady state at the phase of the capture
    reg_phase_target = phase;
    reg_raise(1'b0, ADDR_ID, '0);
    reg_phase_target = -1.0;
    @(posedge reg_clk);
    steady_phase = $realtime - clk_rise_time;
    count_to_ack(steady);
    reg_lower();
    reg_wait_ack_low();

    // Edge 1 is placed so that edge take_edge falls at the same phase
    reg_rst_n = 1'b0;
    reg_drop();
    reg_reading = 1'b0;
    repeat (2)
      @(posedge reg_clk);
    reg_phase_target = phase - real'(take_edge - 1) * REG_PERIOD;
    reg_phase_target = reg_phase_target - period_ns * $floor(reg_phase_target / period_ns);
    reg_raise(1'b0, ADDR_CONFIG, '0);
    reg_phase_target = -1.0;
    release_time = reg_rise_time + REG_PERIOD + reg_stretch - period_ns / 8.0;
    #(release_time - $realtime);
    reg_rst_n = 1'b1;

    for (int edge_number = 1; edge_number <= take_edge; edge_number++) begin
      @(posedge reg_clk);
      take_phase = $realtime - clk_rise_time;
      #(REG_DRIVE);
      if (edge_number == take_edge - 1)
        reg_addr = ADDR_ID;
      if (edge_number == take_edge)
        reg_addr = ADDR_UNUSED;
    end
    count_to_ack(first);
    if (take_phase < steady_phase - 0.002 || take_phase > steady_phase + 0.002)
      fail($sformatf("%s: edge %0d falls %0.3f ns after a clk edge, the steady capture %0.3f ns",
                     label, take_edge, take_phase, steady_phase));
    note($sformatf("%s: acknowledged %0d reg_clk cycles after it, %0d in steady state", label, first, steady));
    if (reg_rdata === config_value)
      fail($sformatf("%s: CONFIG returned, so the request was captured an edge early", label));
    else if (reg_rdata === 32'h0)
      fail($sformatf("%s: zero returned, so the request was captured an edge late", label));
    else if (reg_rdata !== id_value)
      fail($sformatf("%s: %h returned", label, reg_rdata));
    if (first != steady)
      fail($sformatf("%s: acknowledged %0d reg_clk cycles after that edge, %0d in steady state",
                     label, first, steady));
    reg_lower();
    reg_wait_ack_low();
  endtask

  task automatic test_rst_reset();
    logic [31:0] data;
    logic [31:0] word;
    bit          seen;
    real         capture_time;
    real         fall_time;
    longint      capture_edge;

    // Sticky bits and coefficients before the reset
    load_random_coefs(1'b0, 4);
    coef_write(7, coef_word(max_delay, 1, 5), sets_total);
    make_random_set(20);
    send_set(20, 5, 6);
    stave_quiet();
    wait_cycles(10);
    status_expect("STATUS before rst_n", 0);

    // Reset in mid-frame, with the beam FIFO full and a set half sent.
    // beam_tready stays low through the release and the bank clear.
    for (int i = 0; i < 7; i++)
      make_random_set(i);
    queue_sets(0, 4);
    wait_beams(BEAMS + 40);
    ready_mode = 2;
    wait_cycles(40);
    rst_n = 1'b0;
    abort_staves();

    // Beat 0 is offered from within the reset on, so also in the first clk
    // cycle after the release. A read raised during rst_n waits for the
    // bank clear.
    queue_beats(4, 0, 1, -1);
    reg_post(1'b0, ADDR_STATUS, 32'h0);
    wait_cycles(20);
    release_rst_n();
    reg_finish(data);
    if (data !== 32'h0)
      fail($sformatf("STATUS reads %h after rst_n", data));
    if (reg_ack_cycle - rst_release_cycle <= ready_edge)
      fail("read raised during rst_n served before the bank clear");
    check_frame_count("FRAME_COUNT after rst_n");
    wait_staves();
    if (sets_total != 0 || beat_index != 1)
      fail("beat 0 offered across the reset was not taken once");

    // Coefficients written after the reset alone are in use
    coef_write(0, coef_word(1, 5, 2047), 0);
    coef_write(33, coef_word(30, 15, -2048), 0);
    coef_write(20, coef_word(31, 0, 1500), 0);
    coef_write(62, coef_word(0, 8, -700), 0);
    queue_beats(4, 1, 63, 63);
    queue_sets(5, 2);
    wait_cycles(400);
    ready_mode = 0;
    wait_staves();
    wait_idle();
    check_frame_count("FRAME_COUNT after the frames that follow rst_n");

    // Reset while reg_ack is high: the acknowledge completes and the write
    // is lost with the other coefficients.
    word = coef_word(2, 3, 1234);
    reg_raise(1'b1, ADDR_COEF + 8'd3, word);
    reg_wait_ack(seen);
    drive_edge();
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge reg_clk);
      if (!reg_ack)
        fail("reg_ack cut short by rst_n");
    end
    reg_lower();
    reg_wait_ack_low();
    wait_cycles(10);
    release_rst_n();
    coef_write(4, coef_word(0, 0, 900), 0);
    if (reg_ack_cycle - rst_release_cycle <= ready_edge)
      fail("write after rst_n served before the bank clear");
    make_random_set(7);
    send_sets(7, 1);
    wait_idle();

    // Reset just after a request is captured, before clk has seen it:
    // served after the bank clear
    word = coef_word(1, 0, -1500);
    reg_raise(1'b1, ADDR_COEF + 8'd36, word);
    @(posedge reg_clk);
    capture_time = $realtime;
    capture_edge = cycle;
    #(fit_window(2.0, 0.0, period_ns));
    fall_time = $realtime;
    rst_n = 1'b0;
    wait_cycles(15);
    release_rst_n();
    expect_order("rst_n just after a capture", {"capture", "rst_n", "second clk edge"},
                 {capture_time, fall_time, rise_of(capture_edge + 2)});
    reg_wait_ack(seen);
    if (reg_ack_cycle - rst_release_cycle <= ready_edge)
      fail("request raised before rst_n served before the bank clear");
    reg_lower();
    reg_wait_ack_low();
    model_coef_write(36, word, 0);
    make_random_set(8);
    make_random_set(9);
    send_sets(8, 2);
    wait_idle();

    // Reset while a coefficient write waits for BUSY low: the write is kept
    // and applied after the bank clear.
    make_random_set(10);
    make_random_set(11);
    send_sets(10, 1);
    wait_beams(sets_total * BEAMS - 100);
    word = coef_word(0, 4, 1111);
    reg_raise(1'b1, ADDR_COEF + 8'd40, word);
    wait_cycles(60);
    if (reg_ack)
      fail("coefficient write acknowledged while its frame runs");
    rst_n = 1'b0;
    wait_cycles(15);
    release_rst_n();
    reg_wait_ack(seen);
    if (reg_ack_cycle - rst_release_cycle <= ready_edge)
      fail("waiting write served before the bank clear");
    reg_lower();
    reg_wait_ack_low();
    model_coef_write(40, word, 0);
    send_sets(11, 1);
    wait_idle();

    // A read in progress when rst_n is asserted returns each register as
    // it was before the reset or cleared, never in part. The read applies
    // about four clk edges after its capture.
    for (int trial = 0; trial < 3; trial++) begin
      real         offsets [3];
      logic [7:0]  address;
      logic [31:0] previous;
      offsets = '{2.5, 0.5, 3.5};
      address = trial == 0 ? ADDR_FRAMES : ADDR_STATUS;
      if (trial == 0) begin
        previous = 32'(sets_total);
      end else begin
        coef_write(9, coef_word(max_delay, 5, 9), 0);
        send_set(20, 5, 6);
        stave_quiet();
        wait_cycles(10);
        previous = STATUS_FRAMING | STATUS_RANGE;
      end
      reg_raise(1'b0, address, '0);
      @(posedge reg_clk);
      #(offsets[trial] * period_ns);
      rst_n = 1'b0;
      wait_cycles(10);
      release_rst_n();
      reg_wait_ack(seen);
      note($sformatf("read of %h with rst_n %0.1f clk cycles after its capture returns %h, %h before the reset",
                     address, offsets[trial], reg_rdata, previous));
      if (reg_rdata !== previous && reg_rdata !== 32'h0)
        fail($sformatf("read of %h across rst_n returns %h, neither %h nor zero", address, reg_rdata, previous));
      reg_lower();
      reg_wait_ack_low();
      wait_bank_clear();
    end

    // Both resets while a COEF write waits for BUSY low: reg_rst_n
    // abandons the write and rst_n clears every coefficient.
    make_random_set(14);
    make_random_set(15);
    send_sets(14, 1);
    wait_beams(sets_total * BEAMS - 100);
    reg_raise(1'b1, ADDR_COEF + 8'd41, coef_word(0, 9, 1999));
    wait_cycles(60);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_drop();
    reg_reading = 1'b0;
    wait_cycles(15);
    release_rst_n();
    reg_edge();
    reg_rst_n = 1'b1;
    wait_bank_clear();
    coef_write(0, coef_word(0, 0, 1500), 0);
    coef_write(9, coef_word(0, 0, -900), 0);
    send_sets(15, 1);
    wait_idle();

    // rst_n around the load edge of a waiting write
    load_edge_trial(-2, -fit_window(0.3, 0.0, period_ns), 0, coef_word(0, 3, 1200));
    load_edge_trial(-1, -fit_window(0.3, 0.0, period_ns), 33, coef_word(0, 4, -1300));
    load_edge_trial(0, -fit_window(0.3, 0.0, period_ns), 14, coef_word(0, 5, 1400));
    load_edge_trial(0, fit_window(0.3, 0.0, period_ns), 47, coef_word(0, 6, -1500));
    load_edge_trial(1, fit_window(0.3, 0.0, period_ns), 21, coef_word(0, 7, 1600));
    load_edge_trial(2, fit_window(0.3, 0.0, period_ns), 62, coef_word(0, 8, -1700));

    // First request after reg_rst_n, captured at edge 4
    for (int step = 0; step < 4; step++)
      first_request_trial((real'(step) + 0.5) * period_ns / 4.0, 4);
    status_expect("STATUS in functional mode", 0);
    check_frame_count("FRAME_COUNT in functional mode");

    // Test mode. test_mode selects the reset source, so it changes only
    // while both resets are asserted.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_drop();
    reg_reading = 1'b0;
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(4);
    release_rst_n();
    reg_edge();
    reg_rst_n = 1'b1;
    wait_bank_clear();

    // The reset pins drive the flip-flops directly, so the first request
    // is captured at edge 2
    for (int step = 0; step < 4; step++)
      first_request_trial((real'(step) + 1.5) * period_ns / 6.0, 2);

    // The block works in test mode
    coef_write(2, coef_word(0, 0, 1800), 0);
    coef_write(45, coef_word(0, 11, -900), 0);
    make_random_set(12);
    make_random_set(13);
    send_sets(12, 2);
    wait_idle();
    status_expect("STATUS in test mode", 0);
    check_frame_count("FRAME_COUNT in test mode");
  endtask

  // ===========================================================================
  // Test: status_reset
  // ===========================================================================

  // Raises a read that the compute side applies at clk edge apply_edge. The
  // request is captured phase ns after edge apply_edge - 4, and the request
  // synchronizer, the access copy and the read data register take one edge
  // each. Called at a drive point, at least two reg_clk cycles before the
  // capture.
  task automatic raise_read_at(logic [7:0] addr, longint apply_edge, real phase);
    real capture_time;
    real rise;

    capture_time = edge_time(apply_edge - 4) + phase;
    do begin
      @(posedge reg_clk);
      rise = $realtime;
    end while (rise + 2.0 * REG_PERIOD <= capture_time);
    if (rise + REG_PERIOD > capture_time) begin
      fail($sformatf("read of %h for edge %0d raised too late", addr, apply_edge));
      finish_bench();
    end
    #(REG_DRIVE);
    reg_stretch = capture_time - rise - REG_PERIOD;
    placed_phase = phase;
    placed_edge = apply_edge - 4;
    placed_armed = 1'b1;
    reg_addr = addr;
    reg_we = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    reg_reading = 1'b1;
    reg_raise_cycle = cycle;
  endtask

  task automatic finish_read(output logic [31:0] data);
    bit seen;
    reg_wait_ack(seen);
    data = reg_rdata;
    reg_lower();
    reg_wait_ack_low();
  endtask

  // A STATUS or FRAME_COUNT read is applied at edge T, some 80 edges into
  // a frame, with both sticky bits set. rst_n falls lead ns before edge
  // T + step, the first edge in reset. BUSY must read as before the reset
  // for step 0 or later and 0 for step -1 or earlier. FRAMING and COEF_RANGE
  // read both as before or both cleared, and so does FRAME_COUNT.
  task automatic status_reset_trial(logic [7:0] addr, int step, real lead);
    longint      apply_edge;
    real         fall_time;
    logic [31:0] previous;
    logic [31:0] data;
    string       label;

    label = $sformatf("read of %h with rst_n %0.2f ns before edge T%s%0d", addr, lead,
                      step < 0 ? "-" : "+", step < 0 ? -step : step);

    // Both sticky bits, and a frame counted for FRAME_COUNT
    make_random_set(40);
    send_set(40, 5, 6);
    coef_write(9, coef_word(max_delay, 5, 9), 0);
    if (addr == ADDR_FRAMES) begin
      make_random_set(41);
      send_sets(41, 1);
      wait_idle();
    end

    // BUSY stays low until the set is complete
    make_random_set(42);
    queue_beats(42, 0, BEATS - 1, BEATS - 1);
    wait_staves();
    status_expect($sformatf("%s: STATUS with the set one beat short", label), 0);
    queue_beats(42, BEATS - 1, 1, BEATS - 1);
    wait_staves();
    status_expect($sformatf("%s: STATUS with the frame running", label), 1);
    // The running frame's set is already counted in sets_total
    if (addr == ADDR_STATUS)
      previous = {29'b0, 1'b1, expect_coef_range, expect_framing};
    else
      previous = 32'(sets_total - 1);

    // The read and the reset
    drive_edge();
    apply_edge = cycle + 40;
    fall_time = edge_time(apply_edge + longint'(step)) - lead;
    raise_read_at(addr, apply_edge, 0.4 * period_ns);
    fork
      finish_read(data);
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        wait_cycles(8);
        release_rst_n();
        expect_order(label, {"clk edge", "rst_n", "clk edge"},
                     {rise_of(apply_edge + longint'(step) - 1), fall_time,
                      rise_of(apply_edge + longint'(step))});
      end
    join
    note($sformatf("%s: %h, %h before the reset", label, data, previous));

    if (addr == ADDR_STATUS) begin
      if (data[2] !== (step >= 0))
        fail($sformatf("%s: BUSY reads %b, expected %b", label, data[2], step >= 0));
      if (data[1:0] !== previous[1:0] && data[1:0] !== 2'b00)
        fail($sformatf("%s: FRAMING and COEF_RANGE read %b, neither %b nor cleared",
                       label, data[1:0], previous[1:0]));
      if (data[31:3] !== '0)
        fail($sformatf("%s: bits 31 to 3 read %h", label, data[31:3]));
    end else if (data !== previous && data !== 32'h0) begin
      fail($sformatf("%s: FRAME_COUNT reads %h, neither %h nor zero", label, data, previous));
    end
    wait_bank_clear();
    status_expect($sformatf("%s: STATUS after the reset", label), 0);
  endtask

  // A read applied at edge F + step, where the frame state falls at edge F,
  // the end of a lone frame. STATUS follows the frame state one clk edge
  // later, so a read applied at F + 1 still returns BUSY high.
  task automatic frame_end_trial(int step);
    longint      rise;
    longint      end_edge;
    logic [31:0] data;
    string       label;

    label = $sformatf("STATUS read applied at edge F%s%0d of a frame end", step < 0 ? "-" : "+",
                      step < 0 ? -step : step);
    make_random_set(43);
    send_set_marked(43, rise);
    end_edge = rise - 16 + longint'(frame_length);
    wait_until_cycle(end_edge - 40);
    raise_read_at(ADDR_STATUS, end_edge + longint'(step), 0.4 * period_ns);
    finish_read(data);
    note($sformatf("%s: %h", label, data));
    if (data !== {29'b0, step <= 1, expect_coef_range, expect_framing})
      fail($sformatf("%s: %h, expected BUSY %b", label, data, step <= 1));
    wait_idle();
  endtask

  task automatic test_status_reset();
    real leads [5];
    int  steps [4];
    real near;

    // An earlier test of the same run may leave test mode on
    if (test_mode) begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      reg_drop();
      reg_reading = 1'b0;
      wait_cycles(4);
      test_mode = 1'b0;
      wait_cycles(4);
      release_rst_n();
      reg_edge();
      reg_rst_n = 1'b1;
      wait_bank_clear();
    end

    // rst_n at five phases in each of the four cycles around the apply edge
    near = fit_window(0.05, 0.0, period_ns);
    leads = '{near, 0.25 * period_ns, 0.5 * period_ns, 0.75 * period_ns, period_ns - near};
    steps = '{-2, -1, 0, 1};
    foreach (steps[i])
      foreach (leads[j])
        status_reset_trial(ADDR_STATUS, steps[i], leads[j]);
    foreach (steps[i]) begin
      status_reset_trial(ADDR_FRAMES, steps[i], near);
      status_reset_trial(ADDR_FRAMES, steps[i], 0.5 * period_ns);
    end

    // BUSY one edge behind the frame state
    for (int step = -1; step <= 2; step++)
      frame_end_trial(step);
    status_expect("STATUS after the frame end reads", 0);
    check_frame_count("FRAME_COUNT after the frame end reads");
  endtask

  // ===========================================================================
  // Test: limits
  // ===========================================================================

  task automatic expect_model_value(int frame, int value, string what);
    int epoch;
    int got;
    epoch = epoch_of(frame);
    for (int beam = 0; beam < BEAMS; beam++) begin
      got = round_beam(beam_sum(frame, beam, epoch));
      if (got != value) begin
        fail($sformatf("%s: model gives %0d for beam %0d, expected %0d", what, got, beam, value));
        return;
      end
    end
  endtask

  task automatic load_uniform_coefs(logic [31:0] word);
    for (int index = 0; index < coef_total; index++)
      coef_write(index, word, sets_total);
  endtask

  task automatic test_limits();
    int magnitude;
    int first;

    // Vector files
    run_case("tests/cases/limits", 0);

    // Rounding ties: one tap per fan with w = +1 and -1 LSB, samples on odd
    // multiples of 2^10.
    load_uniform_coefs(32'h0);
    coef_write(0, coef_word(0, 0, 1), sets_total);
    coef_write(33, coef_word(0, 0, -1), sets_total);
    for (int s = 0; s < BEATS; s++) begin
      magnitude = (2 * (s % 16) + 1) * 1024;
      tx_sets[0][s] = {16'(s < 32 ? -magnitude : magnitude), 16'(s < 32 ? magnitude : -magnitude)};
      tx_sets[1][s] = {16'(s % 2 == 1 ? magnitude + 1 : magnitude - 1),
                       16'(s % 2 == 1 ? -magnitude - 1 : -magnitude + 1)};
    end
    ties_positive = 0;
    ties_negative = 0;
    send_sets(0, 2);
    wait_idle();

    // Ties through interpolation: the same set twice at f = 8
    coef_write(0, coef_word(0, 8, 3), sets_total);
    coef_write(33, coef_word(0, 8, -3), sets_total);
    tx_sets[2] = tx_sets[0];
    tx_sets[3] = tx_sets[0];
    send_sets(2, 2);
    wait_idle();
    note($sformatf("%0d positive and %0d negative rounding ties checked", ties_positive, ties_negative));
    if (ties_positive < 32 || ties_negative < 32)
      fail("too few rounding ties of each sign");

    // Full scale: x = -32768 and w = -1 on all taps give 2^20
    load_uniform_coefs(coef_word(0, 0, -2048));
    make_fill_set(4, 16'h8000, 16'h8000);
    make_fill_set(5, 16'h7fff, 16'h7fff);
    send_sets(4, 2);
    wait_idle();
    first = sets_total - 2;
    expect_model_value(first, 1 << 20, "full scale");
    expect_model_value(first + 1, -1048544, "full scale, positive samples");

    // The same through interpolation at f = 15, and with w = 2047
    load_uniform_coefs(coef_word(0, 15, -2048));
    make_fill_set(6, 16'h8000, 16'h8000);
    make_fill_set(7, 16'h8000, 16'h8000);
    send_sets(6, 2);
    wait_idle();
    expect_model_value(sets_total - 1, 1 << 20, "full scale through interpolation");
    load_uniform_coefs(coef_word(0, 0, 2047));
    send_sets(7, 1);
    wait_idle();
    expect_model_value(sets_total - 1, -1048064, "full scale with w = 2047");

    // Range rule: d = depth - 1 with f > 0 is refused, with f = 0 it is taken
    load_random_coefs(1'b0, 3);
    status_expect("STATUS before the range rule", 0);
    coef_write(5, coef_word(max_delay, 1, 100), sets_total);
    status_expect($sformatf("COEF_RANGE after d = %0d, f = 1", max_delay), 0);
    coef_write(63, coef_word(max_delay, 15, -5), sets_total);
    status_clear(STATUS_RANGE);
    status_expect("COEF_RANGE cleared", 0);
    coef_write(5, coef_word(max_delay, 0, -2048), sets_total);
    coef_write(63, coef_word(max_delay - 1, 15, 2047), sets_total);
    coef_write(40, coef_word(max_delay, 8, 2047), sets_total);
    status_expect("COEF_RANGE after a refused and two accepted writes", 0);
    for (int i = 8; i < 12; i++)
      make_random_set(i);
    send_sets(8, 4);
    wait_idle();
    check_frame_count("FRAME_COUNT after the limits");
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================

  function automatic logic [31:0] register_value(logic [7:0] addr);
    case (addr)
      ADDR_ID:     return id_value;
      ADDR_CONFIG: return config_value;
      ADDR_STATUS: return {30'b0, expect_coef_range, expect_framing};
      ADDR_FRAMES: return 32'(sets_total);
      default:     return 32'h0;
    endcase
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] word;
    logic [7:0]  addr;
    bit          seen;

    // Values after reset
    status_expect("STATUS after reset", 0);
    check_frame_count("FRAME_COUNT after reset");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'hffff_ffff);
    reg_write(ADDR_CONFIG, 32'h0000_0000);
    reg_write(ADDR_FRAMES, 32'h1234_5678);
    reg_expect(ADDR_ID, id_value, '1, "ID after a write");
    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG after a write");
    check_frame_count("FRAME_COUNT after a write");

    // Coefficients, then unmapped writes that would alias them
    load_random_coefs(1'b1, 3);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      addr = 8'h45 ^ (8'h1 << bit_index);
      if (addr[7:6] == 2'b01)
        continue;
      if (addr == ADDR_STATUS)
        continue;
      reg_write(addr, coef_word(2, 7, 777));
    end
    for (int i = 0; i < 8; i++)
      reg_write(8'h04 + 8'(i * 8), coef_word(1, 1, 11 * i + 1));
    reg_write(8'hff, coef_word(4, 4, 444));
    reg_write(8'hbf, coef_word(5, 5, 555));

    // Every address reads as the map says
    for (int a = 0; a < 256; a++) begin
      addr = 8'(a);
      reg_expect(addr, register_value(addr), '1, "register map");
    end

    // STATUS fields and write-one-to-clear
    coef_write(9, coef_word(max_delay, 2, 9), sets_total);
    make_random_set(0);
    send_set(0, 20, 21);
    stave_quiet();
    wait_cycles(10);
    status_expect("both sticky bits set", 0);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      addr = ADDR_STATUS ^ (8'h1 << bit_index);
      if (addr[7:6] != 2'b01)
        reg_write(addr, STATUS_FRAMING | STATUS_RANGE);
    end
    status_expect("sticky bits after writes near STATUS", 0);
    status_clear(32'h0);
    status_expect("writing 0", 0);
    status_clear(32'hffff_fff8);
    status_expect("writing 1 to bits 31 to 3", 0);
    reg_write(ADDR_STATUS, STATUS_BUSY);
    status_expect("writing 1 to BUSY", 0);
    status_clear(STATUS_FRAMING);
    status_expect("FRAMING cleared alone", 0);
    status_clear(STATUS_RANGE);
    status_expect("COEF_RANGE cleared", 0);
    coef_write(9, coef_word(max_delay, 2, 9), sets_total);
    send_set(0, 20, 21);
    stave_quiet();
    wait_cycles(10);
    status_clear(STATUS_RANGE);
    status_expect("COEF_RANGE cleared alone", 0);
    status_clear(STATUS_FRAMING | STATUS_RANGE);
    status_expect("both cleared", 0);

    // An address, write flag and data changed while reg_req is high are
    // ignored, and the access captured with the request applies.
    coef_write(9, coef_word(max_delay, 2, 9), sets_total);
    send_set(0, 20, 21);
    stave_quiet();
    wait_cycles(10);
    reg_raise(1'b0, ADDR_ID, '0);
    reg_edge();
    reg_we = 1'b1;
    reg_addr = ADDR_STATUS;
    reg_wdata = STATUS_FRAMING | STATUS_RANGE;
    reg_wait_ack(seen);
    if (reg_rdata !== id_value)
      fail($sformatf("read of ID with a STATUS write driven after its capture returned %h", reg_rdata));
    reg_lower();
    reg_wait_ack_low();
    status_expect("sticky bits after a STATUS write driven in mid-request", 0);

    // reg_req raised again gap edges after it was sampled low, while
    // reg_ack is still high. The new request is served whole, and reg_ack
    // falls for at least one cycle before its own acknowledge.
    for (int gap = 1; gap <= 3; gap++) begin
      bit early;
      bit fell;
      int waited;
      reg_raise(1'b0, ADDR_ID, '0);
      reg_wait_ack(seen);
      reg_lower();
      repeat (gap - 1)
        reg_edge();
      word = coef_word(0, 6, 1234);
      if (gap == 2)
        reg_raise(1'b1, ADDR_COEF + 8'd30, word);
      else
        reg_raise(1'b0, ADDR_CONFIG, '0);
      early = reg_ack;
      fell = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        if (!reg_ack)
          fell = 1'b1;
        waited++;
      end while (!(fell && reg_ack) && waited < reg_timeout);
      note($sformatf("request raised %0d reg_clk edges after reg_req was sampled low: reg_ack %s then, new acknowledge after %0d cycles",
                     gap, early ? "still high" : "low", waited));
      if (gap < 3 && !early)
        fail("reg_ack already low when the request was raised again");
      if (waited >= reg_timeout)
        fail($sformatf("request raised %0d edges after reg_req fell: no new acknowledge", gap));
      if (gap == 2)
        model_coef_write(30, word, sets_total);
      else if (reg_rdata !== config_value)
        fail($sformatf("CONFIG raised %0d edges after reg_req fell reads %h", gap, reg_rdata));
      reg_lower();
      reg_wait_ack_low();
    end

    // A request lowered before reg_ack rose, held edges after its capture,
    // is applied whole or abandoned. An applied one may still raise reg_ack
    // up to the third reg_clk edge after reg_req is sampled low.
    ack_stray = 1'b1;
    for (int held = 1; held <= 4; held++) begin
      int last_high;
      reg_raise(1'b0, ADDR_ID, '0);
      repeat (held)
        reg_edge();
      reg_drop();
      last_high = -1;
      for (int edge_number = 0; edge_number < 8; edge_number++) begin
        @(posedge reg_clk);
        @(negedge reg_clk);
        if (reg_ack) begin
          last_high = edge_number;
          if (reg_rdata !== id_value)
            fail($sformatf("withdrawn read of ID acknowledged with %h", reg_rdata));
        end
      end
      if (last_high < 0)
        note($sformatf("read withdrawn %0d edges after its capture: no acknowledge", held));
      else
        note($sformatf("read withdrawn %0d edges after its capture: reg_ack high up to edge %0d after reg_req was sampled low",
                       held, last_high));
      if (last_high > 3)
        fail($sformatf("read withdrawn %0d edges after its capture: reg_ack high at edge %0d after reg_req was sampled low",
                       held, last_high));
    end
    reg_reading = 1'b0;

    // A COEF write withdrawn one edge after its capture, with no frame
    // running. The next frame shows whether it was applied.
    word = coef_word(0, 0, 1500);
    reg_raise(1'b1, ADDR_COEF + 8'd22, word);
    reg_edge();
    reg_drop();
    model_coef_either(22, word, sets_total);
    repeat (8)
      @(posedge reg_clk);
    ack_stray = 1'b0;

    // BUSY during a frame, and FRAME_COUNT after each frame
    for (int i = 1; i < 4; i++)
      make_random_set(i);
    for (int i = 1; i < 4; i++) begin
      send_sets(i, 1);
      wait_beams((i - 1) * BEAMS + 8);
      status_expect("BUSY during a frame", 1);

      // A STATUS clear applies at once while a frame runs
      if (i == 1) begin
        status_clear(STATUS_FRAMING | STATUS_RANGE);
        status_expect("sticky bits cleared while a frame runs", 1);
      end

      // A COEF write withdrawn while it waits for BUSY low is abandoned
      if (i == 2) begin
        reg_raise(1'b1, ADDR_COEF + 8'd23, coef_word(0, 0, -1700));
        repeat (5)
          reg_edge();
        reg_drop();
        repeat (8) begin
          @(negedge reg_clk);
          if (reg_ack)
            fail("COEF write withdrawn during a frame acknowledged");
        end
      end
      wait_idle();
      status_expect("BUSY after the frame", 0);
      check_frame_count("FRAME_COUNT after a frame");
    end

    // Coefficients still read as 0
    for (int i = 0; i < coef_total; i += 9)
      reg_expect(ADDR_COEF + 8'(i), 32'h0, '1, "COEF read after frames");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  // Each test has its own process, started once the bench is up. A run
  // may name several tests, separated by commas, which follow each other.
  bit bench_ready = 1'b0;
  int run_id      = 0;
  int run_ids [$];

  task automatic next_test();
    void'(run_ids.pop_front());
    if (run_ids.size() == 0)
      finish_bench();
    run_id = run_ids[0];
  endtask

  function automatic int test_id(string name);
    case (name)
      "workload":       return 1;
      "vectors":        return 2;
      "random":         return 3;
      "backpressure":   return 4;
      "tlast_reset":    return 5;
      "coef_timing":    return 6;
      "reg_phase":      return 7;
      "reg_reset":      return 8;
      "rst_reset":      return 9;
      "limits":         return 10;
      "registers":      return 11;
      "reg_reset_edge": return 12;
      "status_reset":   return 13;
      default:          return 0;
    endcase
  endfunction

  initial begin
    int    seed;
    int    first;
    string name;
    for (int i = 0; i < BEAMS; i++) begin
      beam_checks[i] = 0;
      beam_faults[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("beam_latency=%d", beam_latency));
    seed_random(seed);
    model_reset();
    $display("RUN test=%s seed=%0d", test_name, seed);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != ",")
        continue;
      name = test_name.substr(first, i - 1);
      first = i + 1;
      if (test_id(name) == 0 || test_id(name) inside {run_ids}) begin
        fail($sformatf("unknown or repeated test '%s' in run '%s'", name, test_name));
        finish_bench();
      end
      run_ids.push_back(test_id(name));
    end
    bench_start();
    run_id = run_ids[0];
    bench_ready = 1'b1;
  end

  initial begin wait (bench_ready && run_id == 1);  test_workload(); next_test(); end
  initial begin wait (bench_ready && run_id == 2);  test_vectors(); next_test(); end
  initial begin wait (bench_ready && run_id == 3);  test_random(); next_test(); end
  initial begin wait (bench_ready && run_id == 4);  test_backpressure(); next_test(); end
  initial begin wait (bench_ready && run_id == 5);  test_tlast_reset(); next_test(); end
  initial begin wait (bench_ready && run_id == 6);  test_coef_timing(); next_test(); end
  initial begin wait (bench_ready && run_id == 7);  test_reg_phase(); next_test(); end
  initial begin wait (bench_ready && run_id == 8);  test_reg_reset(); next_test(); end
  initial begin wait (bench_ready && run_id == 9);  test_rst_reset(); next_test(); end
  initial begin wait (bench_ready && run_id == 10); test_limits(); next_test(); end
  initial begin wait (bench_ready && run_id == 11); test_registers(); next_test(); end
  initial begin wait (bench_ready && run_id == 12); test_reg_reset_edge(); next_test(); end
  initial begin wait (bench_ready && run_id == 13); test_status_reset(); next_test(); end

endmodule
