# ------------------------------------------------------------------------------
# pdn_check.tcl  Connectivity of each supply net's grid
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
