# ============================================================================
# xcc_unconstrained.sdc : functional constraints with one output left open
# ============================================================================

source constraints/xcc_func.sdc

unset_output_delay -clock core_clk [get_ports abt_valid]
