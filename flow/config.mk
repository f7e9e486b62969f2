# Sikasso-ACQ flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ACQ_FLOW_DIR := $(FLOW_DIR)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# Design
# Take the RTL file list from design.json, so that the flow and sign-off read the same files.
export DESIGN_NAME = acq
export PLATFORM = ihp-sg13g2
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/acq_func.sdc

# Accumulator banks
# The platform carries none of this SRAM's views, so they come from the kit.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
# Map at the slow corner, where the design is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Yosys's own reader takes no package import in a module header, so the RTL is read by
# slang, which receives the top parameters as -G overrides.
LANES ?= 8
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
# Keep every unit and the clock-gate wrapper, so that cell names carry their module
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1

# Floorplan
# The outline is fixed at RTL freeze. It is the one that 52% starting utilization gave
# at an aspect ratio of 1.6 and a 10 um core margin, which only has to serve the pins
# since the grid has no ring.
export DIE_AREA = 0 0 1954.07 3114.515
export CORE_AREA = 10.08 11.34 1944.0 3103.38
export STARTING_UTILIZATION = 52
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement
# Timing-driven global placement works with the scan flops, but here it took twice as
# long, gave 20% more wire and left worse setup slack after the repair that follows.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Stitch the chains after the first global placement, where the flops have places, so
# that pin placement and the second global placement see the chains.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_mouth.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_release.tcl
export SETUP_SLACK_MARGIN = 0.05
# Repair hold with a small margin everywhere but at the bank data inputs. A margin of
# 0.03 ns left 41 of them 0.12 ns short once extracted, while in release 1.1 the worst
# register endpoint kept 0.16 ns at sign-off after repair to 0.12 ns.
# flow/cts_post.tcl adds BANK_HOLD_MARGIN at the bank clock pins. The hold ECO then
# removes the delay cells that the extracted layout does not need.
export HOLD_SLACK_MARGIN = 0.04
export BANK_HOLD_MARGIN = 0.08
# Repair capacitance to 80% of each limit, since the extracted loads came out up to
# 17% above the estimates that the repair sees.
export CAP_MARGIN = 20

# Clock tree
# The fanout limit of 8 binds the tree too. A buffer every 300 um rather than 100 um
# took 0.5 ns off the insertion delay, because each stage costs about 0.1 ns and the
# wire between them little.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# Size the tree for power. The tree builder takes the root size for every branch
# buffer and the sink size for the leaves, and took the kit's largest buffer for both
# when given none, which spent 15 mW in the tree. The trunk and the taps stay
# sg13g2_buf_16 (flow/cts_pre.tcl, flow/cts_post.tcl).
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4
export CTS_ROOT_BUF = sg13g2_buf_4
export CTS_SINK_BUF = sg13g2_buf_2
# Size each buffer with this many registers below it to sg13g2_buf_8, and with 512
# to sg13g2_buf_16, after the tree is built (flow/cts_post.tcl).
export CTS_LARGE_FANOUT = 64
# Build the register tree without the banks, then tap each street's branch for its
# banks and hang the port registers on a tree of their own. Repair timing in the
# post-tree hook, after the constraints are read again, so that the port delays follow
# the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ACQ_SDC = $(SDC_FILE)

# Routing
export OR_SEED = 1
# Global routing must end without overflow, so it is not allowed here. The street
# mouth buffers and the zone clock taps keep every wire
# off the banks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
# Repair antennas after global routing, and again after detailed routing.
export SKIP_ANTENNA_REPAIR = 0
# Place decap cells by region before detailed routing, so that the router sees them.
# Regenerate flow/region_charge.tsv with make region-charge after a sign-off run.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TABLE = $(FLOW_DIR)/region_charge.tsv
export DECAP_RESERVE = 0.10
export DECAP_END_SITES = 2

# Finishing
# Fill with plain filler. The decap cells are placed before detailed routing by
# flow/decap.tcl, since placed after it they can break the spacing to wires (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Run
export NUM_CORES = 8
# Skip the flow's own reports after each stage, which took four minutes at the clock
# tree. Sign-off and the project's scripts report the figures.
export SKIP_REPORT_METRICS = 1
