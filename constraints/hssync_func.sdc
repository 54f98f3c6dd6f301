# ============================================================================
# hssync_func.sdc                   Functional mode constraints
# ============================================================================

set hssync_mode func
source [file join [file dirname [file normalize [info script]]] hssync_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation keeps the test ports inactive: clock gates follow their
# enables and every domain uses its synchronized reset.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
