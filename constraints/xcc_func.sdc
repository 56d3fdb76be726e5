# ============================================================================
# xcc_func.sdc : functional mode of xcc
# ============================================================================

set core_period  1034.3
set ring_period  5000.0
set scan_en_held 0

source constraints/xcc_common.sdc
