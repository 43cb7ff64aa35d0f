# ============================================================
# config.mk
# Flow settings of the sldc block
# ============================================================

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM        := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME   = sldc
export PLATFORM      = ihp-sg13g2
export NUM_CORES     = 8

# release 1.0's RTL with the patches of eco/, copied by make sources
SOURCE_DIR           := $(PROJECT_DIR)/build/src/rtl
export VERILOG_FILES ?= $(SOURCE_DIR)/sldc_pkg.sv \
                        $(filter-out %/sldc_pkg.sv,$(sort $(wildcard $(SOURCE_DIR)/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/sldc_func.sdc

# views at both corners, history macros included
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

# The pins are placed by the project's own script, and that must not pull
# in the pad ring's views.
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# Yosys maps at the slow corner, where setup closes.
export LIB_FILES               = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS         = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7500

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Outline fixed at RTL freeze. The floorplan step reports the
# utilization of the netlist in this core and stops above the bound.
export DIE_AREA                  = 0 0 4052.16 1013.04
export CORE_AREA                 = 6.72 7.56 4045.44 1005.48
export FLOORPLAN_UTILIZATION     = 52
export FLOORPLAN_MAX_UTILIZATION = 53
export MACRO_PLACE_HALO          = 10.08 7.56

export REMOVE_ABC_BUFFERS        = 1
export MIN_ROUTING_LAYER         = Metal2
export MAX_ROUTING_LAYER         = Metal5

export PRE_FLOORPLAN_TCL         = $(PROJECT_DIR)/flow/floorplan.tcl
export MAKE_TRACKS               = $(PROJECT_DIR)/flow/tracks.tcl
export FOOTPRINT_TCL             = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL       = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL                   = $(PROJECT_DIR)/flow/pdn.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PLACE_DENSITY           = 0.55
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# The scan flops are stitched by location once they are placed, and the
# chain order is kept beside the work folder for the shift check. Every
# port buffer then moves next to its pin, ahead of repair.
export POST_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/global_place.tcl
export SCAN_CHAINS             = $(abspath $(WORK_HOME)/../scan/chains.txt)
export POST_RESIZE_TCL         = $(PROJECT_DIR)/flow/supplies.tcl
# The global placer pads every cell alike or none, so the padding of the
# large cells applies from legalization on.
export PRE_DETAIL_PLACE_TCL    = $(PROJECT_DIR)/flow/padding.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# The clk trunk and the lane roots are laid by script, and the tree
# builder grows the trees below them. Repair follows in the post hook,
# with the SDC read again on the built tree.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export BLOCK_SDC              = $(PROJECT_DIR)/constraints/sldc_func.sdc
export FLOW_DIR               = $(PROJECT_DIR)/flow
export SKIP_CTS_REPAIR_TIMING = 1

# Liberty allows a fanout of 8, at the leaves too.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 50
export CTS_BUF_DISTANCE       = 100

# Margins for the step from estimated to extracted wires: sign-off found
# macro pins 5% over their slew limit and 26% over their capacitance
# limit, and hold 0.2 ns short at slow, after the first routed run. In
# run R6 a clock gate enable behind a chain of weak buffers read 0.08 ns
# worse at sign-off than at global routing, where its repair stopped at
# +0.003 ns.
export SETUP_SLACK_MARGIN     = 0.15
export HOLD_SLACK_MARGIN      = 0.1
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 30
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# Diodes beside every input of the history macros and of the block,
# before the repairs and for the pins they move after them
# (flow/input_diodes.tcl).
export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_DIR)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/post_global_route.tcl
# The antenna repair of global routing runs in flow/post_global_route.tcl,
# with a legalization before the placement check (run D5).
export MAX_REPAIR_ANTENNAS_ITER_GRT  =

# Decap, fill and the clock tree nets go in between global and detailed
# routing (flow/clock_route.tcl, run by the project's Makefile), which
# leaves no room for diodes after it, so antenna repair ends at global
# routing.
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export FILL_CELLS                    = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# No metal fill in the block: the chip's fill covers it, and the
# platform's rules would also fill TopMetal2, which belongs to the chip.
export USE_FILL                      = 0

# ------------------------------------------------------------
# Routing repair
# ------------------------------------------------------------

# The few nets that break the antenna rule after detailed routing are
# repaired on the routed database, ahead of the fill step.
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/eco_antenna.tcl
