# ============================================================================
# hssync_common.sdc                 Clocks, port budgets and crossings
# ============================================================================

# The including file sets hssync_mode to func or shift before sourcing this.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$hssync_mode eq "shift"} {
    set core_period   40.0
    set sample_period 40.0
    set ring_period   40.0
} else {
    set core_period   8.333
    set sample_period 40.0
    set ring_period   50.0
}

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_ring   -period $ring_period   [get_ports clk_ring]

foreach clock {clk_core clk_sample clk_ring} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold  0.05 [get_clocks $clock]
}

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set clock_ports  [get_ports {clk_core clk_sample clk_ring}]
set reset_ports  [get_ports {core_rst_n sample_rst_n ring_rst_n}]
set sample_ports [get_ports sample_data*]
set eq_inputs    [get_ports {eq_corr_*}]
set eq_outputs   [get_ports {eq_sym_*}]
set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set test_ports   [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [concat $clock_ports $reset_ports]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
    [concat $sample_ports $eq_inputs $ring_inputs $test_ports [get_ports scan_in*]]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# clk_sample: sample bus, west edge
# ----------------------------------------------------------------------------

if {$hssync_mode eq "shift"} {
    set sample_in_max [expr {0.5 * $sample_period}]
} else {
    set sample_in_max 18.0
}
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max $sample_in_max $sample_ports
set_input_delay {*}$outside -min 0.0            $sample_ports

# ----------------------------------------------------------------------------
# clk_core: equalizer port, east edge
# ----------------------------------------------------------------------------

# Budgets round up to the picosecond, so 65% of 8.333 ns is held as 5.417 ns.
if {$hssync_mode eq "shift"} {
    set eq_fraction 0.50
} else {
    set eq_fraction 0.65
}
set eq_budget [expr {ceil($eq_fraction * $core_period * 1000.0) / 1000.0}]
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $eq_budget $eq_inputs
set_input_delay  {*}$outside -min 0.0        $eq_inputs
set_output_delay {*}$outside -max $eq_budget $eq_outputs
set_output_delay {*}$outside -min 0.0        $eq_outputs

# ----------------------------------------------------------------------------
# clk_ring: register ring, north edge
# ----------------------------------------------------------------------------

if {$hssync_mode eq "shift"} {
    set ring_budget [expr {0.5 * $ring_period}]
} else {
    set ring_budget 25.0
}
set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max $ring_budget $ring_inputs
set_input_delay  {*}$outside -min 0.0          $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0.0          $ring_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The last three chains shift on clk_sample, clk_sample and clk_ring, every
# other chain on clk_core: 9 of 12 in hssync, 13 of 16 in hssync8.
set chains [llength [get_ports scan_in*]]
set chain_clocks [concat [lrepeat [expr {$chains - 3}] clk_core] clk_sample clk_sample clk_ring]
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock   [lindex $chain_clocks $chain]
    set budget  [expr {ceil(0.5 * [get_property [get_clocks $clock] period] * 1000.0) / 1000.0}]
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# scan_en and test_mode are static in both modes and held by case analysis.
# Their budget is taken against the fastest clock.
set budget  [expr {ceil(0.5 * $core_period * 1000.0) / 1000.0}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $budget $test_ports
set_input_delay {*}$outside -min 0.0     $test_ports

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset port is asserted asynchronously and released through its own
# synchronizer, so only a bound on the wire to the synchronizers and, with
# test_mode set, to the bypassed reset pins is kept. The bound is one core
# period and carries no hold check. The zero input delays only name the
# domain of each port, so that none is left without a clock.
foreach {port clock} {core_rst_n clk_core sample_rst_n clk_sample ring_rst_n clk_ring} {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $port]
}
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Sample FIFO write pointers (Gray code through sync_bit) and the sample
# reset status enter clk_core. The bound of one core period keeps the Gray
# bits within one capture cycle of each other, and the two-stage
# synchronizers make hold meaningless on these paths.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# FIFO read pointers (Gray code through sync_bit) return to clk_sample.
# Same bound and reason as the write pointers.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# Configuration request toggle and its held address and data enter clk_core.
# The held word is captured only after the toggle has passed two stages, so
# one core period bounds the skew between toggle and word.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Acknowledge toggle and held read data return to clk_ring under the same
# qualified handshake.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
