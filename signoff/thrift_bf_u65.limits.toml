# ------------------------------------------------------------------------------
# thrift_bf_u65.limits.toml  Sign-off limits of the compact derivative
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000    # ceiling: twice the planned 30,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.51

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Stave stream, 35% of clk
[[timing.port]]
name      = ["stave_*"]
modes     = ["func"]
input_ns  = [0.0, 2.98]
output_ns = [0.0, 2.98]

# Beam stream, 50% of clk
[[timing.port]]
name      = ["beam_*"]
modes     = ["func"]
input_ns  = [0.0, 4.26]
output_ns = [0.0, 4.26]
load_ff   = 20

# Register port, 45% of reg_clk
[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan chains, 40% of the shift clock
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Frame of 128 beams within one stave sample
[[goal]]
figure = "bench_frame_cycles"
max    = 2350

# Eight 512x16 SRAMs
[[goal]]
figure = "macro_area_um2"
min    = 362000

# Release 2.1's outline less 20%: 0.8 x 2,311,956 um2
[[goal]]
figure = "die_area_um2"
max    = 1849564

# Frames window: at most release 2.1's goal
[[goal]]
figure = "power_mw"
max    = 40.31
