# ------------------------------------------------------------------------------
# thrift_bf_h64.limits.toml  Sign-off limits of the deep-history derivative
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 58000    # ceiling: twice an estimate of 29,000 cells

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

# Frame of 128 beams within the 1,175 cycles of one stave sample at 100 kS/s
[[goal]]
figure = "bench_frame_cycles"
max    = 1175

# Eight 1024x16 SRAMs
[[goal]]
figure = "macro_area_um2"
min    = 637000

# Frames window: release 2.1's 40.119 mW plus the 1024x16 accesses (reads
# 26.49 against 19.57 pJ, writes 32.92 against 23.47 pJ: +6.49 mW), with 5%
# more
[[goal]]
figure = "power_mw"
max    = 48.9

# Outline frozen from the first routed standard-cell area (631,698 um2) at
# 46% utilization of the free area: 2,074.56 x 1,296.54 um bounding box; it
# never grows
[[goal]]
figure = "die_area_um2"
max    = 2689751
