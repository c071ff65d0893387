# ------------------------------------------------------------------------------
# thrift_bf_u65.toml  Sign-off configuration of the compact derivative
# ------------------------------------------------------------------------------

# The derivative is release 2.1 laid out again in an outline sized at 65%
# utilization. Its design files are the copy that make u65-source writes
# (release 2.1's patches, byte for byte release 2.1's copy), and its layout
# comes from the flow's u65 variant.
include = "signoff/thrift_bf_u65.limits.toml"
name    = "thrift_bf_u65"
design  = "build/u65/design.json"

[files]
synth = "build/u65/src/build/synth/thrift_bf.v"
def   = "build/u65/flow/results/final.def"
gds   = "build/u65/flow/results/final.gds"

# ------------------------------------------------------------------------------
# Frozen against release 2.1
# ------------------------------------------------------------------------------

# A new outline, so the pins take new places on shorter edges, but the ports
# and their order along each edge stay release 2.1's, with no exception.
[frozen]
start  = "build/eco/flow/results/final.def"
keep   = ["ports", "pin_order"]
reason = "a chip takes the derivative in place of release 2.1 under the same cell name, so every port and the pin order stay"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/u65/src/constraints/thrift_bf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/u65/src/constraints/thrift_bf_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Release 2.1's window: from 20,860 ns, after the last coefficient write's
# handshake, to the end of the workload run, which holds its six frames
[power]
from_ns = 20860

# ------------------------------------------------------------------------------
# Targets of the derivative
# ------------------------------------------------------------------------------

# Release 2.1's setup goal, so that the smaller outline gives no margin away
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.43

# The frame stays exactly 16 + 1,024 + 8 cycles
[[goal]]
figure = "bench_frame_cycles"
min    = 1048
max    = 1048

# The flow's hold margin
[[goal]]
figure = "hold_slack_ns"
min    = 0.1

# Outline frozen from the first routed standard-cell area (625,463.6 um2,
# run ut-1) at 65% utilization of the free area: 1,693.44 x 1,058.40 um
# bounding box; it never grows
[[goal]]
figure = "die_area_um2"
max    = 1792337

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ------------------------------------------------------------------------------

# Scan ports in functional mode: 40% of clk, as the scan ports' share of the
# shift clock
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 3.40]
output_ns = [0.0, 3.40]

# Functional ports in shift mode: each interface keeps its share of the period
[[timing.port]]
name      = ["stave_*"]
modes     = ["shift"]
input_ns  = [0.0, 14.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name      = ["beam_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q"]
reason = "register request level, reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.ack_level_q"]
reason = "acknowledge level, clk into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.address_q", "u_reg_port.write_q", "u_reg_port.data_q"]
reason = "held while the request is high; the copy into clk loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data_q"]
reason = "held while the acknowledge is high; reg_rdata loads on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the two reset synchronizers"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from reg_clk to clk"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds write data above bit 20, and the specification has the port ignore those bits"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

[[retimed]]
registers = ["u_beam_sequencer.lane_address", "u_beam_sequencer.address_row"]
reason    = "synthesis gives each lane its own copy of the row bit and names the 72 address flops as one bus, so they do not pair by name with the RTL's 64 address flops and one row flop; the project's equivalence run proves the synthesized netlist equal to the RTL"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Release 2.1's faults, planted in the derivative's copy (make u65-source
# writes them from eco/faults with the copy's paths)

# The STATUS read takes the sequencer's frame state itself again, as release
# 1.0 did. The bench's status_reset test must catch it.
[[fault]]
patch = "build/u65/faults/busy_raw_state.patch"
fails = "bench"

# STALL is never set. The runs that read STATUS after sets back to back
# expect it set, the registers run among them.
[[fault]]
patch = "build/u65/faults/stall_set_dropped.patch"
fails = "bench"

# STALL is cleared by the compute reset between clk edges. The
# status_reset test reads STATUS across rst_n with STALL set and finds it
# cleared while FRAMING and COEF_RANGE still read set. The project's reset
# edge check (make -C build/u65/src reset-edge, P4) also catches it, as a
# change of the STALL read value between clk edges, but it is not a check
# of this sign-off.
[[fault]]
patch = "build/u65/faults/stall_async_clear.patch"
fails = "bench:run/test=rst_reset,status_reset"

# ID reads the identifier of release 2.0, which every run checks at its
# start
[[fault]]
patch = "build/u65/faults/id_old_value.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Lane gate bench
# ------------------------------------------------------------------------------

# The bench with a monitor bound into each lane that holds the stage gates to
# one load a tap. A gate that opens more often changes no output, so the
# bench alone does not see it.
[[extra_bench]]
top       = "thrift_bf_tb"
files     = ["build/u65/src/tb/thrift_bf_tb.sv", "build/u65/src/tests/lane_gates/lane_gate_monitor.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=vectors", "+test=backpressure", "+test=random +seed=1"]
