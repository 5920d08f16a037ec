PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = gsb_slice
export DESIGN_NICKNAME = gsb_slice
export WORK_HOME = $(PROJECT_HOME)/build/gsb_slice

export OPENROAD_EXE ?= $(shell command -v openroad)
export YOSYS_EXE ?= $(shell command -v yosys)

# design
SLICE_MODULES = gsb_pkg gsb_slice gsb_scale gsb_bank gsb_actbank gsb_offgrad \
  gsb_fp_add gsb_fp_mul_gw gsb_fp_mul_bb gsb_fp_mul_k gsb_clock_gate gsb_sram_2p_128x64
export VERILOG_FILES = $(foreach module,$(SLICE_MODULES),$(PROJECT_HOME)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_HOME)/flow/sdc/gsb_slice.func.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MAX_ROUTING_LAYER = M6
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS with '=', so a plain setting here is lost.
# DFFHQx4 has no scan twin and would otherwise take every flop.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
# The stock step sizes the core from every instance, macros included; floorplan.tcl
# replaces it with the outline fixed at RTL freeze, 54% utilization at an aspect of 1.58.
export CORE_UTILIZATION = 40
export SLICE_DIE_WIDTH = 91.692
export SLICE_DIE_HEIGHT = 143.640
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export SLICE_RESERVED_M6_EVERY = 5
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export SLICE_STRAP_PITCH = 3.84

# placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/free_scan.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
# improve_placement can leave two padded cells one site apart (DPL-0011)
export ENABLE_DPO = 0
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 350

# timing repair, from the tree on
# On the hold endpoints that the repair set, the placement estimate read at most 5 ps more
# slack than sign-off's extraction, and flat timing reads up to 6 ps less inside the slice.
export HOLD_SLACK_MARGIN = 11
# the kit's hold cells, which DONT_USE_CELLS bars through *xp*, for the tree step's hold pass
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# clock tree
# the project's trunk and branch builder runs around the tree step, and times
# and repairs after it from the functional SDC
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)

# routing
# The clock trunks are routed first, alone and on their layers, and fixed before the other nets
# (trunk_route.tcl and trunk_pass.tcl, which the Makefile runs between global and detailed
# routing; the specification, section Layers and reserved tracks). The lower layers stay open
# within TRUNK_PIN_WINDOW of each trunk pin, inside the TRUNK_PIN_ACCESS that the trunk rule
# allows, and nets that still run outside it are routed again alone, up to TRUNK_REPAIR_ROUNDS times.
export TRUNK_PIN_WINDOW = 0.6
export TRUNK_PIN_ACCESS = 1.0
export TRUNK_ROUTE_ITERATIONS = 20
export TRUNK_REPAIR_ROUNDS = 2
