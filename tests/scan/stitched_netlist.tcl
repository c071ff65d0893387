# ------------------------------------------------------------------------------
# stitched_netlist.tcl  Verilog netlist of a stitched layout DEF
# ------------------------------------------------------------------------------

foreach name {NETLIST_DEF NETLIST_LEFS NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "stitched_netlist: $name is not set"
    exit 1
  }
}

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Supply pins stay out, as the cell models have none
write_verilog $::env(NETLIST_OUT)
