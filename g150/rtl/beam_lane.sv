// -----------------------------------------------------------------------------
// beam_lane.sv  Lane coefficients, interpolation, shading and sum
// -----------------------------------------------------------------------------

module beam_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0,
  parameter int TAP_BITS = $clog2(32 / LANES),
  parameter int SUM_WIDTH = 32 + TAP_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Coefficient write
  input  logic                        coef_write,
  input  logic [5:0]                  coef_index,
  input  logic [20:0]                 coef_data,

  // Delay for address formation
  input  logic                        delay_fan,
  input  logic [TAP_BITS-1:0]         delay_tap,
  output logic [4:0]                  delay,

  // Read data from the crossbar
  input  logic [15:0]                 read_data,

  // Pipeline controls
  input  logic                        load_input,
  input  logic                        pick_fan,
  input  logic [TAP_BITS-1:0]         pick_tap,
  input  logic                        load_first,
  input  logic                        load_interp,
  input  logic                        coef_fan,
  input  logic [TAP_BITS-1:0]         coef_tap,
  input  logic                        load_product,
  input  logic                        load_sum,
  input  logic                        first_tap,
  output logic signed [SUM_WIDTH-1:0] sum
);

  localparam int TAPS  = 32 / LANES;
  localparam int WORDS = 2 * TAPS;

  // ---------------------------------------------------------------------------
  // Coefficient words
  // ---------------------------------------------------------------------------

  // Word fan * TAPS + tap holds tap 2 * (INDEX + LANES * (tap / 2)) + tap % 2.
  logic [WORDS-1:0][4:0]  word_delay;
  logic [WORDS-1:0][3:0]  word_fraction;
  logic [WORDS-1:0][11:0] word_shading;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam int FAN      = word / TAPS;
    localparam int TAP      = word % TAPS;
    localparam int POSITION = INDEX + LANES * (TAP / 2);
    localparam int ADDRESS  = 32 * FAN + 2 * POSITION + TAP % 2;

    logic        word_enable;
    logic        word_clk;
    logic [20:0] word_q;

    assign word_enable = coef_write & (coef_index == 6'(ADDRESS));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= coef_data;
      end
    end

    assign word_delay[word]    = word_q[20:16];
    assign word_fraction[word] = word_q[15:12];
    assign word_shading[word]  = word_q[11:0];
  end

  assign delay = word_delay[{delay_fan, delay_tap}];

  // ---------------------------------------------------------------------------
  // Lane input register and tap weights
  // ---------------------------------------------------------------------------

  // The fraction of each read is picked one stage early, from the tap of
  // stage 2, and registered beside the sample, so that the interpolation
  // starts from registers. The two reads of a tap pick the same word.
  logic               input_clk;
  logic signed [15:0] sample;
  logic [3:0]         pick_fraction;
  logic [4:0]         near_weight;
  logic [3:0]         far_weight;

  assign pick_fraction = word_fraction[{pick_fan, pick_tap}];

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (load_input),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample      <= read_data;
    near_weight <= 5'd16 - 5'(pick_fraction);
    far_weight  <= pick_fraction;
  end

  // ---------------------------------------------------------------------------
  // First read: near term and shading
  // ---------------------------------------------------------------------------

  // The shading is picked here and held for two cycles, which covers the
  // partial products of the same tap.
  logic               first_clk;
  logic signed [19:0] near_next;
  logic signed [19:0] near_term;
  logic signed [11:0] shading;

  assign near_next = $signed({1'b0, near_weight}) * sample;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    near_term <= near_next;
    shading   <= word_shading[{coef_fan, coef_tap}];
  end

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------

  // v = (16 - f) x[d] + f x[d + 1] lies within -2^19 .. 2^19 - 16, so 20
  // bits hold the terms and their sum.
  logic               interp_clk;
  logic signed [19:0] far_term;
  logic signed [19:0] interp;

  assign far_term = $signed({1'b0, far_weight}) * sample;

  clock_gate u_interp_gate (
    .clk       (clk),
    .enable    (load_interp),
    .scan_en   (scan_en),
    .gated_clk (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    interp <= near_term + far_term;
  end

  // ---------------------------------------------------------------------------
  // Shading partial products
  // ---------------------------------------------------------------------------

  // The 20 x 12 product is split at shading bit 6 so that no stage holds a
  // whole multiplier and an adder. The halves are joined in the lane sum.
  logic               product_clk;
  logic signed [6:0]  shading_low;
  logic signed [5:0]  shading_high;
  logic signed [25:0] low_next;
  logic signed [25:0] high_next;
  logic signed [25:0] low_product;
  logic signed [25:0] high_product;

  assign shading_low  = $signed({1'b0, shading[5:0]});
  assign shading_high = shading[11:6];
  assign low_next     = interp * shading_low;
  assign high_next    = interp * shading_high;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load_product),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    low_product  <= low_next;
    high_product <= high_next;
  end

  // ---------------------------------------------------------------------------
  // Lane sum
  // ---------------------------------------------------------------------------

  // Each lane keeps its own copy of the first-tap flag, which then drives
  // only the sum bits of its lane.
  logic                        sum_first;
  logic                        sum_clk;
  logic signed [SUM_WIDTH-1:0] sum_base;
  logic signed [SUM_WIDTH-1:0] low_wide;
  logic signed [SUM_WIDTH-1:0] high_wide;

  always_ff @(posedge clk) begin
    sum_first <= first_tap;
  end

  assign sum_base  = sum_first ? '0 : sum;
  assign low_wide  = SUM_WIDTH'(low_product);
  assign high_wide = SUM_WIDTH'($signed({high_product, 6'd0}));

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (load_sum),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_base + low_wide + high_wide;
  end

endmodule
