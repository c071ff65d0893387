// -----------------------------------------------------------------------------
// beam_adder.sv  Sum of lane results and rounding
// -----------------------------------------------------------------------------

module beam_adder #(
  parameter int LANES = 8,
  parameter int SUM_WIDTH = 32 + $clog2(32 / LANES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          beam_done,
  input  logic [LANES-1:0][SUM_WIDTH-1:0] lane_sum,

  output logic                          beam_valid,
  output logic signed [21:0]            beam_value
);

  localparam int LEVELS = $clog2(LANES);

  // ---------------------------------------------------------------------------
  // Adder tree, one registered level of pairs per stage
  // ---------------------------------------------------------------------------

  logic [LEVELS:0] valid_q;

  assign valid_q[0] = beam_done;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = LANES >> level;
    localparam int WIDTH = SUM_WIDTH + level;

    logic                        level_clk;
    logic [2*COUNT-1:0][WIDTH-2:0] operand;
    logic [COUNT-1:0][WIDTH-1:0] node_q;

    if (level == 1) begin : g_first
      assign operand = lane_sum;
    end else begin : g_next
      assign operand = g_level[level-1].node_q;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_q[level-1]),
      .scan_en   (scan_en),
      .gated_clk (level_clk)
    );

    for (genvar node = 0; node < COUNT; node++) begin : g_node
      logic signed [WIDTH-1:0] first;
      logic signed [WIDTH-1:0] second;

      assign first  = WIDTH'($signed(operand[2 * node]));
      assign second = WIDTH'($signed(operand[2 * node + 1]));

      always_ff @(posedge level_clk) begin
        node_q[node] <= first + second;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[level] <= 1'b0;
      end else begin
        valid_q[level] <= valid_q[level-1];
      end
    end
  end

  assign beam_valid = valid_q[LEVELS];

  // ---------------------------------------------------------------------------
  // Rounding to nearest, ties away from zero
  // ---------------------------------------------------------------------------

  // value = (S + 2^14 - [S < 0]) >> 15, which rounds up when bit 14 is set
  // and, for a negative sum, any lower bit too. The sum stays within
  // +-2^35, so the value lies within +-2^20: 22 bits carry it and the
  // saturation to 24 bits never binds.
  logic [36:0] total;
  logic        round_up;

  assign total      = g_level[LEVELS].node_q;
  assign round_up   = total[14] & (~total[36] | (total[13:0] != '0));
  assign beam_value = total[36:15] + {21'd0, round_up};

endmodule
