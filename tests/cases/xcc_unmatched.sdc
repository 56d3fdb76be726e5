# ============================================================================
# xcc_unmatched.sdc : functional constraints with an exception on no port
# ============================================================================

source constraints/xcc_func.sdc

# A port that the design lacks, as after a rename in the RTL.
set_false_path -hold -from [get_ports rx2_req_valid]
