export PLATFORM = asap7
export DESIGN_NAME = hai
export DESIGN_NICKNAME = hai

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/hai_flow.sdc

# The scan swap and the clock tree hooks read the constraints again, when the
# flow has already dropped SDC_FILE.
export FLOW_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc

# The stock adder map (FAx1, HAxp5) is slow at this period, so ABC maps the arithmetic instead.
export ADDER_MAP_FILE =

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# The macros have a typical view only, which is read at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# floorplan
# The frozen netlist has 7,374 um2 of cells, plus 1,017 um2 for scan (13,952
# flops, each 0.0729 um2 larger as SDFHx1). The macros' LEF outlines take
# 8 x 1,556.1 + 2 x 234.08 = 12,917 um2. At 46%, the core is
# (7,374 + 1,017 + 12,917) / 0.46 = 46,322 um2. A 1.6:1 die with the core 2 um
# inside it gives (1.6 H - 4)(H - 4) = 46,322, so H = 173.40 and W = 277.44.
export DIE_AREA = 0 0 277.44 173.4
export CORE_AREA = 2 2 275.44 171.4
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Spare islands take fixed sites once the taps and the grid stand, before
# global placement: 78 islands of 12 cells and 20 second flops, 956 cells and
# about 120 um2, which take placed utilization from 47.6% to about 47.85%.
export POST_PDN_TCL = $(FLOW_DIR)/scripts/spares.tcl
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_ENABLE_TREE_TCL = $(FLOW_DIR)/scripts/scan_enable_tree.tcl

export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/resize_post.tcl

# Standard cells fill about a quarter of the free core, so the target density
# holds the logic of each unit together instead of spreading it to the edges.
export PLACE_DENSITY = 0.60

# One site of padding each side keeps M1 pin access free between neighbours in
# the dense register banks of the holding registers and the write-data FIFO.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export CLOCK_SINKS_TCL = $(FLOW_DIR)/scripts/clock_sinks.tcl

# The hold repairs keep 5 ps, about the 99th percentile of the estimate's
# error against extraction on r11's base (6.2 ps over the endpoints under
# 15 ps). The tail beyond it, up to 18 ps, is mended by the repair stage's
# threshold-voltage swaps, which need no route; a 14 ps margin would have
# cost 5,580 buffers and still left 11 endpoints.
export HOLD_SLACK_MARGIN = 5

# slew margin of the repairs at placement and global route
# In run r05 a read-buffer select net of 97 loads passed both repairs and read
# 343 ps at SS once extracted, 7% over the limit of 320; the repairs keep
# twice that in hand. The margin covers wires up to 100 um, which read at
# most 281 ps once extracted in r11's base. Longer wires are split at
# placement and again after the global route's setup repair, since no margin
# covers their extraction error.
export SLEW_MARGIN = 15

# issue loop budget (flow/scripts/loop_budget.tcl)
# The setup repairs of the tree and the global route, the repair stage's hold
# step and the threshold-voltage swaps time the issue loop's endpoints with
# this much more setup uncertainty than the clock's, so that they leave it
# in the loop: the specification's 40 ps for the strict-ordering change, and
# 10 ps for the late changes' routes and hold repairs, which moved the loop
# by up to 3 ps in r18.
export LOOP_BUDGET = 50

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_post.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
