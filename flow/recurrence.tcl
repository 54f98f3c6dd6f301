# ============================================================================
# recurrence.tcl                     Registers of the carrier recurrence
# ============================================================================

# The four carrier stages and the per-channel loop state. The frequency
# history, its sums and settle counts are fed from push_entry through a
# register and stay outside, and so do c3_oldest and c3_settle, the C3 copies
# of the history that only return to it through push_oldest and push_settle.
set ::recurrence_members {
    c1_* c2_* derotated_* c3_*
    g_channel*.phase_reg* g_channel*.frequency_reg* g_channel*.tracking_reg*
    g_channel*.lock_reg* g_channel*.loss_reg* g_channel*.recent_reg*
    g_channel*.older_reg* g_channel*.level_reg* g_channel*.count_reg*
    g_channel*.carrier_seeded_reg* g_channel*.timing_seeded_reg*
    g_channel*.u_gate_context.*
}

proc sequential {master} {
    regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]
}

# Each engine's carrier loop is one recurrence, engine 0 first. The prefixes
# are found from the instance names once a design is loaded.
proc recurrence_prefixes {} {
    if {[info exists ::recurrence_prefix_list]} { return $::recurrence_prefix_list }
    set prefixes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*u_engine(\d+)\.u_carrier)\.c1_} $name -> prefix engine]} {
            dict set prefixes $engine $prefix
        }
    }
    set ::recurrence_prefix_list {}
    foreach engine [lsort -integer [dict keys $prefixes]] {
        lappend ::recurrence_prefix_list [dict get $prefixes $engine]
    }
    return $::recurrence_prefix_list
}

# Index of the engine whose recurrence holds the register, or -1.
proc recurrence_engine {inst} {
    if {![sequential [$inst getMaster]]} { return -1 }
    set name [string map {\\ {}} [$inst getName]]
    set engine 0
    foreach prefix [recurrence_prefixes] {
        if {[string match $prefix.* $name]} {
            if {[string match $prefix.c3_oldest* $name] || [string match $prefix.c3_settle\[* $name]} {
                return -1
            }
            foreach pattern $::recurrence_members {
                if {[string match $prefix.$pattern $name]} { return $engine }
            }
            return -1
        }
        incr engine
    }
    return -1
}

proc recurrence_register {inst} {
    expr {[recurrence_engine $inst] >= 0}
}
