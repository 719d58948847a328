export DESIGN_NAME = yadkin_nfa
export DESIGN_NICKNAME = yadkin_nfa
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/yadkin_nfa_func.sdc
export FLOW_SDC = $(SDC_FILE)

# the flow times scan_en as a free input, so that scan paths get hold repair
export TEST_PORTS_FREE = 1

export NUM_CORES = 8

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACROS = fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The boundary's driving cell is an RVT buffer, so its library is read but
# its cells are never used.
DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(DRIVER_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DRIVER_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DRIVER_LIB_FAST)

# The platform bars scan flops and clock gates, which the design needs, and
# overwrites this list unless it is an override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R
export DONT_USE_CELLS

export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export TARGET_UTILIZATION = 0.52
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 2.16
export SCAN_FLOP_AREA = 0.36
export PLACEMENT_GROWTH = 0.05
# outline frozen with the RTL: die 174.96 x 135.81 um, core 170.64 x 131.49 um
export CORE_WIDTH = 170.64
export CORE_HEIGHT = 131.49
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export BANK_CHANNEL_WIDTH = 70
export WEST_BANK_ORIENTATION = MY
export EAST_BANK_ORIENTATION = R0
export WEST_ZONE_ORIENTATION = R0
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# placement
# Run 9's first detailed-route iteration left about 20,000 markers, most of
# them M2 end-of-line keep-out at pin access, gathered over the worklist's
# candidate scan: about 2,900 gates with no register among them, at 27 pins
# and up to 80% cell area in each 10 um bin, while the block's cells fill 46%
# of the free core. Each cell keeps one site clear on either side for pin
# access, and the density target allows for that padding.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SCAN_CHAINS = 16

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Trunk sizing (TRUNK_SIZING=1): the delay buffers and gate leaves that the
# tree builder makes of BUFx12 are sized to their loads after the clock-tree
# steps (runs/clock_trunk.rst). It is off by default, since its first trial
# read 26 ps less setup after global route than run 24.
export TRUNK_SIZING ?= 0
# useful skew at the worklist's candidate gate (flow/cts_post.tcl), in ps
export CANDIDATE_SKEW ?= 60
# Extracted parasitics read 24 to 26 ps worse setup than the flow's estimates
# after global route (runs 9 and 11). Hold missed by 13 to 15 ps only at one
# through-bus input, whose register is clocked late; the port registers are
# now raised earlier in the tree, and the hold margin grows a little.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 25

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# Closed channel ends of the west column blocked below M6 (CHANNEL_END_BLOCK=1).
# Open, they held the router's last markers for hours (runs 41 and 44), but
# the route ended clean. Blocked, global route ends at +24.9 ps with the
# candidate skew (run 48), and the router's markers gather on M6 above the
# ends instead, 82 after ten iterations against run 44's 7, so it stays off.
export CHANNEL_END_BLOCK ?= 0

# final
export SKIP_REPORT_METRICS = 1

# Lean through bus (BUS_LEAN=1): no port buffers on the credit ports, each
# stage held in its band under its pins, stage one clocked early and one
# level of BUFx4 under the bus's clock gates. The default flow is unchanged.
export BUS_LEAN ?= 0
ifeq ($(BUS_LEAN),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bus_place.tcl
endif
