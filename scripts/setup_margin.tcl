# ============================================================================
# setup_margin.tcl                   End points below a setup target
# ============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "setup_margin: $name is not set"
        exit 1
    }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

set target  [need MARGIN_TARGET]
set source  [need MARGIN_PARASITICS]
set report  [need MARGIN_REPORT]
set worst   [expr {[info exists ::env(MARGIN_PATHS)] ? $::env(MARGIN_PATHS) : 10}]
set sram    RM_IHPSG13_1P_512x32_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

set database [need MARGIN_DB]
if {![file readable $database]} {
    puts "setup_margin: no database $database"
    exit 1
}
read_db $database

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE)   slow
set ideal [expr {[info exists ::env(MARGIN_CLOCKS)] && $::env(MARGIN_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints hssync_func.sdc]
# Clocks stay ideal before the clock tree is built.
if {!$ideal} { set_propagated_clock [all_clocks] }

# Placement parasitics for the placed stages, global-route parasitics from
# the stage's own guides, and extracted ones from a SPEF.
switch -glob -- $source {
    placement {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
    }
    global_routing {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        set guides [need MARGIN_GUIDES]
        if {![file readable $guides]} {
            puts "setup_margin: no guides $guides"
            exit 1
        }
        read_guides $guides
        estimate_parasitics -global_routing
    }
    *.spef {
        if {![file readable $source]} {
            puts "setup_margin: no parasitics $source"
            exit 1
        }
        read_spef $source
    }
    default {
        puts "setup_margin: unknown parasitics $source"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
set total 0.0
set units [dict create]
set rows {}
foreach end $ends {
    set slack [get_property $end slack]
    set pin   [get_full_name [get_property $end endpoint]]
    set total [expr {$total + $target - $slack}]
    # A unit is named below the block and, in an engine, one level further
    # down. In hssync8 the block is u_hssync and engine 1 is g_engine1.u_engine1.
    regexp {^(u_hssync\.)?(.*)$} $pin -> top name
    set parts [split $name .]
    set depth 1
    if {[lindex $parts 0] eq "u_engine0"} { set depth 2 }
    if {[regexp {^g_engine\d+$} [lindex $parts 0]]} { set depth 3 }
    set unit  [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[regexp {^((g_engine\d+\.)?u_engine\d+\.)?(g_\w+)\[} $unit]} { set unit [regsub {\[\d+\]} $unit {[*]}] }
    dict incr units $top$unit
    lappend rows [list $slack $pin [get_full_name [get_property $end startpoint]]]
}
set rows [lsort -real -index 0 $rows]
if {![llength $rows]} {
    set wns none
} else {
    set wns [format %.4f [lindex $rows 0 0]]
}

set out [open $report w]
puts $out "database     $database"
puts $out "parasitics   $source"
puts $out [format "target       %+.3f ns" $target]
puts $out "worst slack  $wns"
puts $out [format "below target %d end points, %.3f ns in all" [llength $rows] $total]
puts $out ""
puts $out "End points below target by unit"
dict for {unit count} $units {
    puts $out [format "  %-40s %5d" $unit $count]
}
puts $out ""
puts $out "Worst end points"
foreach row [lrange $rows 0 [expr {$worst - 1}]] {
    lassign $row slack pin start
    puts $out [format "  %+.4f  %-70s from %s" $slack $pin $start]
}

# ----------------------------------------------------------------------------
# Clock paths of the worst end points
# ----------------------------------------------------------------------------

# The expanded report lists the launch and the capture clock path pin by pin.
# Their common pins end at the last shared buffer, whose arrival is the
# shared clock path.
if {!$ideal} {
    puts $out ""
    puts $out "Clock paths of the worst end points (ns: launch, capture, shared, credit)"
}
foreach row [lrange $rows 0 [expr {$ideal ? -1 : $worst - 1}]] {
    lassign $row slack pin start
    set scratch $report.path
    report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -digits 4 > $scratch
    set file [open $scratch]
    set text [read $file]
    close $file
    file delete $scratch
    set launch_inst  [file dirname $start]
    set capture_inst [file dirname $pin]
    set section launch
    set launch {}
    set capture {}
    set credit 0.0
    foreach line [split $text \n] {
        if {[regexp {clock reconvergence pessimism} $line]} {
            regexp {^\s*(-?[0-9.]+)\s+} $line -> credit
        }
        if {$section eq "data" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> delay edge]} {
            set section capture
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time name]} continue
        switch $section {
            launch {
                lappend launch [list $name $time]
                if {[file dirname $name] eq $launch_inst} { set section data }
            }
            capture {
                lappend capture [list $name $time]
                if {[file dirname $name] eq $capture_inst} { set section done }
            }
        }
    }
    if {![llength $launch] || $section ne "done"} {
        puts "setup_margin: no clock path in the report of $pin"
        puts $text
        exit 1
    }
    set shared ""
    set shared_time 0.0
    foreach a $launch b $capture {
        if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} break
        set shared [lindex $a 0]
        set shared_time [lindex $a 1]
    }
    set launch_arrival  [lindex $launch end 1]
    set capture_arrival [expr {[lindex $capture end 1] - $edge}]
    if {$shared eq ""} {
        set shared_text "none"
        set shared_time 0.0
    } else {
        set shared_text $shared
    }
    puts $out [format "  %+.4f  %-60s %.4f %.4f %.4f %.4f  shared to %s" $slack $pin \
        $launch_arrival $capture_arrival $shared_time $credit $shared_text]
}
close $out
puts "setup_margin: worst slack $wns, [llength $rows] end points below $target ns"
if {[info exists ::env(MARGIN_REQUIRE)] && $::env(MARGIN_REQUIRE) && [llength $rows]} {
    puts "setup_margin: FAIL, worst slack $wns ns is below the target of $target ns"
    exit 1
}
