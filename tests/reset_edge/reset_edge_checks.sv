// -----------------------------------------------------------------------------
// reset_edge_checks.sv  Bound checks of changes between clk edges
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// =============================================================================
// Counts
// =============================================================================

package reset_edge_results;

  localparam int PROPERTIES  = 7;
  localparam int MAX_PRINTED = 4;

  // Index 1 to 7 stands for P1 to P7. A window counts a reset that met the
  // state in which its property can be broken. busy_windows counts the P4
  // windows in which the read data register's input showed BUSY high.
  int checked    [PROPERTIES + 1];
  int violations [PROPERTIES + 1];
  int windows    [PROPERTIES + 1];
  int busy_windows;

  // Falls of the sequencer's frame state (BUSY), the last one at busy_fall_at
  int      busy_falls   = 0;
  realtime busy_fall_at = -1.0;

  // Last access copy, and the last clk edges at which apply was high, a
  // coefficient register loaded and the handshake was left busy
  realtime     copy_at           = -1.0;
  logic [7:0]  copy_address;
  logic        copy_write;
  logic [23:0] copy_data;
  realtime     apply_at          = -1.0;
  realtime     word_load_at      = -1.0;
  realtime     handshake_busy_at = -1.0;

  // STATUS.COEF_RANGE as the register port holds it
  logic        coef_range_level;

  // Instance path of the design unit that a check is bound to
  function automatic string bound_scope(string path);
    string marker;
    marker = ".u_reset_edge_check";
    for (int i = 0; i + marker.len() <= path.len(); i++)
      if (path.substr(i, i + marker.len() - 1) == marker)
        return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic void violation(int number, realtime at, string path, string signal,
                                    string detail);
    violations[number]++;
    if (violations[number] <= MAX_PRINTED)
      $display("reset edge P%0d at %0.3f ns: %s.%s %s", number, at, bound_scope(path), signal,
               detail);
  endfunction

endpackage

// =============================================================================
// Change watch
// =============================================================================

// Every change of value while armed is high must fall in the time step of a
// rising clk edge, in any delta cycle. The judgement waits 1 ps so that an
// edge later in the same time step still counts. A change in the time step
// in which armed itself changes is not judged.
module reset_edge_watch #(
  parameter int    PROPERTY = 1,
  parameter int    WIDTH    = 1,
  parameter string SIGNAL   = "value"
) (
  input logic             clk,
  input logic             armed,
  input logic [WIDTH-1:0] value
);

  import reset_edge_results::*;

  realtime          clk_edge     = -1.0;
  realtime          armed_change = -1.0;
  logic [WIDTH-1:0] last_value;

  always @(posedge clk)
    clk_edge = $realtime;

  always @(armed)
    armed_change = $realtime;

  task automatic judge(realtime at, logic [WIDTH-1:0] old_value, logic [WIDTH-1:0] new_value);
    #1ps;
    checked[PROPERTY]++;
    if (clk_edge != at && armed_change != at)
      violation(PROPERTY, at, $sformatf("%m"), SIGNAL,
                $sformatf(WIDTH == 1 ? "%b -> %b, %0.3f ns after the last clk edge"
                                     : "%h -> %h, %0.3f ns after the last clk edge",
                          old_value, new_value, at - clk_edge));
  endtask

  always @(value) begin
    if ($realtime > 0 && armed === 1'b1)
      fork
        automatic realtime          at        = $realtime;
        automatic logic [WIDTH-1:0] old_value = last_value;
        automatic logic [WIDTH-1:0] new_value = value;
        judge(at, old_value, new_value);
      join_none
    last_value = value;
  end

endmodule

// =============================================================================
// Coefficient word enables (P1)
// =============================================================================

module reset_edge_lane_check #(
  parameter int WORDS = 8
) (
  input logic clk,
  input logic rst_n
);

  import reset_edge_results::*;

  // The word enables are found upwards, in the lane that the check is bound to
  logic [WORDS-1:0] word_enable;

  for (genvar word = 0; word < WORDS; word++) begin : g_enable
    assign word_enable[word] = g_word[word].word_enable;
  end

  reset_edge_watch #(
    .PROPERTY (1),
    .WIDTH    (WORDS),
    .SIGNAL   ("g_word[*].word_enable")
  ) u_enable (
    .clk   (clk),
    .armed (rst_n),
    .value (word_enable)
  );

  // A word enable high before the edge loads its coefficient register there
  always @(posedge clk)
    if ((|word_enable) === 1'b1)
      word_load_at = $realtime;

endmodule

// =============================================================================
// Register port (P2 to P6)
// =============================================================================

module reset_edge_port_check #(
  parameter int DATA_BITS = 21
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 reg_clk,
  input logic                 reg_rst_n,

  // Request side
  input logic                 reg_we,
  input logic [7:0]           reg_addr,
  input logic [DATA_BITS-1:0] reg_wdata,
  input logic                 request_q,
  input logic                 hold_enable,
  input logic [7:0]           address_q,
  input logic                 write_q,
  input logic [DATA_BITS-1:0] data_q,

  // Compute side
  input logic                 take_clk,
  input logic                 busy,
  input logic                 request_seen,
  input logic                 pending_q,
  input logic                 ack_level_q,
  input logic                 apply,
  input logic                 coef_pending,
  input logic                 access_write,
  input logic                 read_enable,
  input logic [7:0]           access_address,
  input logic [31:0]          read_value,
  input logic                 framing_q,
  input logic                 coef_range_q,
  input logic [31:0]          frame_count_q
);

  import reset_edge_results::*;

  // ---------------------------------------------------------------------------
  // Handshake state (P2)
  // ---------------------------------------------------------------------------

  reset_edge_watch #(2, 1, "request_seen") u_request_seen (clk, 1'b1, request_seen);
  reset_edge_watch #(2, 1, "pending_q")    u_pending      (clk, 1'b1, pending_q);
  reset_edge_watch #(2, 1, "ack_level_q")  u_ack_level    (clk, 1'b1, ack_level_q);
  reset_edge_watch #(2, 1, "apply")        u_apply        (clk, 1'b1, apply);
  reset_edge_watch #(2, 1, "coef_pending") u_coef_pending (clk, 1'b1, coef_pending);

  // ---------------------------------------------------------------------------
  // Read data register enable (P3)
  // ---------------------------------------------------------------------------

  reset_edge_watch #(3, 1, "u_read_data_gate.enable") u_read_enable (clk, ~access_write, read_enable);

  // ---------------------------------------------------------------------------
  // Read value sources (P4)
  // ---------------------------------------------------------------------------

  // BUSY is judged where the read data register takes it, while STATUS is
  // addressed, because its source is named differently across releases.
  reset_edge_watch #(4, 1,  "read_value[2] (BUSY)") u_busy (clk, access_address == 8'h02, read_value[2]);
  reset_edge_watch #(4, 1,  "framing_q")     u_framing     (clk, 1'b1, framing_q);
  reset_edge_watch #(4, 1,  "coef_range_q")  u_coef_range  (clk, 1'b1, coef_range_q);
  reset_edge_watch #(4, 32, "frame_count_q") u_frame_count (clk, 1'b1, frame_count_q);

  // ---------------------------------------------------------------------------
  // Access copy (P5)
  // ---------------------------------------------------------------------------

  realtime request_rise  = -1.0;
  realtime request_reset = -1.0;
  realtime hold_change   = -1.0;

  always @(posedge request_q)
    request_rise = $realtime;

  always @(negedge reg_rst_n)
    request_reset = $realtime;

  always @(address_q or write_q or data_q)
    hold_change = $realtime;

  // Edges of the gated clock from an unknown start are no copies
  always @(posedge take_clk) begin
    if (take_clk === 1'b1) begin
      checked[5]++;
      if (request_reset > request_rise)
        windows[5]++;
      if (hold_change > request_rise)
        violation(5, $realtime, $sformatf("%m"), "address_q, write_q, data_q",
                  $sformatf("copied, changed at %0.3f ns after the request rose at %0.3f ns",
                            hold_change, request_rise));
    end
  end

  // ---------------------------------------------------------------------------
  // Hold registers during reg_rst_n (P6)
  // ---------------------------------------------------------------------------

  // reg_rst_n here is the synchronized reset. The hold gate's enable must
  // be low by the end of the time step in which the reset falls, must not
  // rise while it is low, and no hold register may load meanwhile. Changes
  // in the time step of the fall itself are not judged.
  //
  // In a zero-delay run the reset and the clear of the request register
  // act in one time step, so the race of the former enable (~request_q &
  // reg_rst_n), a clear that reaches request_q before the AND gate, cannot
  // show here. It shows when the gate's reset input is given a delay.
  // Judging starts at the first release, after the start from unknown.
  realtime reset_fall = -1.0;
  bit      released   = 1'b0;

  always @(posedge reg_rst_n)
    released = reg_rst_n === 1'b1;

  always @(negedge reg_rst_n) begin
    reset_fall = $realtime;
    if (released)
      fork
        begin
          #1ps;
          if (reg_rst_n === 1'b0 && hold_enable !== 1'b0)
            violation(6, $realtime, $sformatf("%m"), "u_hold_gate.enable",
                      $sformatf("%b at the end of the time step in which reg_rst_n fell", hold_enable));
        end
      join_none
  end

  always @(hold_enable) begin
    if (released && reg_rst_n === 1'b0 && hold_enable !== 1'b0 && $realtime != reset_fall)
      violation(6, $realtime, $sformatf("%m"), "u_hold_gate.enable",
                $sformatf("rose to %b while reg_rst_n was low", hold_enable));
  end

  always @(address_q or write_q or data_q) begin
    if (released && reg_rst_n === 1'b0 && $realtime != reset_fall)
      violation(6, $realtime, $sformatf("%m"), "address_q, write_q, data_q",
                $sformatf("loaded %h %b %h while reg_rst_n was low", address_q, write_q, data_q));
  end

  // A window is a reg_clk edge in reset with other values on the port
  always @(posedge reg_clk) begin
    if (released && reg_rst_n === 1'b0) begin
      checked[6]++;
      if (hold_enable !== 1'b0 && $realtime != reset_fall)
        violation(6, $realtime, $sformatf("%m"), "u_hold_gate.enable",
                  $sformatf("%b at a reg_clk edge while reg_rst_n was low", hold_enable));
      if (!$isunknown({address_q, write_q, data_q})
          && {reg_addr, reg_we, reg_wdata} !== {address_q, write_q, data_q})
        windows[6]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Access outcome
  // ---------------------------------------------------------------------------

  // apply is taken before the edge's updates, the handshake state 1 ps after
  realtime outcome_edge = -1.0;

  always @(posedge take_clk) begin
    if (take_clk === 1'b1) begin
      copy_at      = $realtime;
      copy_address = address_q;
      copy_write   = write_q;
      copy_data    = data_q;
    end
  end

  always @(posedge clk) begin
    outcome_edge = $realtime;
    if (apply === 1'b1)
      apply_at = outcome_edge;
    #1ps;
    if ((pending_q | ack_level_q | request_seen) !== 1'b0)
      handshake_busy_at = outcome_edge;
  end

  always @(coef_range_q)
    coef_range_level = coef_range_q;

  // ---------------------------------------------------------------------------
  // Frame ends
  // ---------------------------------------------------------------------------

  always @(negedge busy) begin
    busy_falls++;
    busy_fall_at = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Windows met by the resets
  // ---------------------------------------------------------------------------

  // State as it stood after the last clk edge, before any asynchronous clear
  logic settled_write;
  logic settled_busy;
  logic settled_read;
  logic settled_status;
  logic settled_status_busy;

  always @(posedge clk) begin
    #1ps;
    settled_write       = coef_pending === 1'b1;
    settled_busy        = (pending_q | ack_level_q | request_seen) === 1'b1;
    settled_read        = (apply & ~access_write) === 1'b1;
    settled_status      = (framing_q | coef_range_q | (|frame_count_q)) === 1'b1;
    settled_status_busy = (access_address == 8'h02 && read_value[2]) === 1'b1;
  end

  always @(negedge reg_rst_n) begin
    if ($realtime > 0) begin
      windows[1] += settled_write;
      windows[2] += settled_busy;
      windows[3] += settled_read;
    end
  end

  always @(negedge rst_n) begin
    if ($realtime > 0) begin
      windows[3]   += settled_read;
      windows[4]   += settled_status | settled_status_busy;
      busy_windows += settled_status_busy;
    end
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind beam_lane reset_edge_lane_check #(
  .WORDS (2 * 32 / LANES)
) u_reset_edge_check (
  .clk   (clk),
  .rst_n (rst_n)
);

// The data registers are as wide as the design's COEF fields
bind reg_port reset_edge_port_check #(
  .DATA_BITS ($bits(data_q))
) u_reset_edge_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .reg_clk        (reg_clk),
  .reg_rst_n      (reg_rst_n),
  .reg_we         (reg_we),
  .reg_addr       (reg_addr),
  .reg_wdata      (reg_wdata),
  .request_q      (request_q),
  .hold_enable    (u_hold_gate.enable),
  .address_q      (address_q),
  .write_q        (write_q),
  .data_q         (data_q),
  .take_clk       (take_clk),
  .busy           (busy),
  .request_seen   (request_seen),
  .pending_q      (pending_q),
  .ack_level_q    (ack_level_q),
  .apply          (apply),
  .coef_pending   (coef_pending),
  .access_write   (access_write),
  .read_enable    (u_read_data_gate.enable),
  .access_address (access_address),
  .read_value     (read_value),
  .framing_q      (framing_q),
  .coef_range_q   (coef_range_q),
  .frame_count_q  (frame_count_q)
);
