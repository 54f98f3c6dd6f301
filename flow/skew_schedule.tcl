# ============================================================================
# skew_schedule.tcl                  Scheduled clock offsets on clk_core
# ============================================================================

# An offset is the clock arrival at a group's pins less the mean arrival at
# the other clk_core registers, positive when late. Offsets are built from
# clock cells, whose delay scales with the corner, so each group has a target
# at each corner and is held within the tolerance at that corner.

set ::skew_clock     clk_core
set ::skew_tolerance 0.150

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# SRAM clock pins are early for the macro access and the wire to the read
# registers. Carrier C2 output registers are late, since the complex
# multiply is the long stage of the recurrence. Their paths into C3 lose
# the same time, so the late target is bounded by the C3 slack. At 0.50 ns
# C3 held the worst path after the tree, and at 0.30 ns it no longer did.
# The timing loop's detector product (stage T1) multiplies the C2 output, so
# its registers take the same offset: the multiply then keeps the whole
# period, and stage T2 behind it, with over 2 ns of slack in D8, gives up the
# 0.25 ns. Left in the base, an early product register took the tree's skew
# on top of the C2 offset (D8: captured 0.31 ns before the mean, +0.215 ns).
#   group         sinks        instances                  slow    fast
set ::skew_groups {
    sram_clock    macro        *                          -1.00   -0.52
    carrier_c2    register     *.u_carrier.derotated_*     0.25    0.13
    timing_t1     register     *.u_timing.t1_product*      0.25    0.13
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Clock pins of the clock's sinks of one kind whose instance matches.
proc skew_group_pins {kind pattern} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $::skew_clock]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match $pattern [$inst getName]]} continue
        if {[[$inst getMaster] isBlock] == ($kind eq "macro")} { lappend pins $pin }
    }
    return $pins
}

# Clock pins of every register of the clock outside the groups.
proc skew_base_pins {} {
    set grouped {}
    foreach {group kind pattern slow fast} $::skew_groups {
        foreach pin [skew_group_pins $kind $pattern] { dict set grouped [get_full_name $pin] 1 }
    }
    set pins {}
    foreach pin [skew_group_pins register *] {
        if {![dict exists $grouped [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}

# Rising clock arrival at a pin in ns, midway between early and late.
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
            if {$scene eq $corner && $clock eq $::skew_clock} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { error "no propagated $::skew_clock arrival at [get_full_name $pin] ($corner)" }
    return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean_arrival {pins corner} {
    if {![llength $pins]} { error "no pins to average at $corner" }
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
    return [expr {$sum / [llength $pins]}]
}
