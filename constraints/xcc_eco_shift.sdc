# ============================================================================
# xcc_eco_shift.sdc : scan shift mode of the ECO revision
# ============================================================================

source constraints/xcc_shift.sdc

# Receive budget of the ECO, as in the functional mode
set rx_input_share 0.52
set_input_delay {*}$core_arrival -max [expr {$rx_input_share * $core_period}] $rx_inputs
