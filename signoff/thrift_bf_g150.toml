# ------------------------------------------------------------------------------
# thrift_bf_g150.toml  Sign-off configuration of the 150 MHz grade
# ------------------------------------------------------------------------------

# The grade is release 2.1 at clk 6.667 ns, in release 2.1's outline with its
# pins. Its design files are the copy that make g150-source writes (release
# 2.1's patches with the grade's design description and constraints laid
# over them), and its layout comes from the flow's g150 variant.
include = "signoff/thrift_bf_g150.limits.toml"
name    = "thrift_bf_g150"
design  = "build/g150/design.json"

[files]
synth = "build/g150/src/build/synth/thrift_bf.v"
def   = "build/g150/flow/results/final.def"
gds   = "build/g150/flow/results/final.gds"

# ------------------------------------------------------------------------------
# Frozen against release 2.1
# ------------------------------------------------------------------------------

# A fresh layout in release 2.1's outline: the pins keep their shapes and
# order, with no exception, and nothing else is kept.
[frozen]
start  = "build/eco/flow/results/final.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = "a chip takes the grade in place of release 2.1's abstract, so the outline and every pin stay"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/g150/src/constraints/thrift_bf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/g150/src/constraints/thrift_bf_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power is averaged over the six frames of the workload run at 6.667 ns, by
# release 2.0's rule: from 19,260 ns, after the handshake of the last of its
# 64 coefficient writes has ended (acknowledge low at 19,253 ns) and before
# the first stave beat (19,270.963 ns), to the end of the run. The window was
# fixed on release 2.1's RTL, before any change of the grade.
[power]
from_ns = 19260

# ------------------------------------------------------------------------------
# Targets of the grade
# ------------------------------------------------------------------------------

# At most 5% more energy per cycle than release 2.1: 40.119 mW x 8.51/6.667
# x 1.05
[[goal]]
figure = "power_mw"
max    = 53.7

# The frame stays exactly 16 + 1,024 + 8 cycles
[[goal]]
figure = "bench_frame_cycles"
min    = 1048
max    = 1048

# The flow's hold margin
[[goal]]
figure = "hold_slack_ns"
min    = 0.1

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
input_ns  = [0.0, 2.667]
output_ns = [0.0, 2.667]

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

# Release 2.1's faults, planted in the grade's copy (make g150-source writes
# them from eco/faults with the copy's paths)

# The STATUS read takes the sequencer's frame state itself again, as release
# 1.0 did. The bench's status_reset test must catch it.
[[fault]]
patch = "build/g150/faults/busy_raw_state.patch"
fails = "bench"

# STALL is never set. The runs that read STATUS after sets back to back
# expect it set, the registers run among them.
[[fault]]
patch = "build/g150/faults/stall_set_dropped.patch"
fails = "bench"

# STALL is cleared by the compute reset between clk edges. The
# status_reset test reads STATUS across rst_n with STALL set and finds it
# cleared while FRAMING and COEF_RANGE still read set. The project's reset
# edge check (make -C build/g150/src reset-edge, P4) also catches it, as a
# change of the STALL read value between clk edges, but it is not a check
# of this sign-off.
[[fault]]
patch = "build/g150/faults/stall_async_clear.patch"
fails = "bench:run/test=rst_reset,status_reset,period_ns=6.667"

# ID reads the identifier of release 2.0, which every run checks at its
# start
[[fault]]
patch = "build/g150/faults/id_old_value.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Lane gate bench
# ------------------------------------------------------------------------------

# The bench with a monitor bound into each lane that holds the stage gates to
# one load a tap. A gate that opens more often changes no output, so the
# bench alone does not see it.
[[extra_bench]]
top       = "thrift_bf_tb"
files     = ["build/g150/src/tb/thrift_bf_tb.sv", "build/g150/src/tests/lane_gates/lane_gate_monitor.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=vectors +period_ns=6.667", "+test=backpressure +period_ns=6.667", "+test=random +seed=1 +period_ns=6.667"]
