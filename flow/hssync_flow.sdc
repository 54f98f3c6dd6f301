# ============================================================================
# hssync_flow.sdc                   Implementation constraints for the flow
# ============================================================================

set hssync_mode func
source $::env(HSSYNC_CONSTRAINTS)/hssync_common.sdc

# scan_en and test_mode are left free here, unlike in the sign-off modes, so
# that placement and repair also see the scan shift paths and the reset
# bypass.
