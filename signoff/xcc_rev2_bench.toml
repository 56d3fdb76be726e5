# ============================================================================
# xcc_rev2_bench.toml : function checks of revision 2
# ============================================================================

include = "signoff/xcc.limits.toml"
design  = "design_rev2.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships no model of fakeram7_64x256 and a regfile model with the
# wrong ports, so all three macros are simulated from the project's models.
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]
