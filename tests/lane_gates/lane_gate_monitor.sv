// -----------------------------------------------------------------------------
// lane_gate_monitor.sv  Lane stage enables follow the tap pattern
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module lane_gate_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic load_first,
  input logic load_interp,
  input logic load_product,
  input logic load_sum
);

  // Each tap is two reads: the first-read registers load at the first, the
  // interpolation at the second, then the product and the sum one cycle
  // apart. A gate that opens in any other cycle loads values that nothing
  // reads, so only this monitor sees it.
  logic first_q;
  logic interp_q;
  logic product_q;
  logic armed;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      armed <= 1'b0;
    end else begin
      if (armed) begin
        if (load_first && load_interp)
          $error("lane gates: first read and interpolation load together at %0.3f ns", $realtime);
        if (load_interp !== first_q)
          $error("lane gates: interpolation load %b after first-read load %b at %0.3f ns",
                 load_interp, first_q, $realtime);
        if (load_product !== interp_q)
          $error("lane gates: product load %b after interpolation load %b at %0.3f ns",
                 load_product, interp_q, $realtime);
        if (load_sum !== product_q)
          $error("lane gates: sum load %b after product load %b at %0.3f ns",
                 load_sum, product_q, $realtime);
      end
      armed <= 1'b1;
    end
    first_q   <= load_first;
    interp_q  <= load_interp;
    product_q <= load_product;
  end

endmodule

bind beam_lane lane_gate_monitor u_lane_gate_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .load_first   (load_first),
  .load_interp  (load_interp),
  .load_product (load_product),
  .load_sum     (load_sum)
);
