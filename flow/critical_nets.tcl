# ============================================================================
# critical_nets.tcl       Nets on setup-critical paths, for the fill keep-out
# ============================================================================
#
# openroad -exit -no_init flow/critical_nets.tcl with CRITICAL_DB,
# CRITICAL_NETS and CRITICAL_SLACK set, from the repository root.
#
# Extracts the routed design as sign-off does at the slow corner (the kit's
# OpenRCX rules, the technology LEF's cut resistances, capacitance at 1.12 of
# nominal), times the func mode with the committed SDC, and writes the name
# of each signal net whose driver's worst setup slack is under CRITICAL_SLACK
# ns, one a line, drivers held constant left out. Every net of a path with
# less slack than that is listed, so the fill keeps its wider space from the
# whole path.

foreach name {CRITICAL_DB CRITICAL_NETS CRITICAL_SLACK} {
    if {![info exists ::env($name)]} { puts "critical_nets: $name is not set"; exit 1 }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CRITICAL_DB)
set block [ord::get_db_block]
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
# The extraction reaches the timer through a SPEF of its own.
set spef [file rootname $::env(CRITICAL_NETS)]_slow.spef
write_spef $spef
read_spef $spef

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE)   slow
set ::clock_tree_built 1
read_sdc constraints/hssync_func.sdc
report_worst_slack -max -digits 3

set out [open $::env(CRITICAL_NETS) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [get_pins -quiet [$iterm getName]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers [sta::get_port_pin [get_ports [$bterm getName]]] }
    }
    foreach driver $drivers {
        # A pin held constant by case analysis (test_mode, scan_en in func)
        # has no path, though the timer gives it a slack.
        if {$driver eq "" || [sta::pin_sim_logic_value $driver] in {0 1}} continue
        set slack [get_property $driver slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $::env(CRITICAL_SLACK)} {
            puts $out [$net getName]
            incr count
            break
        }
    }
}
close $out
puts "critical_nets: $count nets under $::env(CRITICAL_SLACK) ns"
