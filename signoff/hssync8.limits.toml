# ============================================================================
# hssync8.limits.toml       Huangshan-SYNC eight-channel specification limits
# ============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the 66,000-cell estimate of two engines
cells = 132000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_sample"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ----------------------------------------------------------------------------
# Clocks, scan shift at 25 MHz
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Clock and reset pins, both modes
# ----------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_core", "clk_sample", "clk_ring", "core_rst_n", "sample_rst_n", "ring_rst_n"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------------------

# Sample bus, west edge, 45% of the 40 ns sample period
[[timing.port]]
name     = ["sample_data*"]
modes    = ["func"]
input_ns = [0.0, 18.0]
driver   = "sg13g2_buf_4"

# Equalizer port, east edge, 65% of the core period each way (5.4 ns)
[[timing.port]]
name       = ["eq_*"]
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "sg13g2_buf_4"
load_ff    = 20

# Register ring, north edge, 25 ns each way
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Test ports while functional
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Ports, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Lowest of the eight channels' symbol rates in the workload run, ksymbol/s
[[goal]]
figure = "bench_channel_ksym_s"
min    = 10750

# ----------------------------------------------------------------------------
# Outline of two engines
# ----------------------------------------------------------------------------

# Die from 53% starting utilization of two engines' cells and eight SRAMs at
# about 1.5:1, with the released margins (about 2,328 x 1,562 um), and 2%
# above for the estimate
[[goal]]
figure = "die_area_um2"
max    = 3710000

# Core rectangle about 1.5:1
[[goal]]
figure = "core_aspect"
value  = "core_width_um / core_height_um"
min    = 1.45
max    = 1.55
