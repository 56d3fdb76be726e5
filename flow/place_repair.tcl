# ============================================================================
# place_repair.tcl : setup repair on the placed design
# ============================================================================

# The stock placement repairs only slew and load, so one round of setup
# repair on the placement's wires follows, then legalization. Hold waits for
# the clock tree. The step reads no barred list of its own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
