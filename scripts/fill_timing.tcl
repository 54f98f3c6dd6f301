# ============================================================================
# fill_timing.tcl        Timing with the metal fill as grounded conductors
# ============================================================================
#
# Sign-off's extraction reads the database, which holds no fill. This script
# adds the fill boxes of the filled GDS (written by flow/fill.py) to a copy of
# the database in memory, as special wires of one ground net, so that OpenRCX
# extracts each signal wire's capacitance to the fill beside, above and below
# it. A grounded conductor bounds floating fill from above, so the slack read
# here is a lower bound on the slack with the fill in place.
#
# Two steps, each in a session of its own:
#   FILL_STEP=extract  FILL_DB FILL_BOXES FILL_SPEF        writes the nominal SPEF
#   FILL_STEP=sta      FILL_DB FILL_SPEF FILL_MODE FILL_CORNER FILL_ROLE FILL_LIBS
#                      FILL_SDC FILL_REPORT                 times one mode and corner
#
# The cut resistances and the extraction rules are sign-off's; the corner's
# scale on capacitance is set in the SPEF header as sign-off sets it.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fill_timing: $name is not set"
        exit 1
    }
    return $::env($name)
}

set step [need FILL_STEP]
read_db [need FILL_DB]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if {$step eq "extract"} {
    dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    # The routed wires alone first, for the comparison on the worst path.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef [need FILL_SPEF_BARE]
    set net [odb::dbNet_create $block FILL_GROUNDED]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set boxes 0
    set layers [dict create]
    set file [open [need FILL_BOXES]]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 5} {
            puts "fill_timing: unparsed line '$line'"
            exit 1
        }
        lassign $line name x1 y1 x2 y2
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                puts "fill_timing: no layer $name"
                exit 1
            }
            dict set layers $name $layer
        }
        odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
        incr boxes
    }
    close $file
    if {$boxes == 0} {
        puts "fill_timing: no fill boxes"
        exit 1
    }
    puts "fill_timing: $boxes fill boxes on [dict keys $layers]"
    define_process_corner -ext_model_index 0 X
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    extract_parasitics -ext_model_file $rules
    write_spef [need FILL_SPEF]
    puts "fill_timing: extracted"
    exit 0
}

if {$step ne "sta"} {
    puts "fill_timing: unknown step $step"
    exit 1
}

foreach lib [need FILL_LIBS] { read_liberty $lib }
read_spef [need FILL_SPEF]
set ::env(SIGNOFF_MODE)   [need FILL_MODE]
set ::env(SIGNOFF_CORNER) [need FILL_CORNER]
set ::env(SIGNOFF_ROLE)   [need FILL_ROLE]
set ::clock_tree_built 1
foreach sdc [need FILL_SDC] { read_sdc $sdc }

set report [open [need FILL_REPORT] w]
foreach {kind side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set end   [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "none"}]
    # The data nets of the worst setup path of func at slow, for the
    # capacitance that fill adds to it. They are read before the next
    # path search, which frees the paths found here.
    set nets ""
    if {$kind eq "setup" && $::env(FILL_MODE) eq "func" && $::env(FILL_ROLE) eq "slow" && [llength $paths]} {
        set nets {}
        foreach pin [[[lindex $paths 0] path] pins] {
            if {[catch {get_nets -of_objects $pin} net] || $net in {"" NULL}} continue
            set db_net [sta::sta_to_db_net $net]
            if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} continue
            lappend nets [get_full_name $net]
        }
        set nets "nets [join [lsort -unique $nets] { }]"
    }
    set tns 0.0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%s %s %s %s %.4f %s" $::env(FILL_MODE) $::env(FILL_CORNER) $kind $slack $tns $end]
    if {$nets ne ""} { puts $report $nets }
}
close $report
puts "fill_timing: timed"
