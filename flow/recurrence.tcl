# ============================================================================
# recurrence.tcl                     Registers of the carrier recurrence
# ============================================================================

# The four carrier stages and the per-channel loop state. The frequency
# history, its sums and settle counts are fed from push_entry through a
# register and stay outside, and so do c3_oldest and c3_settle, the C3 copies
# of the history that only return to it through push_oldest and push_settle.
set ::recurrence_prefix u_engine0.u_carrier
set ::recurrence_patterns {}
foreach pattern {
    c1_* c2_* derotated_* c3_*
    g_channel*.phase_reg* g_channel*.frequency_reg* g_channel*.tracking_reg*
    g_channel*.lock_reg* g_channel*.loss_reg* g_channel*.recent_reg*
    g_channel*.older_reg* g_channel*.level_reg* g_channel*.count_reg*
    g_channel*.carrier_seeded_reg* g_channel*.timing_seeded_reg*
    g_channel*.u_gate_context.*
} {
    lappend ::recurrence_patterns $::recurrence_prefix.$pattern
}

proc sequential {master} {
    regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]
}

proc recurrence_register {inst} {
    if {![sequential [$inst getMaster]]} { return 0 }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $::recurrence_prefix.c3_oldest* $name] || [string match $::recurrence_prefix.c3_settle\[* $name]} {
        return 0
    }
    foreach pattern $::recurrence_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
