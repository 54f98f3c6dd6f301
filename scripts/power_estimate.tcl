# ============================================================================
# power_estimate.tcl                 Power of a stage database at a workload
# ============================================================================

# Estimates the power of a placed or routed stage database at the typical
# corner, with the pin activity that sign-off's workload run wrote for an
# earlier build (build/signoff/<run>/activity/activity.tcl). Pins that the
# activity does not name, such as those of new clock buffers, take the
# activity propagated from the clocks and inputs. The parasitics are the
# placement estimate, so the figure judges a change between stages and
# builds; sign-off's power, on extracted parasitics, is the block's.
#
#   POWER_DB=<odb> POWER_ACTIVITY=<activity.tcl> \
#       openroad -no_init -no_splash -exit scripts/power_estimate.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_estimate: $name is not set"
        exit 1
    }
    if {![file readable $::env($name)]} {
        puts "power_estimate: cannot read $::env($name)"
        exit 1
    }
    return $::env($name)
}

set database [need POWER_DB]
set activity [need POWER_ACTIVITY]
set sram     RM_IHPSG13_1P_512x32_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_db $database

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) typ_1p20V_25C
set ::env(SIGNOFF_ROLE)   typical
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints hssync_func.sdc]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

namespace eval ::so {}
source $activity
if {![info exists ::so::activity(clk_core)]} {
    puts "power_estimate: $activity gives no activity for clk_core"
    exit 1
}
report_power
set total 0.0
foreach inst [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "power_estimate: %.3f mW" [expr {$total * 1e3}]]
