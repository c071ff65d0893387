// -----------------------------------------------------------------------------
// beam_sequencer.sv  Frame control, read addresses and lane controls
// -----------------------------------------------------------------------------

module beam_sequencer #(
  parameter int LANES = 8,
  parameter int TAP_BITS = $clog2(32 / LANES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Staging array and bank clear
  input  logic                      set_ready,
  input  logic                      clearing,
  input  logic [8:0]                clear_address,
  output logic                      write_last,
  output logic [3:0]                write_channel,

  // Register port
  input  logic                      coef_pending,
  output logic                      coef_write,
  output logic                      coef_done,
  output logic                      busy,
  output logic                      frame_end,

  // Output credit
  input  logic                      beam_taken,

  // Lane delays
  output logic                      delay_fan,
  output logic [TAP_BITS-1:0]       delay_tap,
  input  logic [LANES-1:0][4:0]     lane_delay,

  // Bank access, hop 1
  output logic [LANES-1:0][7:0]     lane_address,
  output logic                      address_row,
  output logic [2:0]                rotate_address,
  output logic [7:0]                bank_enable,
  output logic                      bank_write,

  // Read data, hop 2
  output logic                      capture,
  output logic [2:0]                rotate_data,
  output logic                      load_input,

  // Lane pipeline
  output logic                      pick_fan,
  output logic [TAP_BITS-1:0]       pick_tap,
  output logic                      load_first,
  output logic                      load_interp,
  output logic                      coef_fan,
  output logic [TAP_BITS-1:0]       coef_tap,
  output logic                      load_product,
  output logic                      load_sum,
  output logic                      first_tap,
  output logic                      beam_done
);

  localparam int COUNT_BITS = 7 + TAP_BITS + 1;
  localparam int TAPS       = 32 / LANES;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ  = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // ---------------------------------------------------------------------------
  // Frame phase and counters
  // ---------------------------------------------------------------------------

  // The counter names the access that the address registers take at the
  // next edge. In READ it is {beam, tap, read}, where read 0 fetches delay d
  // and read 1 delay d + 1.
  logic [1:0]            phase_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [4:0]            slot_q;
  logic [3:0]            credit_q;

  logic                  start;
  logic                  beam_start;
  logic                  issue;
  logic                  issue_beam;
  logic                  read_last;
  logic                  write_cycle;

  assign busy        = phase_q != IDLE;
  assign write_cycle = phase_q == WRITE;
  assign write_last  = write_cycle & (count_q[3:0] == 4'd15);
  assign frame_end   = (phase_q == DRAIN) && (count_q[2:0] == 3'd7);
  assign start       = set_ready & ~coef_pending & ((phase_q == IDLE) | frame_end);
  assign beam_start  = count_q[TAP_BITS:0] == '0;
  assign issue       = (phase_q == READ) & (~beam_start | (credit_q != 4'd0));
  assign issue_beam  = issue & beam_start;
  assign read_last   = &count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      count_q <= '0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= WRITE;
          end
        end
        WRITE: begin
          if (count_q[3:0] == 4'd15) begin
            phase_q <= READ;
            count_q <= '0;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end
        READ: begin
          if (issue) begin
            count_q <= count_q + 1'b1;
            if (read_last) begin
              phase_q <= DRAIN;
            end
          end
        end
        default: begin
          if (frame_end) begin
            phase_q <= start ? WRITE : IDLE;
            count_q <= '0;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end
      endcase
    end
  end

  // Coefficient writes
  // A waiting write is applied here, while no frame runs, and coef_done
  // stays high until the register port drops the request. rst_n clears
  // coef_done at any time, so the register port takes it through a
  // synchronizer, and a write that it has not yet seen done is applied again
  // after the bank clear.
  logic coef_go;

  assign coef_go = coef_pending & ~coef_done & ~clearing & (phase_q == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_done  <= 1'b0;
    end else begin
      coef_write <= coef_go;
      coef_done  <= coef_pending & (coef_done | coef_go);
    end
  end

  // Newest slot, advanced as a frame starts so that the first set after
  // reset lands in slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 5'd31;
    end else if (start) begin
      slot_q <= slot_q + 1'b1;
    end
  end

  // Output credit: FIFO room less the beams in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 4'd8;
    end else begin
      credit_q <= credit_q - {3'd0, issue_beam} + {3'd0, beam_taken};
    end
  end

  // ---------------------------------------------------------------------------
  // Read address formation
  // ---------------------------------------------------------------------------

  logic [5:0]          beam_k;
  logic [TAP_BITS-1:0] tap;
  logic                second_read;
  logic [2:0]          rotate_next;

  assign beam_k      = count_q[COUNT_BITS-2:TAP_BITS+1];
  assign tap         = count_q[TAP_BITS:1];
  assign second_read = count_q[0];
  assign delay_fan   = count_q[COUNT_BITS-1];
  assign delay_tap   = tap;

  // Bank (k + position) mod 8. Positions of one lane differ by LANES, so at
  // LANES = 4 the bank group h alternates with each tap pair.
  if (LANES == 4) begin : g_rotate_four
    assign rotate_next = beam_k[2:0] + {tap[1], 2'b00};
  end else begin : g_rotate_eight
    assign rotate_next = beam_k[2:0];
  end

  // The row bit of the address is common to all lanes, so one register
  // serves every bank.
  logic                  row_next;
  logic [LANES-1:0][7:0] address_next;

  always_comb begin
    if (clearing) begin
      row_next = clear_address[5];
    end else if (write_cycle) begin
      row_next = count_q[0];
    end else begin
      row_next = tap[0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    logic [5:0] position;
    logic [2:0] stave_group;
    logic [4:0] slot;

    // Stave (k - 8 + position) mod 64, channel 2 * (stave / 8) + row
    assign position    = 6'(lane) + 6'(LANES * 32'(tap >> 1));
    assign stave_group = 3'((beam_k + 6'd56 + position) >> 3);
    assign slot        = slot_q - lane_delay[lane] - {4'd0, second_read};

    always_comb begin
      if (clearing) begin
        address_next[lane] = {clear_address[8:6], clear_address[4:0]};
      end else if (write_cycle) begin
        address_next[lane] = {count_q[3:1], slot_q};
      end else begin
        address_next[lane] = {stave_group, slot};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address registers and bank controls (stage 0)
  // ---------------------------------------------------------------------------

  logic access;
  logic address_clk;

  assign access = clearing | write_cycle | issue;

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    lane_address   <= address_next;
    address_row    <= row_next;
    rotate_address <= rotate_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= clearing | write_cycle;
    end
  end

  // At LANES = 8 every bank is read in every read cycle, so one register
  // drives all enables.
  if (LANES == 8) begin : g_enable_eight
    logic enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= access;
      end
    end

    assign bank_enable = {8{enable_q}};
  end else begin : g_enable_four
    logic [7:0] enable_q;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      logic [2:0] offset;

      assign offset = 3'(bank) - rotate_next;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q[bank] <= 1'b0;
        end else begin
          enable_q[bank] <= clearing | write_cycle | (issue & (offset < 3'(LANES)));
        end
      end
    end

    assign bank_enable = enable_q;
  end

  // ---------------------------------------------------------------------------
  // Read controls, stages 0 to 3
  // ---------------------------------------------------------------------------

  // The rotation amount and the tap travel with each read so that the last
  // reads of a beam still see their own rotation in hop 2.
  logic [3:0]          step_s0;
  logic                valid_s0;
  logic                valid_s1;
  logic                valid_s2;
  logic                valid_s3;
  logic                second_s1;
  logic                second_s2;
  logic                second_s3;
  logic                fan_s0;
  logic                fan_s1;
  logic                fan_s2;
  logic                fan_s3;
  logic [TAP_BITS-1:0] tap_s1;
  logic [TAP_BITS-1:0] tap_s2;
  logic [TAP_BITS-1:0] tap_s3;
  logic [2:0]          rotate_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s0 <= 1'b0;
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s0 <= issue;
      valid_s1 <= valid_s0;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    step_s0     <= count_q[3:0];
    fan_s0      <= delay_fan;
    second_s1   <= step_s0[0];
    fan_s1      <= fan_s0;
    tap_s1      <= step_s0[TAP_BITS:1];
    rotate_s1   <= rotate_address;
    second_s2   <= second_s1;
    fan_s2      <= fan_s1;
    tap_s2      <= tap_s1;
    rotate_data <= rotate_s1;
    second_s3   <= second_s2;
    fan_s3      <= fan_s2;
    tap_s3      <= tap_s2;
  end

  // The low counter bits at stage 0 also select the staging data of a
  // write cycle.
  assign write_channel = step_s0;
  assign capture       = valid_s1;
  assign load_input    = valid_s2;
  assign pick_fan      = fan_s2;
  assign pick_tap      = tap_s2;
  assign load_first    = valid_s3 & ~second_s3;
  assign load_interp   = valid_s3 & second_s3;
  assign coef_fan      = fan_s3;
  assign coef_tap      = tap_s3;

  // ---------------------------------------------------------------------------
  // Tap controls, stages 4 to 6
  // ---------------------------------------------------------------------------

  logic tap_s4;
  logic tap_s5;
  logic first_s4;
  logic last_s4;
  logic last_s5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_s4    <= 1'b0;
      tap_s5    <= 1'b0;
      beam_done <= 1'b0;
    end else begin
      tap_s4    <= load_interp;
      tap_s5    <= tap_s4;
      beam_done <= tap_s5 & last_s5;
    end
  end

  always_ff @(posedge clk) begin
    first_s4 <= tap_s3 == '0;
    last_s4  <= tap_s3 == TAP_BITS'(TAPS - 1);
    last_s5  <= last_s4;
  end

  assign load_product = tap_s4;
  assign load_sum     = tap_s5;
  assign first_tap    = first_s4;

endmodule
