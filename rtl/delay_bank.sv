// -----------------------------------------------------------------------------
// delay_bank.sv  Delay-bank SRAM and bank output register
// -----------------------------------------------------------------------------

module delay_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,
  input  logic        capture,
  output logic [15:0] read_data
);

  logic [15:0] sram_data;
  logic        capture_clk;

  bank_sram u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // Bank output register, placed beside the data pins
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_data;
  end

endmodule
