# ------------------------------------------------------------------------------
# thrift_bf.toml  Sign-off configuration of the Thrift-BF block
# ------------------------------------------------------------------------------

include = "signoff/thrift_bf.limits.toml"
design  = "design.json"

# The layout folder can name another build of the same netlist, such as a
# rebuilt release, for a measurement beside this one (-D layout=FOLDER).
[vars]
layout = "build/flow/results"

[files]
synth = "build/synth/thrift_bf.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/thrift_bf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/thrift_bf_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power is averaged over the six frames of the workload run: from 20,860 ns,
# after the handshake of the last of its 64 coefficient writes has ended
# (acknowledge low at 20,853 ns) and before the first stave beat
# (20,870.775 ns), to the end of the run. The window was fixed before the
# changes of release 2.0.
[power]
from_ns = 20860

# Release 2.0 must take at least 10% less power in this window than release
# 1.1, measured at 40.817 mW in run pw-1 (its final DEF rebuilt from its
# commit): at most 0.9 x 40.817 mW.
[[goal]]
figure = "power_mw"
max    = 36.73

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

# The STATUS read takes the sequencer's frame state itself again, as release
# 1.0 did. The bench's status_reset test must catch it.
[[fault]]
patch = "tests/faults/busy_raw_state.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Lane gate bench
# ------------------------------------------------------------------------------

# The bench with a monitor bound into each lane that holds the stage gates to
# one load a tap. A gate that opens more often changes no output, so the
# bench alone does not see it.
[[extra_bench]]
top       = "thrift_bf_tb"
files     = ["tb/thrift_bf_tb.sv", "tests/lane_gates/lane_gate_monitor.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=vectors", "+test=backpressure", "+test=random +seed=1"]
