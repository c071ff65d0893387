# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of thrift_bf with gatesyn
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Run settings
# ------------------------------------------------------------------------------

array set run {lanes 8 sram {} out build/synth threads 4 units 0 margins {}}
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    if {![info exists run($key)]} { error "synth.tcl: unknown setting $key" }
    set run($key) $value
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} { error "synth.tcl: no RTL files given" }
if {$run(sram) eq ""} { error "synth.tcl: no SRAM macro given (sram=NAME)" }
file mkdir $run(out)
set_thread_count $run(threads)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/$run(sram)_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$run(sram).lef

# The platform's dont-use list, less sg13g2_slgcp_1, which clock_gate instantiates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay, so
# that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Room beyond the constraints' derate for the scan flip-flops and the layout
set_layout_estimate -figures {derate 0.05}

# Unit borders stay only in the run that counts cells by unit. reg_port is left
# flat there, because the constraints name its registers by their flat names.
if {$run(units)} {
  set_keep_hierarchy {
    reset_sync stave_writer beam_sequencer stave_crossbar delay_bank beam_lane
    beam_adder beam_fifo
  }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top thrift_bf -parameter LANES=$run(lanes) {*}$sources
read_sdc -read_dir /opt/signoff constraints/thrift_bf_func.sdc

# Margins of a level beyond its constraints, where synthesis must leave room
# for what a part loses in layout
if {$run(margins) ne ""} {
  source $run(margins)
}

# Instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $run(out)/stages

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results > $run(out)/results.rpt
report_design_area > $run(out)/area.rpt
report_cell_usage > $run(out)/cells.rpt
report_estimate -path_count 4 > $run(out)/estimate.rpt
report_checks -path_count 20 -format end > $run(out)/timing_ends.rpt
report_checks -path_count 10 > $run(out)/timing.rpt
report_check_types > $run(out)/design_rules.rpt
write_netlist $run(out)/thrift_bf.v
