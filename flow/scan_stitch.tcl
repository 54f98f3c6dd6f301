# ============================================================================
# scan_stitch.tcl                    Stitch the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One chain for each scan_in port. The last three shift on clk_sample,
# clk_sample and clk_ring, the others on clk_core (9 of 12 in hssync, 13 of
# 16 in hssync8).
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr chain_count }
}
set chain_clocks  [list clk_core [expr {$chain_count - 3}] clk_sample 2 clk_ring 1]
set chain_limit   1000
set stripe_height [expr {20 * $dbu}]

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# The clock net is traced back through clock gates and buffers to its port.
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Driver of a net, through the buffers that timing-driven placement adds:
# a port name, an instance, or nothing.
proc driver_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [list cell $driver] }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set domain [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_clocks $port]} {
        utl::error FLW 911 "scan flip-flop [$inst getName] is clocked from '$port', not a chain clock"
    }
    dict set domain [$inst getName] $port
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes its D from another clock domain or from another
# domain's reset port, or holds a constant and is reset straight from a port
# (reset synchronizer), and drives exactly one flop of its own domain. It is kept in front of that flop, so that no
# chain ends on it and its output feeds only its own second stage. Held
# words captured across a qualified handshake drive more and stay single.
set follower [dict create]
dict for {name port} $domain {
    set inst [$block findInst $name]
    lassign [driver_of [[$inst findITerm D] getNet]] kind source
    set first 0
    if {$kind eq "cell" && [dict exists $domain [$source getName]]} {
        set first [expr {[dict get $domain [$source getName]] ne $port}]
    } elseif {$kind eq "cell" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
        set first [expr {[lindex [driver_of [[$inst findITerm RESET_B] getNet]] 0] eq "port"}]
    } elseif {$kind eq "port" && [regexp {^(.*)_rst_n$} $source -> reset_domain]} {
        set first [expr {"clk_$reset_domain" ne $port}]
    }
    if {!$first} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain [[$iterm getInst] getName]]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {[llength $loads] == 1 && [dict get $domain [lindex $loads 0]] eq $port} {
        dict set follower $name [lindex $loads 0]
    }
}
utl::report "Scan: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# ----------------------------------------------------------------------------
# Units in placement order
# ----------------------------------------------------------------------------

# A unit is a lone flop or a first stage with its second stage. Units are
# cut into vertical slices of equal flop count, one per chain, and ordered
# along horizontal stripes, alternating direction, within each slice.
set seconds [dict values $follower]
set units [dict create]
dict for {name port} $domain {
    if {$name in $seconds} continue
    set members [list $name]
    if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
    set location [[$block findInst $name] getLocation]
    dict lappend units $port [list [lindex $location 0] [lindex $location 1] $members]
}

set chains {}
dict for {clock count} $chain_clocks {
    set sorted [lsort -integer -index 0 [dict get $units $clock]]
    set total  [llength [concat {*}[lmap unit $sorted {lindex $unit 2}]]]
    set taken  0
    array unset slice_units
    foreach unit $sorted {
        lappend slice_units([expr {min($count - 1, $taken * $count / $total)}]) $unit
        incr taken [llength [lindex $unit 2]]
    }
    for {set slice 0} {$slice < $count} {incr slice} {
        set ordered {}
        foreach unit $slice_units($slice) {
            lassign $unit x y members
            set stripe [expr {$y / $stripe_height}]
            set key [expr {$stripe % 2 ? -$x : $x}]
            lappend ordered [list $stripe $key $members]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        set flops [concat {*}[lmap unit $ordered {lindex $unit 2}]]
        # An over-long chain is stitched anyway and reported, so that the
        # placement can still be judged; scripts/check_floorplan.tcl fails it.
        if {[llength $flops] > $chain_limit} {
            utl::warn FLW 913 "a $clock chain holds [llength $flops] flip-flops, over $chain_limit"
        }
        lappend chains [list $clock $flops]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set index 0
foreach chain $chains {
    lassign $chain clock flops

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        set scd  [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The scan output was tied low in the RTL. Its tie cell goes with the
    # old net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        lassign [driver_of $old] kind tie
        if {$kind eq "cell" && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
    }
    utl::report [format "Scan: chain %2d on %-10s %4d flip-flops, %s to %s" $index $clock \
        [llength $flops] [lindex $flops 0] [lindex $flops end]]
    incr index
}
