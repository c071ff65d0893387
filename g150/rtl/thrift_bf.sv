// -----------------------------------------------------------------------------
// thrift_bf.sv  Thrift-BF commutating beamformer, top level
// -----------------------------------------------------------------------------

module thrift_bf #(
  parameter int LANES = 8
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  // Stave stream
  input  logic        stave_tvalid,
  input  logic        stave_tlast,
  input  logic [31:0] stave_tdata,
  output logic        stave_tready,

  // Beam stream
  output logic        beam_tvalid,
  output logic        beam_tlast,
  output logic [31:0] beam_tdata,
  output logic [6:0]  beam_tuser,
  input  logic        beam_tready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int TAP_BITS  = $clog2(32 / LANES);
  localparam int SUM_WIDTH = 32 + TAP_BITS;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic compute_rst_n;
  logic request_rst_n;

  reset_sync u_compute_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (compute_rst_n)
  );

  reset_sync u_request_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (request_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic        clear_done;
  logic        stave_held;
  logic        busy;
  logic        coef_done;
  logic        frame_end;
  logic        framing_error;
  logic        coef_pending;
  logic        coef_write;
  logic [5:0]  coef_index;
  logic [20:0] coef_data;

  reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (request_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[20:0]),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .clear_done      (clear_done),
    .stave_held      (stave_held),
    .busy            (busy),
    .coef_done       (coef_done),
    .frame_end       (frame_end),
    .framing_error   (framing_error),
    .coef_pending    (coef_pending),
    .coef_index      (coef_index),
    .coef_data       (coef_data)
  );

  // ---------------------------------------------------------------------------
  // Stave input and staging array
  // ---------------------------------------------------------------------------

  logic             set_ready;
  logic             clearing;
  logic [8:0]       clear_address;
  logic             write_last;
  logic [3:0]       write_channel;
  logic [7:0][15:0] bank_write_data;

  stave_writer u_stave_writer (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .stave_tvalid    (stave_tvalid),
    .stave_tlast     (stave_tlast),
    .stave_tdata     (stave_tdata),
    .stave_tready    (stave_tready),
    .framing_error   (framing_error),
    .set_ready       (set_ready),
    .clear_done      (clear_done),
    .stave_held      (stave_held),
    .clearing        (clearing),
    .clear_address   (clear_address),
    .write_last      (write_last),
    .write_channel   (write_channel),
    .bank_write_data (bank_write_data)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic                  beam_taken;
  logic                  delay_fan;
  logic [TAP_BITS-1:0]   delay_tap;
  logic [LANES-1:0][4:0] lane_delay;
  logic [LANES-1:0][7:0] lane_address;
  logic                  address_row;
  logic [2:0]            rotate_address;
  logic [7:0]            bank_enable;
  logic                  bank_write;
  logic                  capture;
  logic [2:0]            rotate_data;
  logic                  load_input;
  logic                  pick_fan;
  logic [TAP_BITS-1:0]   pick_tap;
  logic                  load_first;
  logic                  load_interp;
  logic                  coef_fan;
  logic [TAP_BITS-1:0]   coef_tap;
  logic                  load_product;
  logic                  load_sum;
  logic                  first_tap;
  logic                  beam_done;

  beam_sequencer #(
    .LANES (LANES)
  ) u_beam_sequencer (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .set_ready      (set_ready),
    .clearing       (clearing),
    .clear_address  (clear_address),
    .write_last     (write_last),
    .write_channel  (write_channel),
    .coef_pending   (coef_pending),
    .busy           (busy),
    .coef_write     (coef_write),
    .coef_done      (coef_done),
    .frame_end      (frame_end),
    .beam_taken     (beam_taken),
    .delay_fan      (delay_fan),
    .delay_tap      (delay_tap),
    .lane_delay     (lane_delay),
    .lane_address   (lane_address),
    .address_row    (address_row),
    .rotate_address (rotate_address),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .capture        (capture),
    .rotate_data    (rotate_data),
    .load_input     (load_input),
    .pick_fan       (pick_fan),
    .pick_tap       (pick_tap),
    .load_first     (load_first),
    .load_interp    (load_interp),
    .coef_fan       (coef_fan),
    .coef_tap       (coef_tap),
    .load_product   (load_product),
    .load_sum       (load_sum),
    .first_tap      (first_tap),
    .beam_done      (beam_done)
  );

  // ---------------------------------------------------------------------------
  // Crossbar and delay banks
  // ---------------------------------------------------------------------------

  logic [7:0][8:0]        bank_address;
  logic [7:0][15:0]       bank_data;
  logic [LANES-1:0][15:0] lane_data;

  stave_crossbar #(
    .LANES (LANES)
  ) u_stave_crossbar (
    .lane_address   (lane_address),
    .address_row    (address_row),
    .rotate_address (rotate_address),
    .bank_address   (bank_address),
    .bank_data      (bank_data),
    .rotate_data    (rotate_data),
    .lane_data      (lane_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    delay_bank u_delay_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .capture    (capture),
      .read_data  (bank_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][SUM_WIDTH-1:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    beam_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_beam_lane (
      .clk          (clk),
      .rst_n        (compute_rst_n),
      .scan_en      (scan_en),
      .coef_write   (coef_write),
      .coef_index   (coef_index),
      .coef_data    (coef_data),
      .delay_fan    (delay_fan),
      .delay_tap    (delay_tap),
      .delay        (lane_delay[lane]),
      .read_data    (lane_data[lane]),
      .load_input   (load_input),
      .pick_fan     (pick_fan),
      .pick_tap     (pick_tap),
      .load_first   (load_first),
      .load_interp  (load_interp),
      .coef_fan     (coef_fan),
      .coef_tap     (coef_tap),
      .load_product (load_product),
      .load_sum     (load_sum),
      .first_tap    (first_tap),
      .sum          (lane_sum[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Beam adder and output FIFO
  // ---------------------------------------------------------------------------

  logic        beam_valid;
  logic [21:0] beam_value;

  beam_adder #(
    .LANES (LANES)
  ) u_beam_adder (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .beam_done  (beam_done),
    .lane_sum   (lane_sum),
    .beam_valid (beam_valid),
    .beam_value (beam_value)
  );

  beam_fifo u_beam_fifo (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .scan_en     (scan_en),
    .push        (beam_valid),
    .push_value  (beam_value),
    .beam_taken  (beam_taken),
    .beam_tvalid (beam_tvalid),
    .beam_tlast  (beam_tlast),
    .beam_tdata  (beam_tdata),
    .beam_tuser  (beam_tuser),
    .beam_tready (beam_tready)
  );

endmodule
