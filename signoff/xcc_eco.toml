# ============================================================================
# xcc_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

include = "signoff/xcc.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The ECO changes timing only, so its netlist is compared with the base's
# synthesized netlist.
[files]
synth = "build/flow/synth/xcc.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xcc_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xcc_eco_shift.sdc"]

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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan and global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*cmd_toggle*", "*ans_toggle*"]
reason = "toggle handshake of one register command at a time, two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["*core_rst_q*", "*ring_rst_q*"]
reason = "each domain's registered reset, seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*cmd_write*", "*cmd_addr*", "*cmd_wdata*", "*ans_code*", "*ans_rdata*"]
reason = "command and answer words held stable while the toggles differ and read only after the synchronized toggle"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["rx0_req_data[0]", "rx0_req_data[1]", "rx0_req_data[2]", "rx0_req_data[3]", "rx0_req_data[4]",
          "rx1_req_data[0]", "rx1_req_data[1]", "rx1_req_data[2]", "rx1_req_data[3]", "rx1_req_data[4]",
          "tx0_req_data[0]", "tx0_req_data[1]", "tx0_req_data[2]", "tx0_req_data[3]", "tx0_req_data[4]",
          "tx1_req_data[0]", "tx1_req_data[1]", "tx1_req_data[2]", "tx1_req_data[3]", "tx1_req_data[4]"]
reason = "bits 4:0 of the request word are reserved and ignored (Ameiva-XCC context cache: interface, section 3.1)"

# ----------------------------------------------------------------------------
# ECO against the base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["clock_tree", "logic", "outline", "pins"]
except = ["dma_*"]
reason = "the DMA bus moves from the north edge to the upper third of the east edge, as the ECO asks; every other pin stays"

# At most 3% of the base's 68,720 placed standard cells (taps and fill not
# counted) may be added or moved.
[[goal]]
figure = "eco_cells_percent"
value  = "(cells_added + cells_moved) * 100.0 / 68720"
max    = 3

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Standard-cell power at TT on the workload, 20% under release 1.0's
# 18.55 mW (110.14 mW less 91.59 mW of macros)
[[goal]]
figure = "std_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 14.8
