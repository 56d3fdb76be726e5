# ============================================================================
# xcc_shift.sdc : scan shift mode of xcc
# ============================================================================

set core_period  10000.0
set ring_period  10000.0
set scan_en_held 1

source constraints/xcc_common.sdc
