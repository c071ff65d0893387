# ------------------------------------------------------------------------------
# thrift_bf_h64.toml  Sign-off configuration of the deep-history derivative
# ------------------------------------------------------------------------------

# The derivative is release 2.1's function with 64 samples of history in
# eight 1024x16 SRAMs. Its design files are the copy that make h64-source
# writes (release 2.1's patches with the derivative's patches over them), and
# its layout comes from the flow's h64 variant in an outline of its own.
include = "signoff/thrift_bf_h64.limits.toml"
name    = "thrift_bf_h64"
design  = "build/h64/design.json"

[files]
synth = "build/h64/src/build/synth/thrift_bf.v"
def   = "build/h64/flow/results/final.def"
gds   = "build/h64/flow/results/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/h64/src/constraints/thrift_bf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/h64/src/constraints/thrift_bf_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power is averaged over the six frames of the workload run, by release
# 2.0's rule: from 25,240 ns, after the handshake of the last of its 64
# coefficient writes has ended (acknowledge low at 25,233 ns) and before the
# first stave beat (25,253.425 ns), to the end of the run. The bank clear of
# 1,024 cycles opens it 4,380 ns later than release 2.1's. The window was
# fixed on the derivative's RTL before any layout.
[power]
from_ns = 25240

# ------------------------------------------------------------------------------
# Targets of the derivative
# ------------------------------------------------------------------------------

# The frame stays exactly 16 + 1,024 + 8 cycles
[[goal]]
figure = "bench_frame_cycles"
min    = 1048
max    = 1048

# The flow's hold margin
[[goal]]
figure = "hold_slack_ns"
min    = 0.1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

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
names  = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds write data above bit 21, and the specification has the port ignore those bits"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

[[retimed]]
registers = ["u_beam_sequencer.lane_address", "u_beam_sequencer.address_row"]
reason    = "synthesis gives each lane its own copy of the row bit and names the address flops as one bus, so they do not pair by name with the RTL's 72 address flops and one row flop; the project's equivalence run proves the synthesized netlist equal to the RTL"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Release 2.1's faults, written again on the derivative's register port and
# planted in its copy

# The STATUS read takes the sequencer's frame state itself again, as release
# 1.0 did. The bench's status_reset test must catch it.
[[fault]]
patch = "h64/faults/busy_raw_state.patch"
fails = "bench"

# STALL is never set. The runs that read STATUS after sets back to back
# expect it set.
[[fault]]
patch = "h64/faults/stall_set_dropped.patch"
fails = "bench"

# STALL is cleared by the compute reset between clk edges. The status_reset
# test reads STATUS across rst_n with STALL set.
[[fault]]
patch = "h64/faults/stall_async_clear.patch"
fails = "bench:run/test=rst_reset,status_reset"

# ID reads release 2.1's identifier, which every run checks at its start
[[fault]]
patch = "h64/faults/id_old_value.patch"
fails = "bench"

# The range rule of release 2.1: d = 31 with f > 0 is refused and d = 63
# with f > 0 is taken
[[fault]]
patch = "h64/faults/range_old_limit.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Lane gate bench
# ------------------------------------------------------------------------------

# The bench with a monitor bound into each lane that holds the stage gates to
# one load a tap
[[extra_bench]]
top       = "thrift_bf_tb"
files     = ["build/h64/src/tb/thrift_bf_tb.sv", "build/h64/src/tests/lane_gates/lane_gate_monitor.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=vectors", "+test=backpressure", "+test=random +seed=1"]
