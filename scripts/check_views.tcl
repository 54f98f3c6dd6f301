# ============================================================================
# check_views.tcl                    Read-back check of the hand-off views
# ============================================================================

# One step per session: lef, then netlist, liberty and compare for each
# corner. The netlist step times the hand-off netlist with its SPEF and the
# project constraints, and the compare step holds each Liberty figure
# against it.

set failures 0

proc verdict {name ok text} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

proc need {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL  $name is not set"
            exit 1
        }
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_views $::env(CHECK_STEP): $::failures failed"
        exit 1
    }
    exit 0
}

proc read_lines {file} {
    if {![file readable $file]} {
        puts "FAIL  missing $file"
        exit 1
    }
    set input [open $file]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    return $lines
}

need {CHECK_STEP CHECK_OUT CHECK_VIEWS}
set step $::env(CHECK_STEP)
set out  $::env(CHECK_OUT)
file mkdir $out

# Every view is named after the design, whose LEF is the only one in the
# folder (hssync.lef or hssync8.lef).
set lefs [glob -nocomplain -directory $::env(CHECK_VIEWS) *.lef]
if {[llength $lefs] != 1} {
    puts "FAIL  [llength $lefs] LEF files in $::env(CHECK_VIEWS), not one"
    exit 1
}
set design [file rootname [file tail [lindex $lefs 0]]]

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$step eq "lef"} {
    need {CHECK_VIEWS CHECK_TECH_LEF}
    set views $::env(CHECK_VIEWS)
    read_lef $::env(CHECK_TECH_LEF)
    read_lef -library $views/$design.lef
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $design]
        if {$found ne "NULL"} { set master $found }
    }
    if {$master eq ""} {
        verdict lef_macro 0 "no macro $design in $views/$design.lef"
        finish
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts [format "INFO  LEF size %.3f x %.3f um, %d pins" $width $height [llength [$master getMTerms]]]

    # Outline and pins as the database has them
    set expected {}
    set outline ""
    foreach line [read_lines $views/${design}_pins.csv] {
        if {[string match pin,* $line]} continue
        if {[regexp {^die,([0-9.]+),([0-9.]+)$} $line -> die_width die_height]} {
            set outline [list $die_width $die_height]
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 8} {
            verdict pins_csv 0 "cannot parse: $line"
            finish
        }
        dict set expected [lindex $fields 0] [lrange $fields 1 5]
    }
    if {$outline eq "" || ![dict size $expected]} {
        verdict pins_csv 0 "no outline or no pins in ${design}_pins.csv"
        finish
    }
    lassign $outline die_width die_height
    verdict lef_size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
        [format "LEF %.3f x %.3f um, database %.3f x %.3f um" $width $height $die_width $die_height]

    set problems {}
    set seen {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { dict lappend supplies $name [[$box getTechLayer] getName] }
            }
            continue
        }
        if {![dict exists $expected $name]} {
            lappend problems "$name is not a port of the database"
            continue
        }
        dict set seen $name 1
        lassign [dict get $expected $name] direction edge layer x y
        set boxes {}
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        if {[llength $boxes] != 1} {
            lappend problems "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[string tolower [$mterm getIoType]] ne $direction} { lappend problems "$name is [$mterm getIoType], not $direction" }
        if {[[$box getTechLayer] getName] ne $layer} { lappend problems "$name on [[$box getTechLayer] getName], not $layer" }
        if {abs($centre_x - $x) > 0.005 || abs($centre_y - $y) > 0.005} {
            lappend problems [format "%s at (%.3f, %.3f), not (%.3f, %.3f)" $name $centre_x $centre_y $x $y]
        }
    }
    foreach name [dict keys $expected] {
        if {![dict exists $seen $name]} { lappend problems "$name missing from the LEF" }
    }
    verdict lef_pins [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[dict size $seen] signal pins on their edge, layer and place"}]

    set supply_ok [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}]
    foreach {net layers} $supplies {
        if {[lsort -unique $layers] ne "TopMetal1"} { set supply_ok 0 }
    }
    verdict lef_supply $supply_ok "supply pins [dict keys $supplies] on TopMetal1"

    set blocked {}
    foreach obstruction [$master getObstructions] { lappend blocked [[$obstruction getTechLayer] getName] }
    set blocked [lsort -unique $blocked]
    set missing {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $blocked} { lappend missing $layer }
    }
    verdict lef_obstructions [expr {![llength $missing] && "TopMetal2" ni $blocked}] \
        "obstructions on [join $blocked {, }][expr {[llength $missing] ? ", missing $missing" : ""}]"

    set input [open $views/$design.lef]
    set antenna [regexp -all {ANTENNA} [read $input]]
    close $input
    puts "INFO  LEF antenna statements: $antenna (the pin table of the integration notes gives the areas)"
    finish
}

# ----------------------------------------------------------------------------
# Corner settings
# ----------------------------------------------------------------------------

need {CHECK_CORNER}
set corner $::env(CHECK_CORNER)
set signoff_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner    [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# East and west ports carry the figures that are compared.
proc compared {port} {
    return [regexp {^(eq_|sample_data)} $port]
}

# ----------------------------------------------------------------------------
# Netlist, SPEF and project constraints
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
    need {CHECK_VIEWS CHECK_ROOT CHECK_PLATFORM CHECK_PDK}
    set views $::env(CHECK_VIEWS)
    set sram  $::env(CHECK_PDK)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_lef $::env(CHECK_PLATFORM)/lef/sg13g2_tech.lef
    read_lef $::env(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
    read_liberty $::env(CHECK_PLATFORM)/lib/sg13g2_stdcell_$signoff_corner.lib
    read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$signoff_corner.spef

    # Port delays are recorded to find the reference pin behind each.
    set port_delays {}
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::check_$command
        proc ::$command {args} [format {
            lappend ::port_delays [list %1$s $args]
            ::check_%1$s {*}$args
        } $command]
    }
    set ::clock_tree_built 1
    source $::env(CHECK_ROOT)/constraints/hssync_func.sdc
    foreach clock [all_clocks] { set_propagated_clock $clock }
    sta::worst_slack_cmd max

    # Delay at each port against the ideal edge, as the timer applies it. It
    # moves with the derate, since the reference pin's arrival does.
    proc applied_delays {} {
        set applied {}
        foreach call $::port_delays {
            lassign $call command arguments
            unset -nocomplain keys flags
            sta::parse_key_args $command arguments keys {-clock -reference_pin -clock_fall} flags {-max -min -add_delay -rise -fall}
            lassign $arguments delay ports
            set sides [expr {[info exists flags(-max)] ? "max" : [info exists flags(-min)] ? "min" : "max min"}]
            foreach side $sides {
                set offset 0.0
                if {[info exists keys(-reference_pin)]} {
                    set path [sta::vertex_worst_arrival_path_rf [lindex [$keys(-reference_pin) vertices] 0] rise $side]
                    set offset [expr {[$path arrival] * 1e9}]
                }
                foreach port $ports {
                    dict set applied [get_full_name $port] $side \
                        [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
                }
            }
        }
        return $applied
    }
    set applied [applied_delays]

    set output [open $out/netlist_$corner.tsv w]
    foreach port [get_ports *] {
        set direction [sta::port_direction $port]
        if {$direction in {power ground}} continue
        puts $output "port\t[get_full_name $port]\t$direction"
    }
    foreach {name sides} $applied {
        foreach {side value} $sides { puts $output [format "applied\t%s\t%s\t%.4f" $name $side $value] }
    }

    # Figures as the Liberty model defines them, once with the sign-off
    # derates and once without.
    foreach derate {signoff none} {
        if {$derate eq "none"} {
            set_timing_derate -early 1.0
            set_timing_derate -late 1.0
            sta::worst_slack_cmd max
            set applied [applied_delays]
        }
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {![compared $name]} continue
            set direction [sta::port_direction $port]
            foreach side {max min} {
                if {$direction eq "input"} {
                    set ends [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set ends [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                }
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set arrival [expr {[$end data_arrival_time] * 1e9}]
                set latency [expr {[$end target_clk_delay] * 1e9}]
                set margin  [expr {[$end margin] * 1e9}]
                if {$direction eq "input"} {
                    set data [expr {$arrival - [dict get $applied $name $side]}]
                    if {$side eq "max"} {
                        set figure [expr {$data - $latency + $margin}]
                        set kind setup
                    } else {
                        set figure [expr {$latency - $data + $margin}]
                        set kind hold
                    }
                    set span [expr {abs($data) + abs($latency)}]
                } else {
                    set figure $arrival
                    set kind [expr {$side eq "max" ? "output_max" : "output_min"}]
                    set span [expr {abs($arrival)}]
                }
                puts $output [format "figure\t%s\t%s\t%s\t%.4f\t%.4f" $derate $name $kind $figure $span]
            }
        }
    }
    puts $output "end"
    close $output
    puts "INFO  netlist figures written to $out/netlist_$corner.tsv"
    finish
}

# ----------------------------------------------------------------------------
# Liberty model in a wrapper
# ----------------------------------------------------------------------------

if {$step eq "liberty"} {
    need {CHECK_VIEWS}
    set views $::env(CHECK_VIEWS)
    set ports {}
    foreach line [read_lines $out/netlist_$corner.tsv] {
        if {[lindex [split $line \t] 0] eq "port"} { lappend ports [lrange [split $line \t] 1 2] }
    }
    if {![llength $ports]} {
        verdict netlist_ports 0 "no ports in $out/netlist_$corner.tsv"
        finish
    }

    # Wrapper with one top port per bit, tied to the block's own bit.
    set wrapper [open $out/wrapper_$corner.v w]
    set names {}
    set declarations {}
    set connections {}
    foreach entry $ports {
        lassign $entry name direction
        set flat [string map {[ _ ] {}} $name]
        lappend names $flat
        lappend declarations "  [expr {$direction eq "input" ? "input " : "output"}] $flat;"
        lappend connections "$flat $name"
    }
    puts $wrapper "module ${design}_wrapper ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    set buses {}
    foreach connection $connections {
        lassign $connection flat name
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict set buses $bus $bit $flat
        } else {
            dict set buses $name -1 $flat
        }
    }
    set pins {}
    dict for {bus bits} $buses {
        if {[dict exists $bits -1]} {
            lappend pins "    .${bus}([dict get $bits -1])"
        } else {
            set high [tcl::mathfunc::max {*}[dict keys $bits]]
            lappend pins "    .$bus\({[join [lmap bit [lsort -integer -decreasing [dict keys $bits]] {dict get $bits $bit}] {, }]}\)"
            if {[llength [dict keys $bits]] != $high + 1} { verdict wrapper 0 "$bus has gaps" }
        }
    }
    puts $wrapper "  $design u_block (\n[join $pins ,\n]\n  );"
    puts $wrapper "endmodule"
    close $wrapper

    if {[catch {read_liberty $views/${design}_$corner.lib} message]} {
        verdict liberty_read 0 $message
        finish
    }
    set cell [sta::find_liberty_cell $design]
    if {$cell eq "NULL" || $cell eq ""} {
        verdict liberty_cell 0 "no cell $design in ${design}_$corner.lib"
        finish
    }

    # Ports and directions against the netlist
    set library_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set library_ports [$member name] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            dict set library_ports [$port name] [sta::liberty_port_direction $port]
        }
    }
    $iterator finish
    set problems {}
    foreach entry $ports {
        lassign $entry name direction
        if {![dict exists $library_ports $name]} {
            lappend problems "$name missing"
        } elseif {[dict get $library_ports $name] ne $direction} {
            lappend problems "$name is [dict get $library_ports $name], not $direction"
        }
    }
    # The model writer gives the supply pins as plain inputs, with no pg_pin.
    set supplies {}
    dict for {name direction} $library_ports {
        if {$name in {VDD VSS}} {
            lappend supplies "$name ($direction)"
        } elseif {$name ni [lmap entry $ports {lindex $entry 0}] && $direction ni {power ground internal}} {
            lappend problems "$name is not a port of the netlist"
        }
    }
    puts "INFO  supply pins in the model: [join $supplies {, }]"
    verdict liberty_ports [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $ports] ports and directions as in the netlist"}]

    read_verilog $out/wrapper_$corner.v
    link_design ${design}_wrapper

    # Zero port delays, so that each check margin and each output arrival is
    # the model's own figure. The clocks are propagated, because with ideal
    # clocks the timer takes the model's clock tree delay off every
    # clock-to-output arc.
    foreach clock {clk_core clk_sample clk_ring} {
        create_clock -name $clock -period 50.0 [get_ports $clock]
        set_propagated_clock [get_clocks $clock]
    }
    set output [open $out/liberty_$corner.tsv w]
    foreach entry $ports {
        lassign $entry name direction
        if {![compared $name]} continue
        set flat [get_ports [string map {[ _ ] {}} $name]]
        set clock [expr {[string match sample_* $name] ? "clk_sample" : "clk_core"}]
        if {$direction eq "input"} {
            set_input_delay 0.0 -clock $clock $flat
        } else {
            set_output_delay 0.0 -clock $clock $flat
            set_load 0.020 $flat
        }
    }
    foreach entry $ports {
        lassign $entry name direction
        if {![compared $name]} continue
        set flat [get_ports [string map {[ _ ] {}} $name]]
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [sta::find_timing_paths -from $flat -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [sta::find_timing_paths -to $flat -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            if {$direction eq "input"} {
                set figure [expr {[$end margin] * 1e9}]
                set kind [expr {$side eq "max" ? "setup" : "hold"}]
            } else {
                set figure [expr {[$end data_arrival_time] * 1e9}]
                set kind [expr {$side eq "max" ? "output_max" : "output_min"}]
            }
            puts $output [format "figure\t%s\t%s\t%.4f" $name $kind $figure]
        }
    }
    puts $output "end"
    close $output
    puts "INFO  Liberty figures written to $out/liberty_$corner.tsv"
    finish
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Without derates the model and the netlist must agree to 10 ps, which covers
# the slew of the driving cell that the model leaves out and its table
# interpolation. Against sign-off, whose 5% early and late derates act on
# every cell and net delay of the data and clock paths and which the model
# leaves out, the tolerance is 5% of the sum of data delay and clock latency
# on top of the 10 ps.
set tight 0.010
set derate_share 0.05

if {$step eq "compare"} {
    need {CHECK_VIEWS}
    set reference {}
    set applied {}
    set ended 0
    foreach line [read_lines $out/netlist_$corner.tsv] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port {}
            applied { dict set applied [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
            figure {
                if {[llength $fields] != 6} { verdict netlist_tsv 0 "cannot parse: $line"; finish }
                lassign $fields - derate name kind value span
                dict set reference $derate "$name $kind" [list $value $span]
            }
            end { set ended 1 }
            default { verdict netlist_tsv 0 "cannot parse: $line"; finish }
        }
    }
    if {!$ended} { verdict netlist_tsv 0 "netlist_$corner.tsv is cut short"; finish }

    set model {}
    set ended 0
    foreach line [read_lines $out/liberty_$corner.tsv] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            figure {
                if {[llength $fields] != 4} { verdict liberty_tsv 0 "cannot parse: $line"; finish }
                lassign $fields - name kind value
                dict set model "$name $kind" $value
            }
            end { set ended 1 }
            default { verdict liberty_tsv 0 "cannot parse: $line"; finish }
        }
    }
    if {!$ended} { verdict liberty_tsv 0 "liberty_$corner.tsv is cut short"; finish }

    # Port delays of the stand-alone SDC against those the project SDC applies
    set problems {}
    set covered {}
    foreach line [read_lines $::env(CHECK_VIEWS)/${design}_func_$corner.sdc] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {^set_(?:input|output)_delay -clock (\S+) -(max|min) -add_delay (-?[0-9.]+) \[get_ports \{([^\}]*)\}\]$} \
                $line -> clock side value patterns]} {
            lappend problems "cannot parse: $line"
            continue
        }
        foreach pattern $patterns {
            set matched 0
            foreach name [dict keys $applied] {
                if {$name eq $pattern || ([string match {*\[\*\]} $pattern] && [regsub {\[\d+\]$} $name {}] eq [string range $pattern 0 end-3])} {
                    incr matched
                    dict set covered "$name $side" 1
                    if {![dict exists $applied $name $side]} {
                        lappend problems "$name -$side only in the stand-alone SDC"
                    } elseif {abs([dict get $applied $name $side] - $value) > 0.0006} {
                        lappend problems "$name -$side $value against [dict get $applied $name $side]"
                    }
                }
            }
            if {!$matched} { lappend problems "$pattern matches no port" }
        }
    }
    dict for {name sides} $applied {
        foreach side [dict keys $sides] {
            if {![dict exists $covered "$name $side"]} { lappend problems "$name -$side missing from the stand-alone SDC" }
        }
    }
    verdict sdc_$corner [expr {![llength $problems] && [dict size $covered]}] [expr {[llength $problems] \
        ? "[llength $problems] port delays: [join [lrange $problems 0 5] {; }]" \
        : "[dict size $covered] port delays as the project SDC applies them"}]

    foreach derate {none signoff} {
        set problems {}
        set worst 0.0
        set worst_label ""
        set counted 0
        set figures [dict get $reference $derate]
        foreach key [lsort -unique [concat [dict keys $figures] [dict keys $model]]] {
            if {![dict exists $figures $key]} { lappend problems "$key only in the Liberty"; continue }
            if {![dict exists $model $key]} { lappend problems "$key missing from the Liberty"; continue }
            lassign [dict get $figures $key] value span
            set difference [expr {[dict get $model $key] - $value}]
            set limit [expr {$derate eq "none" ? $tight : $tight + $derate_share * $span}]
            if {abs($difference) > $limit} {
                lappend problems [format "%s %.4f against %.4f ns (limit %.4f)" $key [dict get $model $key] $value $limit]
            }
            if {abs($difference) >= abs($worst)} {
                set worst $difference
                set worst_label $key
            }
            incr counted
        }
        if {!$counted} { lappend problems "no figure compared" }
        set name [expr {$derate eq "none" ? "liberty_$corner" : "liberty_signoff_$corner"}]
        verdict $name [expr {![llength $problems]}] [expr {[llength $problems] \
            ? "[llength $problems] figures: [join [lrange $problems 0 5] {; }]" \
            : [format "%d figures, largest difference %+.4f ns at %s" $counted $worst $worst_label]}]
    }
    finish
}

puts "FAIL  unknown step $step"
exit 1
