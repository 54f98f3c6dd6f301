# ============================================================================
# synth_units.tcl                    Cell count and area by top-level unit
# ============================================================================

yosys -import

set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Read with the same front end as the flow
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $cells $sram
set top $::env(HSSYNC_LEVEL)
set parameters {}
if {$::env(HSSYNC_ENGINES) ne ""} { set parameters [list -G ENGINES=$::env(HSSYNC_ENGINES)] }
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
    {*}$parameters --blackboxed-module RM_IHPSG13_1P_512x32_c2_bm_bist {*}$::env(HSSYNC_RTL)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Keep each instance of the block as one unit
# ----------------------------------------------------------------------------

# The units are the instances in the block hssync. In hssync8 the block is
# its instance u_hssync, which the front end names after its path.
set block [expr {$top eq "hssync" ? "hssync" : "hssync\$$top.u_hssync"}]
set selected [tee -q -s result.string select -list $block/c:* %M A:liberty_cell %d]
set units [lsort -unique [lmap item [split [string trim $selected] "\n"] {lindex [split $item /] 0}]]
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit
}
flatten

# ----------------------------------------------------------------------------
# Map and report
# ----------------------------------------------------------------------------

synth -top $top
dfflibmap -liberty $cells -dont_use sg13g2_dfrbp_2
abc -liberty $cells -D 8333 -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sighold
opt_clean -purge
tee -q -o $::env(HSSYNC_REPORT) stat -liberty $cells -liberty $sram
