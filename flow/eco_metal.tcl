# ------------------------------------------------------------------------------
# eco_metal.tcl  Metal-only ECO of STATUS.STALL on spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_spares_use.tcl]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]
set ::eco_dbu [$block getDbUnitsPerMicron]
eco_spares_survey $block

# The start's own wiring faults, which the route may keep but not add to
set start_faults [check_wiring]
set channel [open $::env(RESULTS_DIR)/eco_start_faults.txt w]
puts $channel $start_faults
close $channel
puts "ECO: $start_faults wiring faults in the start"


# ------------------------------------------------------------------------------
# Nets of the start database
# ------------------------------------------------------------------------------

# Each net of release 2.0 that the change reads or drives, found by the cell
# and pin that it serves, with the function it has in the synthesized logic
proc start_net {inst pin} {
  set cell [[ord::get_db_block] findInst $inst]
  if {$cell eq "NULL"} {
    utl::error FLW 980 "ECO: no instance $inst in the start database."
  }
  set net [[$cell findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "ECO: $inst/$pin has no net in the start database."
  }
  return $net
}

# Compute side of the register port
set address_2       [start_net _25002_ A1]
set write_flag      [start_net {u_reg_port.access_write$_DFF_P_} Q]
set data_3          [start_net {u_reg_port.access_data[3]$_DFF_P_} Q]
set apply           [start_net u_reg_port.u_read_data_gate.u_cell GATE]
set status_reset    [start_net _43993_ A]
set address_0       [start_net _24997_ C1]
set read_bit_1_low  [start_net _25002_ Y]
set read_bit_3      [start_net {u_reg_port.read_data_q[3]$_DFF_P_} D]
set low             [start_net spare_reg_port_tie_6 L_LO]

# Stave input
set stave_valid     [start_net input5128 X]
set set_ready       [start_net {u_stave_writer.set_ready$_DFF_PP0_} Q]
set clear_done      [start_net {u_stave_writer.clear_done$_DFF_PP0_} Q]

eco_expect $address_2      _03115_
eco_expect $apply          _02791_
eco_expect $status_reset   net5679
eco_expect $address_0      _03116_
eco_expect $read_bit_1_low _03122_
eco_expect $read_bit_3     _03128_
eco_expect $low            spare_reg_port_low_6
eco_expect $stave_valid    net5128

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The set term is built in the cluster nearest to the stave writer's nets,
# the rest beside the register port.
set status_cluster reg_port
set set_cluster [eco_nearest_cluster [list $stave_valid $set_ready $clear_done] $status_cluster]

set flop        [eco_spare flop $status_cluster]
set high_inv    [eco_spare inv  $status_cluster]
set clear_nand1 [eco_spare nand $status_cluster]
set clear_nand2 [eco_spare nand $status_cluster]
set clear_inv1  [eco_spare inv  $status_cluster]
set clear_inv2  [eco_spare inv  $status_cluster]
set clear_nand3 [eco_spare nand $status_cluster]
set hold_mux    [eco_spare mux  $status_cluster]
set next_nor    [eco_spare nor  $status_cluster]
set data_nor    [eco_spare nor  $status_cluster]
set address_inv [eco_spare inv  $status_cluster]
set read_1_nand [eco_spare nand $status_cluster]
set read_3_mux  [eco_spare mux  $status_cluster]
set held_nand   [eco_spare nand $set_cluster]
set ready_inv   [eco_spare inv  $set_cluster]
set held_nor    [eco_spare nor  $set_cluster]
set held_buffer [eco_spare buf  $set_cluster]

# ------------------------------------------------------------------------------
# STALL register
# ------------------------------------------------------------------------------

# RESET_B is held high by a spare inverter on its cluster's tie-low net, so
# STALL has no asynchronous reset and is cleared through D like FRAMING.
set high [eco_new_net eco_stall_high]
eco_connect $high_inv Y $high
eco_connect $flop RESET_B $high

# Beat held off after the bank clear: valid, set ready, clear done. Ready
# is low after the bank clear exactly while set_ready is high, and an AND of
# flops that rst_n clears cannot pulse at its assertion. A spare buffer
# drives the long way to the register port, where the NOR2 alone gave a
# 1.4 ns slew at the slow corner.
set ready_low  [eco_new_net eco_set_ready_n]
set held_low   [eco_new_net eco_stave_held_n]
set held_local [eco_new_net eco_stave_held_local]
set held       [eco_new_net eco_stave_held]
eco_connect $ready_inv A $set_ready
eco_connect $ready_inv Y $ready_low
eco_connect $held_nand A $stave_valid
eco_connect $held_nand B $clear_done
eco_connect $held_nand Y $held_low
eco_connect $held_nor A $held_low
eco_connect $held_nor B $ready_low
eco_connect $held_nor Y $held_local
eco_connect $held_buffer A $held_local
eco_connect $held_buffer X $held

# Write of 1 to bit 3 of STATUS, active low. Three of the cluster's five
# NOR2 spares have a pin under another net's Metal2 wire, so the AND of the
# four terms is built from NAND2s and inverters.
set clear_low_1 [eco_new_net eco_stall_clear_n1]
set clear_low_2 [eco_new_net eco_stall_clear_n2]
set clear_1     [eco_new_net eco_stall_clear_1]
set clear_2     [eco_new_net eco_stall_clear_2]
set keep        [eco_new_net eco_stall_keep]
eco_connect $clear_nand1 A $address_2
eco_connect $clear_nand1 B $write_flag
eco_connect $clear_nand1 Y $clear_low_1
eco_connect $clear_nand2 A $data_3
eco_connect $clear_nand2 B $apply
eco_connect $clear_nand2 Y $clear_low_2
eco_connect $clear_inv1 A $clear_low_1
eco_connect $clear_inv1 Y $clear_1
eco_connect $clear_inv2 A $clear_low_2
eco_connect $clear_inv2 Y $clear_2
eco_connect $clear_nand3 A $clear_1
eco_connect $clear_nand3 B $clear_2
eco_connect $clear_nand3 Y $keep

# Next state: status reset, or (held and not cleared) or set
set stall      [eco_new_net u_reg_port.stall_q]
set kept       [eco_new_net eco_stall_kept]
set next_low   [eco_new_net eco_stall_next_n]
set stall_next [eco_new_net eco_stall_next]
eco_connect $hold_mux A1 $stall
eco_connect $hold_mux S $keep
eco_connect $hold_mux X $kept
eco_connect $next_nor A $kept
eco_connect $next_nor B $held
eco_connect $next_nor Y $next_low
eco_connect $data_nor A $status_reset
eco_connect $data_nor B $next_low
eco_connect $data_nor Y $stall_next

eco_connect $flop D $stall_next
eco_connect $flop Q $stall
eco_clock $flop clk 7
eco_scan_insert $flop $::env(ECO_START_CHAINS) $::env(ECO_CHAINS)

# ------------------------------------------------------------------------------
# Read data
# ------------------------------------------------------------------------------

# ID 0x5442_4602: bit 0 no longer follows address 0, bit 1 does
eco_connect_existing _24997_ C1 $low
set not_address_0 [eco_new_net eco_not_address_0]
set read_1        [eco_new_net eco_read_value_1]
eco_connect $address_inv A $address_0
eco_connect $address_inv Y $not_address_0
eco_connect $read_1_nand A $read_bit_1_low
eco_connect $read_1_nand B $not_address_0
eco_connect $read_1_nand Y $read_1
eco_connect_existing {u_reg_port.read_data_q[1]$_DFF_P_} D $read_1

# STATUS bit 3 is STALL
set read_3 [eco_new_net eco_read_value_3]
eco_connect $read_3_mux A0 $read_bit_3
eco_connect $read_3_mux A1 $stall
eco_connect $read_3_mux S $address_2
eco_connect $read_3_mux X $read_3
eco_connect_existing {u_reg_port.read_data_q[3]$_DFF_P_} D $read_3

eco_report_edits

eco_write_edit
