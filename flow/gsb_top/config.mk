PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = gsb_top
export DESIGN_NICKNAME = gsb_top
export WORK_HOME = $(PROJECT_HOME)/build/gsb_top

export OPENROAD_EXE ?= $(shell command -v openroad)
export YOSYS_EXE ?= $(shell command -v yosys)

# design
# The slice's own modules stay out: its Liberty view stands for it, and slang turns a
# blackboxed module's genvars into parameters that the view does not have.
SLICE_ONLY = gsb_slice gsb_scale gsb_bank gsb_actbank gsb_offgrad
export VERILOG_FILES = $(PROJECT_HOME)/rtl/gsb_pkg.sv $(filter-out \
  $(foreach module,gsb_pkg $(SLICE_ONLY),%/$(module).sv),$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_HOME)/flow/sdc/gsb_top.func.sdc

# The slice is a hardened block: its abstract and timing views come from its own run.
SLICE_RESULTS = $(PROJECT_HOME)/build/gsb_slice/results/asap7/gsb_slice/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SLICE_RESULTS)/gsb_slice.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_RESULTS)/gsb_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MAX_ROUTING_LAYER = M7
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_RESULTS)/gsb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_RESULTS)/gsb_slice_fast.lib

# The platform assigns DONT_USE_CELLS with '=', so a plain setting here is lost.
# DFFHQx4 has no scan twin and would otherwise take every flop.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# electrical repair
# Every repair_design keeps 30% of the slew and capacitance limits in hand, for the coupling
# that the estimates leave out on the long buses of the band.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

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
# The stock step sizes the core from every instance; floorplan.tcl replaces it with the
# die fixed at RTL freeze, four slices and five channels wide and half as tall.
export CORE_UTILIZATION = 20
export TOP_DIE_WIDTH = 416.88
export TOP_DIE_HEIGHT = 208.44
export TOP_CHANNEL = 10
export TOP_SLICE_GRID_X = 0.768
export TOP_SLICE_GRID_Y = 0.96
export TOP_RESERVED_M7_EVERY = 4
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_stacks.tcl
export SLICE_STRAP_PITCH = 3.84
export SLICE_RESERVED_M6_EVERY = 5
# M8 straps stay under 1.805 um, beyond which every via from the single-cut stacks
# below would need two cuts
export TOP_M8_WIDTH = 1.76
export TOP_M8_SPACING = 1.0
export TOP_M8_PITCH = 6.0
export TOP_M9_WIDTH = 4.0
export TOP_M9_SPACING = 2.0
export TOP_M9_PITCH = 20.0
export TOP_STACKS_PER_CROSSING = 2

# placement
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/free_scan.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
# improve_placement can leave two padded cells one site apart (DPL-0011)
export ENABLE_DPO = 0
export SCAN_CHAINS = 16
export SLICE_SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 350

# timing repair, from the tree on
# Hold margins by endpoint class, each at least the largest gap between the flow's estimate and
# sign-off that the release build showed for the class at that step. The tree step repairs by
# class (cts_top.tcl). The global route's repair takes one margin for every endpoint, so it takes
# the largest gap there, 11.7 ps at the slices' input pins. The chain heads' margin adds to the
# 30 ps that their scan inputs already take.
export HOLD_SLACK_MARGIN = 12
export HOLD_MARGIN_REGISTERS = 9
export HOLD_MARGIN_CHAIN_HEADS = 12
export HOLD_MARGIN_SRAM_PINS = 11
export HOLD_MARGIN_SLICE_PINS = 19
# the kit's hold cells, which DONT_USE_CELLS bars through *xp*, for the tree step's hold passes
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# clock tree
# the project's trunk runs from the clock pin to the slices and the band's branches,
# and the step times and repairs after it from the functional SDC
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_top.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)
# the chains walked again after the tree, each leaf buffer's flops together
export SCAN_RESTITCH_SWEEP = 1

# routing
export MIN_CLK_ROUTING_LAYER = M6
# The clock trunks are routed first, alone and on their layers, and fixed before the other nets
# (trunk_route.tcl and trunk_pass.tcl, which the Makefile runs between global and detailed
# routing; the specification, section Layers and reserved tracks). The lower layers stay open
# within TRUNK_PIN_WINDOW of each trunk pin, inside the TRUNK_PIN_ACCESS that the trunk rule
# allows, and nets that still run outside it are routed again alone, up to TRUNK_REPAIR_ROUNDS times.
export TRUNK_PIN_WINDOW = 0.6
export TRUNK_PIN_ACCESS = 1.0
export TRUNK_ROUTE_ITERATIONS = 20
export TRUNK_REPAIR_ROUNDS = 3

# hold repair on the routed top
# The slices' input pins take their hold requirement from the slices' views, and the tree
# step's repair on estimated wires left up to 5.4 ps of it open at FF. They are repaired
# again on the extracted layout, with a margin for the change that the new routing brings.
export ECO_HOLD_MARGIN = 8

# final report
# Sign-off judges the static drop from the bumps. The flow's own analysis would stop
# on M8 and M9, which the platform gives no resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
