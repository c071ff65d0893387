// -----------------------------------------------------------------------------
// beam_fifo.sv  Beam output FIFO and stream master
// -----------------------------------------------------------------------------

module beam_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [21:0] push_value,
  output logic        beam_taken,

  output logic        beam_tvalid,
  output logic        beam_tlast,
  output logic [31:0] beam_tdata,
  output logic [6:0]  beam_tuser,
  input  logic        beam_tready
);

  logic [2:0] write_pointer_q;
  logic [3:0] count_q;
  logic [6:0] beam_index_q;

  // ---------------------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------------------

  logic [7:0][21:0] entry;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [21:0] entry_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer_q == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_value;
    end

    assign entry[index] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Pointers and beam index
  // ---------------------------------------------------------------------------

  // The sequencer's credit keeps the FIFO from overflowing. Beams leave in
  // index order, so the low index bits are the read pointer.
  assign beam_taken = beam_tvalid & beam_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      count_q         <= '0;
      beam_index_q    <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + {2'd0, push};
      count_q         <= count_q + {3'd0, push} - {3'd0, beam_taken};
      beam_index_q    <= beam_index_q + {6'd0, beam_taken};
    end
  end

  // ---------------------------------------------------------------------------
  // Stream outputs
  // ---------------------------------------------------------------------------

  logic [21:0] head;

  assign head        = entry[beam_index_q[2:0]];
  assign beam_tvalid = count_q != 4'd0;
  assign beam_tdata  = {{10{head[21]}}, head};
  assign beam_tuser  = beam_index_q;
  assign beam_tlast  = &beam_index_q;

endmodule
