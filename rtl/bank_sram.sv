// -----------------------------------------------------------------------------
// bank_sram.sv  Delay-bank SRAM macro wrapper
// -----------------------------------------------------------------------------

module bank_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  // Access is blocked while scan shifts, so that random shift data never
  // writes the delay history.
  logic memory_enable;

  assign memory_enable = enable & ~scan_en;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
