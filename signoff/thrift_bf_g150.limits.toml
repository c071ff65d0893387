# ------------------------------------------------------------------------------
# thrift_bf_g150.limits.toml  Sign-off limits of the 150 MHz speed grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000    # ceiling: twice the grade's estimate of 30,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.667

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Compute clock at 150 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.200]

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
input_ns  = [0.0, 2.333]
output_ns = [0.0, 2.333]

# Beam stream, 50% of clk
[[timing.port]]
name      = ["beam_*"]
modes     = ["func"]
input_ns  = [0.0, 3.333]
output_ns = [0.0, 3.333]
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

# Frame of 128 beams within the 2,350 cycles of one stave sample
[[goal]]
figure = "bench_frame_cycles"
max    = 2350

# Eight 512x16 SRAMs
[[goal]]
figure = "macro_area_um2"
min    = 362000

# Outline of release 2.1: 1,923.36 x 1,202.04 um bounding box; it never grows
[[goal]]
figure = "die_area_um2"
max    = 2311956
