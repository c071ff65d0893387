// -----------------------------------------------------------------------------
// holding_dump.sv  Value dump of the design over the power window
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module holding_dump;

  string file;
  real   from_ns;

  // The dump holds the whole design from the window's start, so that the
  // first dump gives every register's value at the opening.
  initial begin
    if (!$value$plusargs("holding_vcd=%s", file))
      $fatal(1, "holding_dump: no +holding_vcd=FILE");
    if (!$value$plusargs("holding_from_ns=%f", from_ns))
      $fatal(1, "holding_dump: no +holding_from_ns=TIME");
    $dumpfile(file);
    $dumpvars(0, thrift_bf);
    $dumpoff;
    #(from_ns);
    $dumpon;
    $display("HOLDING dump_on %0.3f", $realtime);
  end

endmodule

bind thrift_bf holding_dump u_holding_dump ();
