# ============================================================================
# pins.tcl                           Pin regions by interface and edge
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  $::env(HSSYNC_MACRO_HALO)

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Macro rows, band between them and west strip
# ----------------------------------------------------------------------------

set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend south [list [$box xMin] [$box xMax] [$box yMax]]
    } else {
        lappend north [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set south [lsort -integer -index 0 $south]
set north [lsort -integer -index 0 $north]

set band_low  [expr {[microns [tcl::mathfunc::max {*}[lmap row $south {lindex $row 2}]]] + $halo}]
set band_high [expr {[microns [tcl::mathfunc::min {*}[lmap row $north {lindex $row 2}]]] - $halo}]
set band_mid  [expr {($band_low + $band_high) / 2.0}]
set strip_south [expr {[microns [lindex $south 0 0]] - $halo}]
set strip_north [expr {[microns [lindex $north 0 0]] - $halo}]

# The clock enters through the channel of the south row nearest the centroid
# of the clk_core sinks, as global placement has left them.
set sum 0.0
set sinks 0
foreach iterm [[$block findNet clk_core] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr sinks
}
if {!$sinks} { utl::error FLW 904 "pins: no placed clk_core sink" }
set centroid [microns [expr {$sum / $sinks}]]
set channel_low  ""
for {set gap 1} {$gap < [llength $south]} {incr gap} {
    set low  [microns [lindex $south [expr {$gap - 1}] 1]]
    set high [microns [lindex $south $gap 0]]
    if {$channel_low eq "" || abs(($low + $high) / 2.0 - $centroid) < abs(($channel_low + $channel_high) / 2.0 - $centroid)} {
        set channel_low  $low
        set channel_high $high
    }
}

# ----------------------------------------------------------------------------
# Pins by engine
# ----------------------------------------------------------------------------

proc port_names {pattern} {
    return [lmap port [get_ports $pattern] {get_name $port}]
}

# Bit k of a bus that carries both engines belongs to engine k / (width / 2).
proc engine_pins {pattern engine} {
    set pins {}
    foreach bus [lsort -unique [lmap bterm [get_ports $pattern] {regsub {\[\d+\]$} [get_name $bterm] {}}]] {
        set bits  [get_ports "$bus\[*\]"]
        set width [llength $bits]
        foreach bit $bits {
            regexp {\[(\d+)\]$} [get_name $bit] -> index
            if {$index / ($width / 2) == $engine} {
                lappend pins [get_name $bit]
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# West: sample bus, engine 0 below engine 1
# ----------------------------------------------------------------------------

set west_low  [microns [$core yMin]]
set west_high [microns [$core yMax]]
set west_mid  [expr {($west_low + $west_high) / 2.0}]
set_io_pin_constraint -region "left:$west_low-[expr {$west_mid - 10}]"  -pin_names [engine_pins sample_data* 0]
set_io_pin_constraint -region "left:[expr {$west_mid + 10}]-$west_high" -pin_names [engine_pins sample_data* 1]
set_io_pin_constraint -region "left:[expr {$west_mid - 10}]-[expr {$west_mid + 10}]" \
    -pin_names {clk_sample sample_rst_n}

# ----------------------------------------------------------------------------
# East: equalizer port between the macro rows
# ----------------------------------------------------------------------------

set_io_pin_constraint -region "right:$band_low-$band_mid"  -pin_names [engine_pins eq_* 0]
set_io_pin_constraint -region "right:$band_mid-$band_high" -pin_names [engine_pins eq_* 1]

# ----------------------------------------------------------------------------
# North: register ring above the west strip
# ----------------------------------------------------------------------------

set_io_pin_constraint -region "top:[microns [$core xMin]]-$strip_north" \
    -pin_names [concat [port_names ring_*] clk_ring ring_rst_n]

# ----------------------------------------------------------------------------
# South: core clock through the macro channel, test ports below the strip
# ----------------------------------------------------------------------------

set_io_pin_constraint -region "bottom:$channel_low-$channel_high" -pin_names {clk_core core_rst_n}
set_io_pin_constraint -region "bottom:[microns [$core xMin]]-$strip_south" \
    -pin_names [concat [port_names scan_*] test_mode]

utl::report [format "Pins: band %.1f to %.1f um, west strip to %.1f um, clock channel %.1f to %.1f um, sink centroid at x = %.1f um" \
    $band_low $band_high $strip_south $channel_low $channel_high $centroid]
