# ============================================================================
# dont_use.tcl : barred cells ahead of the floorplan's repair
# ============================================================================

# The stock floorplan step sizes and swaps cells for timing before any other
# step has read the barred list, and then puts in the platform's narrow xp
# cells, so the list is set first.
set_dont_use $::env(DONT_USE_CELLS)
