# ============================================================================
# recurrence_clock.tcl               Shared clock path of recurrence paths
# ============================================================================

# Reads SHARED_DB and SHARED_SDC, with sign-off's SPEF (SHARED_SPEF), the
# global-route estimate (SHARED_GUIDES) or the placement estimate, and
# writes the table to SHARED_REPORT and the paths beside it (.paths).

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "recurrence_clock: $name is not set"
        exit 1
    }
    return $::env($name)
}

set sram RM_IHPSG13_1P_512x32_c2_bm_bist
read_liberty [need FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty [need PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db [need SHARED_DB]
read_sdc [need SHARED_SDC]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SHARED_SPEF)]} {
    read_spef $::env(SHARED_SPEF)
    set parasitics "sign-off SPEF"
} elseif {[info exists ::env(SHARED_GUIDES)] && $::env(SHARED_GUIDES) ne ""} {
    read_guides $::env(SHARED_GUIDES)
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Recurrence registers
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow recurrence.tcl]
set block [ord::get_db_block]
set clock_pins {}
set data_pins {}
foreach inst [$block getInsts] {
    if {![recurrence_register $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        switch [[$iterm getMTerm] getName] {
            CLK           { lappend clock_pins [get_pins [$iterm getName]] }
            D - GATE      { lappend data_pins [get_pins [$iterm getName]] }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock paths of one setup path
# ----------------------------------------------------------------------------

# Launch and capture clock pins with their arrival, from the expanded report:
# the lines above the startpoint's clock pin, and those of the capture clock
# after the data arrival time.
proc clock_paths {text start end} {
    set launch {}
    set capture {}
    set side launch
    set crpr 0.0
    set slack ""
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            if {$side eq "launch_done"} { set side between }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
            set crpr $delay
            set side done
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} { set slack $value }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} continue
        switch $side {
            launch {
                lappend launch [list $pin $time]
                if {$pin eq $start} { set side launch_done }
            }
            between {
                set side capture
                lappend capture [list $pin $time]
            }
            capture {
                lappend capture [list $pin $time]
                if {$pin eq $end} { set side done }
            }
        }
    }
    return [list $launch $capture $crpr $slack]
}

proc report_path {start_pin end_pin} {
    sta::redirect_string_begin
    report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded -digits 3
    return [sta::redirect_string_end]
}

# Shared depth: arrival at the last pin both clock paths pass, and the
# number of cells above it.
proc shared {launch capture} {
    set depth 0.0
    set cells 0
    set last ""
    foreach a $launch c $capture {
        if {$a eq "" || $c eq "" || [lindex $a 0] ne [lindex $c 0]} break
        set last [lindex $a 0]
        set depth [lindex $a 1]
        if {[string match */X $last] || [string match */Y $last] || [string match */GCLK $last]} { incr cells }
    }
    return [list $depth $cells $last]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set report [need SHARED_REPORT]
set out [open $report w]
set paths_out [open $report.paths w]
puts $out "database    $::env(SHARED_DB)"
puts $out "parasitics  $parasitics, slow corner"
puts $out [format "recurrence  %d clock pins, %d data pins" [llength $clock_pins] [llength $data_pins]]
puts $out ""
puts $out [format "%-58s %-58s %8s %8s %8s %6s %8s  %s" startpoint endpoint slack shared launch cells crpr "branch point"]

proc measure {label froms end_pin} {
    set end_clock [get_full_name $end_pin]
    regsub {/[^/]+$} $end_clock /CLK end_clock
    set text [report_path $froms $end_pin]
    if {![regexp {Startpoint: (\S+)} $text -> start]} {
        puts $::out "$label: no path to [get_full_name $end_pin]"
        return
    }
    set start $start/CLK
    puts $::paths_out "=== $label"
    puts $::paths_out $text
    lassign [clock_paths $text $start $end_clock] launch capture crpr slack
    lassign [shared $launch $capture] depth cells last
    set launch_time [lindex $launch end 1]
    puts $::out [format "%-58s %-58s %8s %8.3f %8.3f %6d %8s  %s" \
        $start [get_full_name $end_pin] $slack $depth $launch_time $cells $crpr $last]
}

set ends [find_timing_paths -path_delay max -from $clock_pins -to $data_pins \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
# Path ends do not outlive the next search, so their end points are taken
# before any report.
set end_pins {}
foreach end $ends { lappend end_pins [$end pin] }
set index 0
foreach end_pin $end_pins {
    incr index
    measure "worst $index" $clock_pins $end_pin
}

# The two named paths of each engine's recurrence
puts $out ""
set prefixes [recurrence_prefixes]
foreach prefix $prefixes {
    set engine [expr {[llength $prefixes] > 1 ? "engine [lsearch -exact $prefixes $prefix]: " : ""}]
    foreach {label from to} {
        "c3_error[0] to frequency_reg[3]" *c3_error\\\[0\\\]* *frequency_reg\\\[3\\\]*
        "phase_reg[14] to c1_sine[7]"     *phase_reg\\\[14\\\]* *c1_sine\\\[7\\\]*
    } {
        set label $engine$label
        set froms {}
        foreach pin $clock_pins { if {[string match $prefix.$from [get_full_name $pin]]} { lappend froms $pin } }
        set tos {}
        foreach pin $data_pins { if {[string match $prefix.$to [get_full_name $pin]]} { lappend tos $pin } }
        if {![llength $froms] || ![llength $tos]} {
            puts $out "$label: no pins ([llength $froms] from, [llength $tos] to)"
            continue
        }
        set ends [find_timing_paths -path_delay max -from $froms -to $tos -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $out "$label: no path"
            continue
        }
        set end_pin [[lindex $ends 0] pin]
        measure $label $froms $end_pin
    }
}
close $paths_out
close $out
puts "recurrence_clock: report in $report"
