# ============================================================================
# recurrence_clones.tcl              Recurrence clock root and gate clones
# ============================================================================

# The fenced square straddles the first split of the clk_core tree, so its
# launch and capture clocks part near the root. Its registers are taken off
# clk_core onto a root buffer of their own, and each of its clock gates is
# cloned per cluster of registers onto that root's net beside them, so the
# builder makes one subtree over free and gated registers alike.
#
# A level may name further units of each engine in HSSYNC_ROOT_UNITS (unit
# instance names inside the engine, such as u_timing), whose registers then
# join the same root, with the gates that mostly clock them. The units are
# not fenced: the root's subtree then spans them wherever placement put them,
# and a path between the recurrence and such a unit, or inside the unit,
# shares the trunk down to the root and the root's first stage.

source [file join [file dirname [file normalize [info script]]] recurrence.tcl]

set block [ord::get_db_block]
set clock [$block findNet clk_core]
if {$clock eq "NULL"} { utl::error FLW 920 "recurrence root: no net clk_core" }

proc recurrence_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc recurrence_centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Recursive bisection across the longer side of the pins' box. Each cut
# keeps its share of the clusters, and a cluster wider than the span is cut
# once more.
proc clone_clusters {iterms size span} {
    set count [llength $iterms]
    set parts [expr {($count + $size - 1) / $size}]
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$parts <= 1 && ($count <= 1 || $width + $height <= $span)} { return [list $iterms] }
    set parts [expr {max($parts, 2)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    return [concat [clone_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                   [clone_clusters [lrange $sorted $cut end] $size $span]]
}

# Clusters of at most five: a drive-1 gate with more loads takes a buf_4
# behind it in flow/cts.tcl, one more stage than the free registers have.
set clone_size 5
set clone_span [expr {200 * [$block getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Further units under the root
# ----------------------------------------------------------------------------

set root_units {}
if {[info exists ::env(HSSYNC_ROOT_UNITS)]} { set root_units $::env(HSSYNC_ROOT_UNITS) }

# Index of the engine whose root takes the register, or -1: the recurrence's
# registers, and the registers of the named units of the same engine.
proc root_engine {inst units} {
    set engine [recurrence_engine $inst]
    if {$engine >= 0 || ![llength $units] || ![sequential [$inst getMaster]]} { return $engine }
    set name [string map {\\ {}} [$inst getName]]
    set engine 0
    foreach prefix [recurrence_prefixes] {
        set owner [string range $prefix 0 end-[string length .u_carrier]]
        foreach unit $units {
            if {[string match $owner.$unit.* $name]} { return $engine }
        }
        incr engine
    }
    return -1
}

# ----------------------------------------------------------------------------
# One root for each engine's recurrence
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
for {set engine 0} {$engine < [llength [recurrence_prefixes]]} {incr engine} {
    # Sinks
    # A clock gate joins when most of the registers it clocks are the root's
    # registers.
    set registers {}
    set unit_registers 0
    set gates {}
    foreach iterm [recurrence_loads $clock] {
        set inst [$iterm getInst]
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated eq "NULL"} continue
            set loads [recurrence_loads $gated]
            set inside 0
            foreach load $loads {
                if {[root_engine [$load getInst] $root_units] == $engine} { incr inside }
            }
            if {[llength $loads] && 2 * $inside > [llength $loads]} { lappend gates $inst }
        } elseif {[root_engine $inst $root_units] == $engine} {
            lappend registers $iterm
            if {[recurrence_engine $inst] < 0} { incr unit_registers }
        }
    }
    if {![llength $registers]} { utl::error FLW 921 "recurrence root: no engine $engine recurrence register on clk_core" }

    # Root buffer
    # A buf_8 at the centre of the registers' bounding box.
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set centre [list [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]]

    set root_name [expr {$engine ? "recurrence_root$engine" : "recurrence_root"}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $root_name]
    set root_net [odb::dbNet_create $block ${root_name}_clock]
    $root_net setSigType CLOCK
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $clock
    [$root findITerm X] connect $root_net
    $root setLocation {*}$centre
    $root setPlacementStatus PLACED

    # Clones
    set clone_total 0
    foreach gate $gates {
        set name   [$gate getName]
        set master [$gate getMaster]
        set output [[$gate findITerm GCLK] getNet]
        set sinks  [recurrence_loads $output]
        set inputs {}
        foreach pin {GATE SCE} {
            dict set inputs $pin [[$gate findITerm $pin] getNet]
        }
        dict set inputs CLK $root_net

        set serial 0
        foreach cluster [clone_clusters $sinks $clone_size $clone_span] {
            set clone [odb::dbInst_create $block $master "${name}_clone$serial"]
            set net [odb::dbNet_create $block "[$output getName]_clone$serial"]
            $net setSigType CLOCK
            dict for {pin from} $inputs {
                if {$from ne "NULL"} { [$clone findITerm $pin] connect $from }
            }
            [$clone findITerm GCLK] connect $net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation {*}[recurrence_centroid $cluster]
            $clone setPlacementStatus PLACED
            incr serial
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $output
        utl::report [format "Recurrence clones %-60s %4d sinks  %3d clones" $name [llength $sinks] $serial]
        incr clone_total $serial
    }

    utl::report [format "Recurrence root %s: %d registers (%d of the units %s), %d clock gates in %d clones, box %.1f %.1f %.1f %.1f, root at %.1f %.1f" \
        $root_name [llength $registers] $unit_registers [expr {[llength $root_units] ? $root_units : "none"}] [llength $gates] $clone_total [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
        [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] {*}[lmap value $centre { expr {$value / double($dbu)} }]]
}

# Enable nets
# Each enable now reaches every clone of its gate. The tree step's detailed
# placement legalizes the clones and the buffers added here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
