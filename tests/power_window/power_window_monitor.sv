// -----------------------------------------------------------------------------
// power_window_monitor.sv  Times of coefficient writes, frames and run end
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_window_monitor (
  input logic       clk,
  input logic       reg_req,
  input logic       reg_we,
  input logic [7:0] reg_addr,
  input logic       reg_ack,
  input logic       stave_tvalid,
  input logic       stave_tready,
  input logic       beam_tvalid,
  input logic       beam_tready,
  input logic       beam_tlast
);

  bit stave_seen = 1'b0;
  bit coef_acked = 1'b0;
  int frames     = 0;

  // Coefficient writes

  // A write counts as complete when reg_ack rises on a write request to the
  // coefficient words (0x40 to 0x7F). The rise is taken as such, not sampled
  // on reg_clk, so that a netlist with output delays prints its own time.
  always @(posedge reg_ack) begin
    if (reg_ack === 1'b1 && reg_req === 1'b1 && reg_we === 1'b1 && reg_addr[7:6] === 2'b01) begin
      coef_acked = 1'b1;
      $display("WINDOW coef_write %0.3f", $realtime);
    end
  end

  // The address may change once reg_req falls, so the fall of reg_ack that
  // ends the handshake is matched to the write by the flag.
  always @(negedge reg_ack) begin
    if (coef_acked && reg_ack === 1'b0) begin
      coef_acked = 1'b0;
      $display("WINDOW coef_ack_low %0.3f", $realtime);
    end
  end

  // Stave and beam transfers

  always @(posedge clk) begin
    if (!stave_seen && stave_tvalid === 1'b1 && stave_tready === 1'b1) begin
      stave_seen = 1'b1;
      $display("WINDOW first_stave %0.3f", $realtime);
    end
    if (beam_tvalid === 1'b1 && beam_tready === 1'b1 && beam_tlast === 1'b1) begin
      frames++;
      $display("WINDOW frame_end %0d %0.3f", frames, $realtime);
    end
  end

  // End of run

  final
    $display("WINDOW run_end %0.3f", $realtime);

endmodule

bind thrift_bf power_window_monitor u_power_window_monitor (
  .clk          (clk),
  .reg_req      (reg_req),
  .reg_we       (reg_we),
  .reg_addr     (reg_addr),
  .reg_ack      (reg_ack),
  .stave_tvalid (stave_tvalid),
  .stave_tready (stave_tready),
  .beam_tvalid  (beam_tvalid),
  .beam_tready  (beam_tready),
  .beam_tlast   (beam_tlast)
);
