// -----------------------------------------------------------------------------
// reg_port.sv  Register port, handshake crossing and register map
// -----------------------------------------------------------------------------

module reg_port #(
  parameter int LANES = 8
) (
  // Request side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [20:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Compute side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Block status
  input  logic        clear_done,
  input  logic        busy,
  input  logic        coef_done,
  input  logic        frame_end,
  input  logic        framing_error,

  // Coefficient write broadcast
  output logic        coef_pending,
  output logic [5:0]  coef_index,
  output logic [20:0] coef_data
);

  // ===========================================================================
  // Request side (reg_clk)
  // ===========================================================================

  logic        request_next;
  logic        request_q;
  logic        capture_q;
  logic        hold_clk;
  logic [7:0]  address_q;
  logic        write_q;
  logic [20:0] data_q;

  // The request register rises only at an edge where the hold gate is open,
  // so that the access is captured at the same edge
  assign request_next = reg_req & (request_q | capture_q);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      request_q <= request_next;
      capture_q <= ~request_next;
    end
  end

  // Address, data and write flag load only while the request register is
  // low and out of reset. They stay stable whenever clk can still see the
  // request, including the clk cycles in which a reset has cleared the
  // request register but the synchronizer still shows it. The gate's enable
  // is one flop that reg_rst_n clears, so a reset can only close the gate,
  // whichever flop it reaches first.
  clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    address_q <= reg_addr;
    write_q   <= reg_we;
    data_q    <= reg_wdata;
  end

  // Acknowledge and read data
  logic        ack_seen;
  logic        ack_level_q;
  logic        read_clk;
  logic [31:0] read_data_q;

  sync_cell u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (ack_level_q),
    .data_out (ack_seen)
  );

  clock_gate u_read_gate (
    .clk       (reg_clk),
    .enable    (ack_seen & ~reg_ack),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data_q;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_seen;
    end
  end

  // ===========================================================================
  // Compute side (clk)
  // ===========================================================================

  logic        request_seen;
  logic        pending_q;
  logic        take;
  logic        take_clk;
  logic [7:0]  access_address;
  logic        access_write;
  logic [20:0] access_data;

  // The compute side has no reset of its own. A reset of the request side
  // clears the request register, and clk sees that fall through the
  // synchronizer, so every handshake flop changes on a clk edge. An
  // asynchronous clear here could cut a coefficient write enable inside its
  // clock gate's setup window.
  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  // End of the bank clear and end of a coefficient write, seen on clk edges
  // only, because rst_n clears both asynchronously
  logic clear_seen;
  logic coef_done_seen;

  sync_cell u_clear_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (clear_done),
    .data_out (clear_seen)
  );

  sync_cell u_coef_done_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (coef_done),
    .data_out (coef_done_seen)
  );

  assign take = request_seen & ~pending_q & ~ack_level_q;

  clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    access_address <= address_q;
    access_write   <= write_q;
    access_data    <= data_q;
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic coef_access;
  logic coef_refused;
  logic coef_store;
  logic apply;
  logic status_write;

  assign coef_access  = access_write & (access_address[7:6] == 2'b01);
  assign coef_refused = (access_data[20:16] == 5'd31) & (access_data[15:12] != 4'd0);
  assign coef_store   = coef_access & ~coef_refused;

  // Everything waits for the bank clear. A coefficient store is handed to
  // the sequencer, which writes it between frames and holds off the next
  // frame start meanwhile.
  assign coef_pending = pending_q & request_seen & coef_store;
  assign apply        = pending_q & request_seen & (coef_store ? coef_done_seen : clear_seen);
  assign coef_index   = access_address[5:0];
  assign coef_data    = access_data;
  assign status_write = apply & access_write & (access_address == 8'h02);

  // A request that falls before it is applied is abandoned
  always_ff @(posedge clk) begin
    pending_q   <= take | (pending_q & request_seen & ~apply);
    ack_level_q <= request_seen & (ack_level_q | apply);
  end

  // ---------------------------------------------------------------------------
  // Status and frame count
  // ---------------------------------------------------------------------------

  logic        framing_q;
  logic        coef_range_q;
  logic        frame_done_q;
  logic [31:0] frame_count_q;

  // rst_n clears these registers on a clk edge, two edges after it is
  // asserted, so that a read never captures them half cleared.
  logic status_rst_n;

  sync_cell u_status_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (status_rst_n)
  );

  // A bit set by the hardware in the cycle of a clearing write stays set.
  // The frame count follows the frame end by one cycle for timing.
  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      framing_q     <= 1'b0;
      coef_range_q  <= 1'b0;
      frame_done_q  <= 1'b0;
      frame_count_q <= '0;
    end else begin
      framing_q     <= (framing_q & ~(status_write & access_data[0])) | framing_error;
      coef_range_q  <= (coef_range_q & ~(status_write & access_data[1])) | (apply & coef_access & coef_refused);
      frame_done_q  <= frame_end;
      frame_count_q <= frame_count_q + {31'd0, frame_done_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic        read_data_clk;
  logic [31:0] read_value;
  logic        busy_q;

  // BUSY is read from a copy taken at every clk edge. rst_n clears the
  // sequencer's state asynchronously, so a read could otherwise capture it
  // between clk edges. The copy has no reset and follows the cleared state
  // at the first clk edge after rst_n is asserted.
  always_ff @(posedge clk) begin
    busy_q <= busy;
  end

  always_comb begin
    case (access_address)
      8'h00:   read_value = 32'h5442_4601;
      8'h01:   read_value = 32'(LANES);
      8'h02:   read_value = {29'd0, busy_q, coef_range_q, framing_q};
      8'h03:   read_value = frame_count_q;
      default: read_value = '0;
    endcase
  end

  clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= read_value;
  end

endmodule
