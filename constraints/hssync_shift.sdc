# ============================================================================
# hssync_shift.sdc                  Scan shift mode constraints
# ============================================================================

set hssync_mode shift
source [file join [file dirname [file normalize [info script]]] hssync_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift selects the scan inputs of every flip-flop, opens every clock
# gate and bypasses the reset synchronizers from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
