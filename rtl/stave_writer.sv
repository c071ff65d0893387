// -----------------------------------------------------------------------------
// stave_writer.sv  Stave input, staging array and bank writes
// -----------------------------------------------------------------------------

module stave_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Stave stream
  input  logic             stave_tvalid,
  input  logic             stave_tlast,
  input  logic [31:0]      stave_tdata,
  output logic             stave_tready,

  // Status
  output logic             framing_error,
  output logic             set_ready,
  output logic             clear_done,

  // Bank clear
  output logic             clearing,
  output logic [8:0]       clear_address,

  // Write cycles
  input  logic             write_last,
  input  logic [3:0]       write_channel,
  output logic [7:0][15:0] bank_write_data
);

  // ---------------------------------------------------------------------------
  // Bank clear after reset
  // ---------------------------------------------------------------------------

  logic [8:0] clear_count_q;
  logic       clear_done_next;

  assign clearing        = ~clear_done;
  assign clear_address   = clear_count_q;
  assign clear_done_next = clear_done | (clear_count_q == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count_q <= '0;
      clear_done    <= 1'b0;
    end else if (clearing) begin
      clear_count_q <= clear_count_q + 1'b1;
      clear_done    <= clear_done_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat counter and framing
  // ---------------------------------------------------------------------------

  logic [5:0] beat_q;
  logic       dropping_q;
  logic       accept;
  logic       store;
  logic       complete;
  logic       set_ready_next;
  logic       misplaced;

  assign accept         = stave_tvalid & stave_tready;
  assign store          = accept & ~dropping_q;
  assign complete       = store & (beat_q == 6'd63) & stave_tlast;
  assign misplaced      = store & ((beat_q == 6'd63) ^ stave_tlast);
  assign set_ready_next = (set_ready & ~write_last) | complete;

  // FRAMING is set from a flop that rst_n clears. The misplaced-tlast term
  // is computed from flops that rst_n clears asynchronously, and their
  // clears do not land at one instant, so the term can pulse at the
  // assertion. The register port clears FRAMING only on the third clk edge
  // after the assertion, through its synchronizer. A pulse that this flop
  // takes at the assertion is cleared with it and held cleared for the
  // whole reset, so FRAMING never takes it. FRAMING is set one clk edge
  // after the beat that ends the set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= misplaced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q     <= '0;
      dropping_q <= 1'b0;
    end else if (accept) begin
      if (dropping_q) begin
        dropping_q <= ~stave_tlast;
      end else if (beat_q == 6'd63) begin
        beat_q     <= '0;
        dropping_q <= ~stave_tlast;
      end else if (stave_tlast) begin
        beat_q <= '0;
      end else begin
        beat_q <= beat_q + 1'b1;
      end
    end
  end

  // Ready is held low from the set's last beat until its last write cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_ready    <= 1'b0;
      stave_tready <= 1'b0;
    end else begin
      set_ready    <= set_ready_next;
      stave_tready <= clear_done_next & ~set_ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging array, one clock gate per beat
  // ---------------------------------------------------------------------------

  logic [63:0][31:0] beat_data;

  for (genvar beat = 0; beat < 64; beat++) begin : g_beat
    logic        beat_enable;
    logic        beat_clk;
    logic [31:0] word_q;

    assign beat_enable = store & (beat_q == 6'(beat));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_enable),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      word_q <= stave_tdata;
    end

    assign beat_data[beat] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Bank write data
  // ---------------------------------------------------------------------------

  // The channel comes from the sequencer's stage 0 and the clear flag is
  // registered here, so that both meet the address at the SRAM pins.
  logic zero_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_q <= 1'b1;
    end else begin
      zero_q <= clearing;
    end
  end

  // Channel c of bank b is row c mod 2 of stave 8 * (c / 2) + b
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [15:0][15:0] channel_data;

    for (genvar channel = 0; channel < 16; channel++) begin : g_channel
      assign channel_data[channel] = beat_data[8 * (channel / 2) + bank][16 * (channel % 2) +: 16];
    end

    assign bank_write_data[bank] = zero_q ? 16'd0 : channel_data[write_channel];
  end

endmodule
