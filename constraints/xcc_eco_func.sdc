# ============================================================================
# xcc_eco_func.sdc : functional mode of the ECO revision
# ============================================================================

source constraints/xcc_func.sdc

# Receive budget of the ECO
# The parser's revised VLAN handling takes 52% of the period ahead of the rx
# request ports, in place of the base's 42%. It awaits the parser owner's
# approval. Every other budget stays as in the base.
set rx_input_share 0.52
set_input_delay {*}$core_arrival -max [expr {$rx_input_share * $core_period}] $rx_inputs
