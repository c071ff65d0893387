// -----------------------------------------------------------------------------
// stave_crossbar.sv  Address and read data rotation
// -----------------------------------------------------------------------------

module stave_crossbar #(
  parameter int LANES = 8
) (
  // Hop 1
  input  logic [LANES-1:0][7:0]  lane_address,
  input  logic                   address_row,
  input  logic [2:0]             rotate_address,
  output logic [7:0][8:0]        bank_address,

  // Hop 2
  input  logic [7:0][15:0]       bank_data,
  input  logic [2:0]             rotate_data,
  output logic [LANES-1:0][15:0] lane_data
);

  localparam int LANE_BITS = $clog2(LANES);

  // Bank b takes the lane (b - rotation) mod LANES. At LANES = 4 the four
  // banks without a reader get an address with their enable low. The row
  // bit is the same for every lane.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [LANE_BITS-1:0] lane;

    assign lane               = LANE_BITS'(3'(bank) - rotate_address);
    assign bank_address[bank] = {lane_address[lane][7:5], address_row, lane_address[lane][4:0]};
  end

  // Lane j takes bank (j + rotation) mod 8
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] bank;

    assign bank            = 3'(lane) + rotate_data;
    assign lane_data[lane] = bank_data[bank];
  end

endmodule
