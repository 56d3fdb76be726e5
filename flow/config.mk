# ============================================================================
# config.mk : ORFS settings of xcc, by stage
# ============================================================================

XCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = xcc
export DESIGN_NICKNAME = xcc
export PLATFORM        = asap7

# ============================================================================
# Inputs
# ============================================================================

export SDC_FILE = $(XCC_ROOT)/constraints/xcc_common.sdc

XCC_MACROS     = fakeram7_64x256 fakeregfile_128x64 fakeram7_2048x39
XCC_MACRO_LIBS = $(foreach m,$(XCC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(foreach m,$(XCC_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(XCC_MACRO_LIBS)

# RVT comes first, so flops, clock buffers, taps and ties are RVT. LVT and
# SLVT serve repair, and SLVT must stay at or under 28% of the cells.
export ASAP7_USE_VT = RVT LVT SLVT

# Repairs see both corners, the SRAMs with their typical view in each.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(XCC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(XCC_MACRO_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(XCC_MACRO_LIBS)

# The platform sets DONT_USE_CELLS itself, so the flow's make call passes this
# list in its place. DFFHQx4 has no scan twin.
export XCC_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# ============================================================================
# Floorplan
# ============================================================================

# Core at 54% starting utilization, scan flops included, 3:2 taller than
# wide, from the synthesis of the RTL at 9e04d05 (57,525 cells, 13,893 flops;
# the first synthesis, at 8c12132, gave 51,382 cells and a core of 36,750 um2):
#   standard cells   8,496.7 um2   (19,473.7 less 10,977.0 of macro views)
#   scan flops       1,012.8 um2   (13,893 flops, SDFH 0.0729 um2 over DFFHQN)
#   macros          11,139.1 um2   (LEF outlines)
#   core            20,648.6 / 0.54 = 38,238.1 um2, 159.66 x 239.49 um
# The core is 2,957 sites by 887 rows (159.678 x 239.49 um), and the die adds
# 2.052 um at the sides and 3.24 um at top and bottom, 3:2 overall.
export DIE_AREA  = 0 0 163.782 245.97
export CORE_AREA = 2.052 3.24 161.730 242.73

export PRE_FLOORPLAN_TCL    = $(XCC_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(XCC_ROOT)/flow/scan_replace.tcl
export IO_CONSTRAINTS       = $(XCC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL  = $(XCC_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(XCC_ROOT)/flow/regions.tcl
export PDN_TCL              = $(XCC_ROOT)/flow/pdn.tcl
export FASTROUTE_TCL        = $(XCC_ROOT)/flow/fastroute.tcl

# Rows stop 2 um above and below every macro and 3 um beside it. The extra
# micron beside a column leaves its gcells at the macro's edge to the wires
# that change layer there, which ran over capacity at 2 um (run 010).
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(XCC_ROOT)/flow/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XCC_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(XCC_ROOT)/flow/place_repair.tcl

# One site of padding each side of a cell at global placement spreads the
# flop clusters whose pins fill M2: without it the global route ended one or
# two tracks over at two draws of the placer, with it at none (run 065).
export PLACE_DENSITY          = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Slew repair aims 10% under Liberty's limit: without a margin, four pins of
# one flop's net came out 2 ps over the 320 ps limit at SS after extraction.
export SLEW_MARGIN = 10

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(XCC_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(XCC_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export XCC_FLOW_SDC           = $(XCC_ROOT)/constraints/xcc_common.sdc

# LVT buffers keep the insertion delay under 350 ps at SS. Without a skew
# bound the tree builder spends skew on timing. Left to the libraries, the
# leaves aim at 37.5 ps of slew at the registers and mostly drive four to six
# pins, so the free-running tree had 523 buffers for 4,500 sinks and their
# own power was a third of it (run 022). The leaves aim at 50 ps at SS, which
# keeps the registers' clock slew at TT under sign-off's 60 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 50 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# 10 ps left one input path 0.3 ps short of hold at FF after extraction.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The stock 30 rounds of overflow removal left the gated layout 1 track over
# on one edge in a regfile column gap, with the count still falling
# (105, 51, 25 .. 3, 2, 1 by fives; run 022).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# The repairs after the first route leave no final figure of their own, so
# the stage ends by printing the congestion of the routes that detailed
# routing follows (run 036).
export POST_GLOBAL_ROUTE_TCL = $(XCC_ROOT)/flow/route_overflow.tcl

export POST_DETAIL_ROUTE_TCL = $(XCC_ROOT)/flow/route_again.tcl

# ============================================================================
# Final report and GDS
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(XCC_ROOT)/flow/layer_rc.tcl

# The SRAMs have no layout and stand in the GDS as empty cells. The
# platform's own pattern leaves out the regfile.
export GDS_ALLOW_EMPTY = fake.*
