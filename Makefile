# ============================================================
# Makefile
# Flow stages and checks of the sldc block
# ============================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DEFAULT_GOAL := place

# A stage whose recipe fails part way loses its result, so that the next
# run does the whole stage again rather than take a half-made database.
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD   := build
WORK    := $(BUILD)/orfs
RESULTS := $(WORK)/results/ihp-sg13g2/sldc/base
REPORTS := $(WORK)/reports/ihp-sg13g2/sldc/base
LOGS    := $(WORK)/logs/ihp-sg13g2/sldc/base
STAMPS  := $(BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK)

TIMING_OPENROAD = FLOW_DIR=flow RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
                  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 openroad -no_init -no_splash -threads 8 -exit

GLOBAL_PLACED    := $(RESULTS)/3_3_place_gp.odb
PLACED           := $(RESULTS)/3_place.odb
CLOCKED          := $(RESULTS)/4_cts.odb
DETAIL_ROUTED    := $(RESULTS)/5_2_route.odb
ANTENNA_REPAIRED := $(RESULTS)/5_3_fillcell.odb
ECO_REPAIRED     := $(RESULTS)/5_4_eco.odb
CLOCK_REPAIRED   := $(RESULTS)/5_5_clock_repair.odb
TIMED            := $(RESULTS)/5_6_timing.odb
ROUTED           := $(RESULTS)/5_route.odb
FINAL            := $(RESULTS)/6_final.odb
GDS              := $(RESULTS)/6_final.gds

.PHONY: FORCE

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

# The flow builds release 1.4, whose sources are release 1.0's frozen RTL and
# testbench with the patches of eco/ applied, in this order, to a copy in
# $(SRC). Release 1.2's flow reads release 1.1's copy in $(ECO1_SRC).
SRC     := $(BUILD)/src
PATCHES := eco/clock_stop_rtl.patch eco/count_ok_rtl.patch eco/count_ok_tb.patch \
           eco/ring_crossing_rtl.patch eco/ring_crossing_tb.patch
RTL     := $(SRC)/rtl/sldc_pkg.sv \
           $(patsubst rtl/%,$(SRC)/rtl/%,$(filter-out rtl/sldc_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# $(1) folder, $(2) patches. The copy is made afresh each time and only
# files whose content moved are replaced, so that their dates stay
# otherwise.
define copy_sources
	rm -rf $(1).new && mkdir -p $(1).new $(1)
	cp -r rtl tb $(1).new/
	for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(1).new < $$patch; \
	done
	rsync -rc --delete $(1).new/ $(1)/
	rm -rf $(1).new
endef

.PHONY: sources

sources:
	$(call copy_sources,$(SRC),$(PATCHES))

# ------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Its key file holds a hash of those inputs and is rewritten only when
# the hash moves, so make sees a new date only then. Blank lines of
# config.mk do not count, so a new section leaves the others' keys alone.

# the Design section of config.mk and one stage's own section
settings = awk -v stage='$(1)' '\
  /^\# -+$$/ { ruled = 1; next } \
  ruled && /^\# / { section = substr($$0, 3); ruled = 0; next } \
  { ruled = 0 } \
  NF && (section == "Design" || section == stage)' flow/config.mk

TOOLS := $(shell { yosys -V; openroad -version; } 2>/dev/null)

# $(1) stage, $(2) section of config.mk, $(3) files read, $(4) stages before
define stage_key
$(STAMPS)/$(1).key: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(TOOLS)'; $$(call settings,$(2)); cat $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_key,synth,Synthesis,$(RTL) constraints/sldc_func.sdc,sources))
$(eval $(call stage_key,floorplan,Floorplan,\
  $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc \
  flow/floorplan.tcl flow/tracks.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl,\
  $(RESULTS)/1_synth.odb))
$(eval $(call stage_key,global_place,Placement,\
  $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
  flow/global_place.tcl flow/scan.tcl flow/supplies.tcl,\
  $(RESULTS)/2_floorplan.odb))
$(eval $(call stage_key,detail_place,Placement,\
  $(GLOBAL_PLACED) flow/padding.tcl flow/supplies.tcl,\
  $(GLOBAL_PLACED)))
$(eval $(call stage_key,cts,Clock tree,\
  $(PLACED) $(RESULTS)/3_place.sdc constraints/sldc_func.sdc \
  flow/clock_trunk.tcl flow/post_cts.tcl flow/padding.tcl flow/supplies.tcl,\
  $(PLACED)))
$(eval $(call stage_key,route,Routing,\
  $(CLOCKED) $(RESULTS)/4_cts.sdc flow/global_route.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/input_diodes.tcl \
  flow/clock_route.tcl flow/supplies.tcl flow/padding.tcl,\
  $(CLOCKED)))
$(eval $(call stage_key,eco,Routing repair,\
  $(DETAIL_ROUTED) flow/eco_antenna.tcl flow/padding.tcl flow/supplies.tcl,\
  $(DETAIL_ROUTED)))
$(eval $(call stage_key,eco_electrical,Routing repair,\
  $(ANTENNA_REPAIRED) flow/extract.tcl flow/eco_electrical.tcl flow/input_diodes.tcl flow/padding.tcl \
  flow/supplies.tcl,\
  $(ANTENNA_REPAIRED)))
$(eval $(call stage_key,clock_repair,Routing repair,\
  $(ECO_REPAIRED) flow/clock_repair.tcl flow/tree_nets.tcl,\
  $(ECO_REPAIRED)))
$(eval $(call stage_key,timing,Routing repair,\
  $(CLOCK_REPAIRED) $(RESULTS)/5_1_grt.sdc flow/lp/extract_corners.tcl flow/lp/eco_timing.tcl \
  flow/input_diodes.tcl flow/lp/drc_repair.tcl flow/global_route.tcl flow/padding.tcl flow/supplies.tcl \
  flow/net_names.tcl,\
  $(CLOCK_REPAIRED)))
$(eval $(call stage_key,clock_layers,Routing repair,\
  $(TIMED) flow/clock_repair.tcl flow/tree_nets.tcl,\
  $(TIMED)))
$(eval $(call stage_key,final,Routing,\
  $(ROUTED) $(RESULTS)/5_route.sdc,\
  $(ROUTED)))

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

.PHONY: synth floorplan global-place place clock-tree route final ci-flow cells

synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key
	$(ORFS) do-floorplan

global-place: $(GLOBAL_PLACED)
$(GLOBAL_PLACED): $(STAMPS)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(PLACED)
$(PLACED): $(STAMPS)/detail_place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

clock-tree: $(CLOCKED)
$(CLOCKED): $(STAMPS)/cts.key
	$(ORFS) do-4_1_cts do-4_cts

route: $(ROUTED)
# Decap, fill and the clock tree nets go in between global and detailed
# routing, in a session of their own at the flow's thread count.
$(DETAIL_ROUTED): $(STAMPS)/route.key
	$(ORFS) do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_1_grt_global.odb
	FLOW_DIR=flow RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_init -no_splash -threads 8 -exit flow/clock_route.tcl 2>&1 | tee $(LOGS)/5_1_2_clock_route.log
	$(ORFS) do-5_2_route

# The antenna repair on the routed database runs ahead of the fill step.
$(ANTENNA_REPAIRED): $(STAMPS)/eco.key
	$(ORFS) do-5_3_fillcell

# Slew and capacitance are repaired on extracted wires, in a session of
# its own.
$(ECO_REPAIRED): $(STAMPS)/eco_electrical.key
	RESULTS_DIR=$(RESULTS) openroad -no_init -no_splash -threads 8 -exit flow/extract.tcl 2>&1 \
	  | tee $(LOGS)/5_4_extract.log
	FLOW_DIR=flow RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	  openroad -no_init -no_splash -threads 8 -exit flow/eco_electrical.tcl 2>&1 | tee $(LOGS)/5_4_eco.log

# Tree nets that the repairs' detailed routing moved off Metal4 and
# Metal5 are routed again alone, in a session of their own.
$(CLOCK_REPAIRED): $(STAMPS)/clock_repair.key
	FLOW_DIR=flow RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_init -no_splash -threads 8 -exit flow/clock_repair.tcl 2>&1 | tee $(LOGS)/5_5_clock_repair.log
	$(ORFS) do-5_route.sdc
	mv $(RESULTS)/5_route.odb $@

# Setup and hold are repaired on the routed wires, extracted and scaled
# to sign-off's corner factors, by release 1.2's timing stage. The repair
# at global routing works on estimated wires, and in runs R6 and R7 one
# clock gate enable read 0.08 to 0.09 ns short at sign-off where that
# repair saw it met.
$(TIMED): $(STAMPS)/timing.key
	cp $(CLOCK_REPAIRED) $(RESULTS)/5_6_timing.odb
	LP_EXTRACT_DB=5_6_timing.odb $(TIMING_OPENROAD) flow/lp/extract_corners.tcl 2>&1 | tee $(LOGS)/5_6_extract.log
	LP_TIMING_DB=5_6_timing.odb LP_TIMING_SDC=$(RESULTS)/5_1_grt.sdc LP_TIMING_REPORT=5_route_timing_drc.rpt \
	  $(TIMING_OPENROAD) flow/lp/eco_timing.tcl 2>&1 | tee $(LOGS)/5_6_eco_timing.log
	rm -f $(REPORTS)/5_route_timing_drc_repair_*.rpt
	for round in 1 2 3; do \
	  LP_DRC_DB=5_6_timing.odb LP_DRC_REPORT=5_route_timing_drc.rpt LP_DRC_ROUND=$$round \
	    $(TIMING_OPENROAD) flow/lp/drc_repair.tcl 2>&1 | tee $(LOGS)/5_6_2_drc_repair_$$round.log; \
	done
	NAMES_DB=5_6_timing.odb $(TIMING_OPENROAD) flow/net_names.tcl 2>&1 | tee $(LOGS)/5_6_3_net_names.log

# The routing repair rounds of the timing stage can move tree nets off
# Metal4 and Metal5 too (3 nets in runs R10 and R11), so the clock repair
# runs once more on its result, in a session of its own.
$(ROUTED): $(STAMPS)/clock_layers.key
	CLOCK_REPAIR_IN=5_6_timing.odb CLOCK_REPAIR_OUT=5_7_clock_layers.odb CLOCK_REPAIR_REPORT=5_7_clock_layers_drc.rpt \
	  FLOW_DIR=flow RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_init -no_splash -threads 8 -exit flow/clock_repair.tcl 2>&1 | tee $(LOGS)/5_7_clock_layers.log
	mv $(RESULTS)/5_7_clock_layers.odb $@

# The final report writes 6_final.odb before it deletes the routing
# obstructions, so the reserved Metal5 tracks stay in the database.
final: $(GDS)
$(GDS): $(STAMPS)/final.key
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

ci-flow: global-place

cells: $(RESULTS)/1_synth.odb
	tclsh scripts/cell_count.tcl $(REPORTS)/synth_stat.txt

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

.PHONY: bench lock-lp early check-floorplan check-place check-scan check-fault check-scan-fault ci clean-flow

bench: sources
	signoff run signoff/sldc_eco2.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-bench

# Release 1.2 runs 1.1's bench, so CI checks only its level's lock and
# design. Where the locked copy is missing, as in CI, the lock check has
# nothing to compare, and a run of it alone would judge nothing.
lock-lp: eco1-sources
	signoff run signoff/sldc_lp.toml --only lock,design --out $(BUILD)/signoff/ci-lock-lp

early: $(GLOBAL_PLACED)
	signoff run signoff/sldc_eco2.toml --early $(GLOBAL_PLACED) --out $(BUILD)/signoff/ci-early

# $(1) placed database
check_floorplan = \
	for mode in func shift; do \
	  CHECK_MODE=$$mode FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(1) \
	    openroad -no_init -no_splash -threads 8 -exit scripts/check_floorplan.tcl; \
	done

check-floorplan: $(GLOBAL_PLACED)
	$(call check_floorplan,$(GLOBAL_PLACED))

check-place: $(PLACED)
	$(call check_floorplan,$(PLACED))

# Global placement stitches the chains and lists their order.
check-scan: $(GLOBAL_PLACED)
	scripts/check_scan_shift --db $(GLOBAL_PLACED) --chains $(BUILD)/scan/chains.txt --work $(BUILD)/scan/shift

.PHONY: picture

picture: $(PLACED)
	sh scripts/layout_picture.tcl $(BUILD)/picture/sldc_placed.png $(PLACED)

# The flow runs even when the bench fails, so that one run reports both.
ci:
	status=0; \
	$(MAKE) bench || status=1; \
	$(MAKE) lock-lp || status=1; \
	$(MAKE) check-reset || status=1; \
	$(MAKE) check-mbist-faults || status=1; \
	$(MAKE) check-antenna-fault || status=1; \
	$(MAKE) ci-flow early check-floorplan check-scan || status=1; \
	exit $$status

check-fault: $(GLOBAL_PLACED)
	openroad -no_init -no_splash -exit tests/rotated_macro_fault.tcl
	openroad -no_init -no_splash -exit tests/outline_fault.tcl

check-scan-fault: $(GLOBAL_PLACED)
	openroad -no_init -no_splash -exit tests/scan_link_fault.tcl

.PHONY: check-reset

check-reset: sources
	bash scripts/check_reset_x.sh $(SRC)/rtl

clean-flow:
	rm -rf $(WORK) $(STAMPS)

# ------------------------------------------------------------
# Memory test
# ------------------------------------------------------------

.PHONY: check-mbist-faults check-mbist-faults-fault

MBIST       := $(BUILD)/mbist
MBIST_BIN   := $(MBIST)/obj/sldc_mbist_faults_tb
MBIST_RTL    = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
MBIST_TB    := tb/sldc_tb_pkg.sv tb/sldc_mbist_faults_tb.sv

# kit models of the history macro and of the clock gate cell
MBIST_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MBIST_MODELS := $(MBIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(MBIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(MBIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(MBIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The bench binds a fault injector into the kit's macro model, which the
# sign-off bench may not do, so it is built and run here instead.
$(MBIST_BIN): design.json $(MBIST_RTL) $(MBIST_TB) $(MBIST_MODELS)
	@mkdir -p $(MBIST)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
	  --top-module sldc_mbist_faults_tb --Mdir $(MBIST)/obj -o sldc_mbist_faults_tb \
	  $(MBIST_MODELS) $(MBIST_RTL) $(MBIST_TB) > $(MBIST)/build.log 2>&1 || { tail -20 $(MBIST)/build.log; exit 1; }

check-mbist-faults: $(MBIST_BIN)
	$(MBIST_BIN) 2>&1 | tee $(MBIST)/faults.log

# With injection off, the bench must fail on the three faulty lanes and
# on nothing else.
check-mbist-faults-fault: $(MBIST_BIN)
	if $(MBIST_BIN) +no_faults > $(MBIST)/no_faults.log 2>&1; then \
	  echo "check-mbist-faults-fault: FAIL, the bench passed without faults"; \
	  exit 1; \
	fi
	grep -E '^(ERROR|MBIST FAULTS)' $(MBIST)/no_faults.log
	errors=$$(grep -c '^ERROR' $(MBIST)/no_faults.log); \
	misses=$$(grep -cE '^ERROR .*: lane [123] reads mbist_fail 0, expected 1$$' $(MBIST)/no_faults.log); \
	if [[ $$errors -eq 3 && $$misses -eq 3 ]] && grep -q '^MBIST FAULTS FAIL' $(MBIST)/no_faults.log; then \
	  echo "check-mbist-faults-fault: PASS, lanes 1 to 3 failed the bench with no faults injected"; \
	else \
	  echo "check-mbist-faults-fault: FAIL, $$errors errors, of which $$misses are the expected ones"; \
	  exit 1; \
	fi

# ------------------------------------------------------------
# Routed database checks
# ------------------------------------------------------------

.PHONY: check-routed check-rules check-utilization check-rail-taps check-clocks \
        check-current check-scan-final check-reset-final check-input-diodes check-antenna-gds \
        check-routed-fault

SIGNOFF_DIR := $(BUILD)/signoff/sldc_eco2
OPENROAD    := openroad -no_init -no_splash -threads 4 -exit

# The checks read release 1.4's database unless these name another.
CHECK_ODB     ?= $(FINAL)
CHECK_GDS     ?= $(GDS)
CHECK_SDC     ?= $(RESULTS)/6_final.sdc
CHECK_SIGNOFF ?= $(SIGNOFF_DIR)
CHECK_RTL     ?= $(SRC)/rtl
CHECK_OUT     ?= $(BUILD)
CHECK_CHAINS  ?= $(BUILD)/scan/chains.txt

check-rules: $(CHECK_GDS)
	ODB=$(CHECK_ODB) SDC=$(CHECK_SDC) $(OPENROAD) scripts/check_rules.tcl

check-utilization: $(CHECK_GDS)
	ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_utilization.tcl

check-rail-taps: $(CHECK_GDS)
	ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_rail_taps.tcl

# One corner a session, with sign-off's extraction where a run has made it.
# Both corners report before a fault at either fails the target.
check-clocks: $(CHECK_GDS)
	status=0; \
	for corner in slow fast; do \
	  spef=$$(ls $(CHECK_SIGNOFF)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
	  CORNER=$$corner ODB=$(CHECK_ODB) SDC=$(CHECK_SDC) SPEF=$$spef \
	    $(OPENROAD) scripts/clock_report.tcl | tee $(CHECK_OUT)/clock_report_$$corner.txt || status=1; \
	done; \
	exit $$status

# Reads the supply currents of the last sign-off run.
check-current: $(CHECK_GDS)
	ODB=$(CHECK_ODB) CURRENT_DIR=$(CHECK_SIGNOFF)/ir $(OPENROAD) scripts/check_current_density.tcl

check-scan-final: $(CHECK_GDS)
	scripts/check_scan_shift --db $(CHECK_ODB) --chains $(CHECK_CHAINS) --work $(CHECK_OUT)/scan/shift-final

check-reset-final:
	bash scripts/check_reset_x.sh $(CHECK_RTL) $(CHECK_OUT)/reset_x

check-input-diodes: $(CHECK_GDS)
	ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_input_diodes.tcl

# The kit's antenna deck, with a protection counted only from the metal
# that joins it, on the GDS with the macros' own metal and gates. It runs
# for about an hour at four threads.
check-antenna-gds: $(CHECK_GDS)
	python3 scripts/check_antenna_gds.py $(CHECK_GDS) sldc $(CHECK_OUT)/antenna_gds --threads 4

check-routed: check-rules check-utilization check-rail-taps check-clocks check-current check-scan-final \
              check-reset-final check-input-diodes check-antenna-gds

check-routed-fault: $(GDS)
	ODB=$(FINAL) SDC=$(RESULTS)/6_final.sdc $(OPENROAD) tests/rules_fault.tcl
	ODB=$(FINAL) $(OPENROAD) tests/utilization_fault.tcl
	bash tests/clock_lead_fault.sh $(CLOCKED)
	bash tests/current_density_fault.sh $(FINAL) $(SIGNOFF_DIR)/ir
	bash tests/round_trip_fault.sh $(FINAL) $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
	ODB=$(FINAL) $(OPENROAD) tests/input_diode_fault.tcl
	$(MAKE) check-antenna-fault

# The GDS antenna check on the two small layouts of
# tests/cases/antenna_case.py: it must fail the bare macro input and pass
# the one with its diode.
.PHONY: check-antenna-fault
check-antenna-fault:
	bash tests/antenna_gds_fault.sh $(BUILD)/antenna_fault

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# The views are written from the signed-off run and never rebuild it.
# VIEW_ODB, VIEW_GDS and VIEW_SPEF_DIR can name a copy of another run.
VIEWS          ?= $(BUILD)/views
VIEW_ODB       ?= $(FINAL)
VIEW_GDS       ?= $(GDS)
VIEW_SPEF_DIR  ?= $(SIGNOFF_DIR)/parasitics
VIEW_SPEF_SLOW ?= $(VIEW_SPEF_DIR)/slow_1p08V_125C.spef
VIEW_SPEF_FAST ?= $(VIEW_SPEF_DIR)/fast_1p32V_m40C.spef
VIEW_CHAINS    ?= $(BUILD)/scan/chains.txt

VIEW_INPUTS = ODB=$(VIEW_ODB) GDS=$(VIEW_GDS) SPEF_SLOW=$(VIEW_SPEF_SLOW) SPEF_FAST=$(VIEW_SPEF_FAST)

.PHONY: views check-views view-set check-view-set check-views-fault

# make views writes release 1.4's views to build/views, and check-views
# reads them back.
views:
	$(MAKE) view-set

check-views:
	$(MAKE) check-view-set

# Every view is written and read back in sessions of one thread, at most
# four at once, with their logs in $(VIEWS)/logs.
view-set:
	@mkdir -p $(VIEWS)
	VIEWS=$(VIEWS) $(VIEW_INPUTS) openroad -no_init -no_splash -threads 1 -exit \
	  scripts/write_views.tcl 2>&1 | tee $(VIEWS)/views.log
	cp $(VIEW_CHAINS) $(VIEWS)/sldc_scan_chains.txt

check-view-set:
	VIEWS=$(VIEWS) ODB=$(VIEW_ODB) tclsh scripts/read_back_views.tcl 2>&1 | tee $(VIEWS)/check_views.log

# The faults are seeded from the views that make views wrote.
check-views-fault:
	ODB=$(VIEW_ODB) LEF=$(VIEWS)/sldc.lef openroad -no_init -no_splash -threads 1 -exit tests/abstract_fault.tcl
	VIEWS=$(VIEWS) ODB=$(VIEW_ODB) tclsh tests/view_fault.tcl

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

.PHONY: signoff

# Release 1.4 from this checkout to GDS, the sign-off command, then the
# project's own checks and the views. Every step runs even when one
# before it fails, so that one run reports all of them. RECORD=--record
# renews runs/signoff.csv after a change that moves the figures. Release
# 1.2 is built and signed off by make signoff-lp.
LP_RECORD        ?= $(RECORD)
LP_SIGNOFF_DIR   := $(BUILD)/signoff/sldc_lp
LP_CHECKS         = CHECK_ODB=$(LP_FINAL) CHECK_GDS=$(LP_GDS) CHECK_SDC=$(LP_RESULTS)/6_final.sdc \
                    CHECK_SIGNOFF=$(LP_SIGNOFF_DIR) CHECK_RTL=$(ECO1_SRC)/rtl CHECK_OUT=$(LP) \
                    CHECK_CHAINS=$(BUILD)/scan-lp/chains.txt
LP_VIEWS          = VIEWS=$(BUILD)/views-1.2 VIEW_ODB=$(LP_FINAL) VIEW_GDS=$(LP_GDS) \
                    VIEW_SPEF_DIR=$(LP_SIGNOFF_DIR)/parasitics VIEW_CHAINS=$(BUILD)/scan-lp/chains.txt

.PHONY: signoff-lp check-routed-lp views-lp check-views-lp

signoff:
	status=0; \
	$(MAKE) final || status=1; \
	signoff run signoff/sldc_eco2.toml $(RECORD) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) -k check-routed views check-views || status=1; \
	exit $$status

signoff-lp:
	status=0; \
	$(MAKE) lp || status=1; \
	signoff run signoff/sldc_lp.toml $(LP_RECORD) --out $(LP_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k check-routed-lp views-lp check-views-lp || status=1; \
	exit $$status

check-routed-lp:
	@mkdir -p $(LP)
	$(MAKE) -k check-routed $(LP_CHECKS)

views-lp:
	$(MAKE) view-set $(LP_VIEWS)

check-views-lp:
	$(MAKE) check-view-set $(LP_VIEWS)

# ------------------------------------------------------------
# Reference model
# ------------------------------------------------------------

.PHONY: model

model:
	python3 model/generate_cases.py --out tests/cases
	python3 model/check_model.py

# ------------------------------------------------------------
# Release 1.1 sources
# ------------------------------------------------------------

# Release 1.2's flow starts from release 1.1's RTL, the patches of
# functional ECO 1 on release 1.0's, synthesized with 1.0's settings as
# the flow variant eco1.

.PHONY: eco1-sources eco1-synth

ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := eco/clock_stop_rtl.patch eco/count_ok_rtl.patch eco/count_ok_tb.patch
ECO1_RESULTS  := $(WORK)/results/ihp-sg13g2/sldc/eco1
ECO1_REPORTS  := $(WORK)/reports/ihp-sg13g2/sldc/eco1
ECO1_LOGS     := $(WORK)/logs/ihp-sg13g2/sldc/eco1
ECO1_RTL      := $(ECO1_SRC)/rtl/sldc_pkg.sv \
                 $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(filter-out rtl/sldc_pkg.sv,$(sort $(wildcard rtl/*.sv))))

eco1-sources:
	$(call copy_sources,$(ECO1_SRC),$(ECO1_PATCHES))

$(eval $(call stage_key,eco1_synth,Synthesis,$(ECO1_RTL) constraints/sldc_func.sdc,eco1-sources))

eco1-synth: $(ECO1_RESULTS)/1_synth.odb
$(ECO1_RESULTS)/1_synth.odb: $(STAMPS)/eco1_synth.key
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL))" \
	  do-yosys-canonicalize do-yosys do-1_synth

# Release 1.1's layout was release 1.0's final database changed by
# eco/instances.tcl, eco/cones.py, eco/eco1.tcl and flow/clock_repair.tcl.
# Release 1.4 is laid out afresh, so those scripts and
# eco/frozen_except.py run only at commit 6943886, release 1.1.

# ------------------------------------------------------------
# Extra DRC rules
# ------------------------------------------------------------

# The kit's extra rules take about an hour on this die, so working and
# release runs leave them out. They run once on each signed-off GDS, in a
# drc-only run from a copy of the level whose shared settings turn them
# on. DRC_LEVEL names the level (sldc_eco2 or sldc_lp).
.PHONY: drc-extra

DRC_LEVEL ?= sldc_eco2
DRC_EXTRA := $(BUILD)/drc-extra/$(DRC_LEVEL)

drc-extra:
	@mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/sldc_block.toml > $(DRC_EXTRA)/block.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/block.toml
	sed 's|"signoff/sldc_block.toml"|"$(DRC_EXTRA)/block.toml"|' signoff/$(DRC_LEVEL).toml > $(DRC_EXTRA)/$(DRC_LEVEL).toml
	grep -q '"$(DRC_EXTRA)/block.toml"' $(DRC_EXTRA)/$(DRC_LEVEL).toml
	signoff run $(DRC_EXTRA)/$(DRC_LEVEL).toml --only drc --out $(BUILD)/signoff/drc-extra-$(DRC_LEVEL) \
	  2>&1 | tee $(DRC_EXTRA)/drc.log

# ------------------------------------------------------------
# Release 1.2 (flow variant lp)
# ------------------------------------------------------------

# Release 1.1's netlist implemented again for lower clock power, with
# settings and scripts of its own in flow/lp. Its stages read none of
# 1.0's or 1.1's results except 1.1's synthesized netlist, so it can run
# beside them. It places and builds its tree at four threads and routes,
# as 1.0 does, at eight. Its keys hash the sections of both
# configuration files, as 1.0's do.
LP           := $(BUILD)/lp
LP_RESULTS   := $(WORK)/results/ihp-sg13g2/sldc/lp
LP_REPORTS   := $(WORK)/reports/ihp-sg13g2/sldc/lp
LP_LOGS      := $(WORK)/logs/ihp-sg13g2/sldc/lp
LP_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/lp/config.mk WORK_HOME=$(CURDIR)/$(WORK)
LP_OPENROAD   = FLOW_DIR=flow LP_DIR=flow/lp RESULTS_DIR=$(LP_RESULTS) REPORTS_DIR=$(LP_REPORTS) \
                  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 openroad -no_init -no_splash -threads 8 -exit

LP_SYNTHED    := $(LP_RESULTS)/1_synth.odb
LP_FLOORPLAN  := $(LP_RESULTS)/2_floorplan.odb
LP_GLOBAL     := $(LP_RESULTS)/3_3_place_gp.odb
LP_PLACED     := $(LP_RESULTS)/3_place.odb
LP_CLOCKED    := $(LP_RESULTS)/4_cts.odb
LP_DETAILED   := $(LP_RESULTS)/5_2_route.odb
LP_ANTENNA    := $(LP_RESULTS)/5_3_fillcell.odb
LP_REPAIRED   := $(LP_RESULTS)/5_4_eco.odb
LP_CLOCK_REPAIRED := $(LP_RESULTS)/5_5_clock_repair.odb
LP_TIMED      := $(LP_RESULTS)/5_6_timing.odb
LP_TIMED2     := $(LP_RESULTS)/5_7_timing2.odb
LP_ROUTED     := $(LP_RESULTS)/5_route.odb
LP_FINAL      := $(LP_RESULTS)/6_final.odb
LP_GDS        := $(LP_RESULTS)/6_final.gds

# the Design section and one stage's section of both configuration files
lp_settings = for file in flow/config.mk flow/lp/config.mk; do \
  awk -v stage='$(1)' '\
  /^\# -+$$/ { ruled = 1; next } \
  ruled && /^\# / { section = substr($$0, 3); ruled = 0; next } \
  { ruled = 0 } \
  NF && (section == "Design" || section == stage)' $$file; done

# $(1) stage, $(2) section of the configuration, $(3) files read, $(4) stages before
define lp_stage_key
$(STAMPS)/$(1).key: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(TOOLS)'; $$(call lp_settings,$(2)); cat $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call lp_stage_key,lp_synth,Synthesis,$(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_synth.sdc,$(ECO1_RESULTS)/1_synth.odb))
$(eval $(call lp_stage_key,lp_floorplan,Floorplan,\
  $(LP_RESULTS)/1_2_yosys.v $(LP_RESULTS)/1_synth.sdc \
  flow/floorplan.tcl flow/tracks.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl,$(LP_SYNTHED)))
$(eval $(call lp_stage_key,lp_global_place,Placement,\
  $(LP_FLOORPLAN) $(LP_RESULTS)/2_floorplan.sdc flow/global_place.tcl flow/scan.tcl flow/supplies.tcl \
  flow/lp/global_place.tcl flow/lp/slots.tcl flow/lp/even.tcl,$(LP_FLOORPLAN)))
$(eval $(call lp_stage_key,lp_detail_place,Detailed placement,\
  $(LP_GLOBAL) flow/padding.tcl flow/supplies.tcl flow/lp/legalize.tcl flow/lp/slots.tcl flow/lp/even.tcl \
  flow/lp/ties.tcl,$(LP_GLOBAL)))
$(eval $(call lp_stage_key,lp_cts,Clock tree,\
  $(LP_PLACED) $(LP_RESULTS)/3_place.sdc constraints/sldc_func.sdc flow/clock_trunk.tcl flow/post_cts.tcl \
  flow/padding.tcl flow/supplies.tcl flow/lp/clock_tree.tcl flow/lp/post_cts.tcl flow/lp/balance.tcl \
  flow/lp/clock_groups.tcl flow/lp/size_tree.tcl flow/lp/trim_tree.tcl flow/lp/swap_master.tcl,$(LP_PLACED)))
$(eval $(call lp_stage_key,lp_route,Routing,\
  $(LP_CLOCKED) $(LP_RESULTS)/4_cts.sdc flow/global_route.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/input_diodes.tcl \
  flow/clock_route.tcl flow/supplies.tcl flow/padding.tcl,\
  $(LP_CLOCKED)))
$(eval $(call lp_stage_key,lp_eco,Routing repair,$(LP_DETAILED) flow/eco_antenna.tcl flow/padding.tcl flow/supplies.tcl,$(LP_DETAILED)))
$(eval $(call lp_stage_key,lp_eco_electrical,Routing repair,\
  $(LP_ANTENNA) flow/extract.tcl flow/eco_electrical.tcl flow/input_diodes.tcl flow/padding.tcl flow/supplies.tcl flow/global_route.tcl flow/lp/drc_repair.tcl,\
  $(LP_ANTENNA)))
$(eval $(call lp_stage_key,lp_clock_repair,Routing repair,\
  $(LP_REPAIRED) flow/clock_repair.tcl flow/tree_nets.tcl flow/global_route.tcl flow/padding.tcl \
  flow/lp/drc_repair.tcl,$(LP_REPAIRED)))
$(eval $(call lp_stage_key,lp_timing,Routing repair,\
  $(LP_CLOCK_REPAIRED) $(LP_RESULTS)/5_1_grt.sdc flow/lp/extract_corners.tcl flow/lp/eco_timing.tcl \
  flow/input_diodes.tcl flow/lp/drc_repair.tcl flow/global_route.tcl flow/padding.tcl flow/supplies.tcl,$(LP_CLOCK_REPAIRED)))
$(eval $(call lp_stage_key,lp_timing2,Routing repair,\
  $(LP_TIMED) $(LP_RESULTS)/5_1_grt.sdc flow/lp/extract_corners.tcl flow/lp/eco_timing.tcl \
  flow/input_diodes.tcl flow/lp/drc_repair.tcl flow/global_route.tcl flow/padding.tcl flow/supplies.tcl,$(LP_TIMED)))
$(eval $(call lp_stage_key,lp_legalize,Routing repair,\
  $(LP_TIMED2) flow/lp/eco_legalize.tcl flow/lp/drc_repair.tcl flow/global_route.tcl flow/padding.tcl \
  flow/supplies.tcl,$(LP_TIMED2)))
$(eval $(call lp_stage_key,lp_final,Routing,$(LP_ROUTED) $(LP_RESULTS)/5_route.sdc,$(LP_ROUTED)))

.PHONY: lp-synth lp-floorplan lp-global-place lp-place lp-clock-tree lp-route lp-final lp

# The netlist is 1.1's, synthesized with 1.0's settings (make eco1-synth).
# 1.0's electrical and clock repairs route, and so write a routing
# report, only when they change something. When the log of $(1) says that
# nothing changed ($(2)), the routing repair after it is given an empty
# report $(3); a report that is missing otherwise stops the routing repair
# (FLW 960).
lp_no_routing = if grep -q '$(2)' $(LP_LOGS)/$(1); then : > $(LP_REPORTS)/$(3); fi

lp-synth: $(LP_SYNTHED)
$(LP_SYNTHED): $(STAMPS)/lp_synth.key
	@mkdir -p $(LP_RESULTS) $(LP_REPORTS) $(LP_LOGS)
	cp $(ECO1_RESULTS)/1_synth.odb $(ECO1_RESULTS)/1_synth.sdc $(ECO1_RESULTS)/1_2_yosys.v $(LP_RESULTS)/

lp-floorplan: $(LP_FLOORPLAN)
$(LP_FLOORPLAN): $(STAMPS)/lp_floorplan.key
	$(LP_ORFS) do-floorplan

lp-global-place: $(LP_GLOBAL)
$(LP_GLOBAL): $(STAMPS)/lp_global_place.key
	$(LP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lp-place: $(LP_PLACED)
$(LP_PLACED): $(STAMPS)/lp_detail_place.key
	$(LP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

lp-clock-tree: $(LP_CLOCKED)
$(LP_CLOCKED): $(STAMPS)/lp_cts.key
	$(LP_ORFS) do-4_1_cts do-4_cts

lp-route: $(LP_ROUTED)
$(LP_DETAILED): $(STAMPS)/lp_route.key
	$(LP_ORFS) NUM_CORES=8 do-5_1_grt
	mv $(LP_RESULTS)/5_1_grt.odb $(LP_RESULTS)/5_1_1_grt_global.odb
	$(LP_OPENROAD) flow/clock_route.tcl 2>&1 | tee $(LP_LOGS)/5_1_2_clock_route.log
	$(LP_ORFS) NUM_CORES=8 do-5_2_route

$(LP_ANTENNA): $(STAMPS)/lp_eco.key
	$(LP_ORFS) NUM_CORES=8 do-5_3_fillcell

$(LP_REPAIRED): $(STAMPS)/lp_eco_electrical.key
	RESULTS_DIR=$(LP_RESULTS) openroad -no_init -no_splash -threads 8 -exit flow/extract.tcl 2>&1 \
	  | tee $(LP_LOGS)/5_4_extract.log
	rm -f $(LP_REPORTS)/5_route_eco_drc.rpt $(LP_REPORTS)/5_route_eco_drc_repair_*.rpt
	$(LP_OPENROAD) flow/eco_electrical.tcl 2>&1 | tee $(LP_LOGS)/5_4_eco.log
	$(call lp_no_routing,5_4_eco.log,Electrical repair: 0 cells added or resized,5_route_eco_drc.rpt)
	for round in 1 2 3; do \
	  LP_DRC_DB=5_4_eco.odb LP_DRC_REPORT=5_route_eco_drc.rpt LP_DRC_ROUND=$$round \
	    $(LP_OPENROAD) flow/lp/drc_repair.tcl 2>&1 | tee $(LP_LOGS)/5_4_2_drc_repair_$$round.log; \
	done

$(LP_CLOCK_REPAIRED): $(STAMPS)/lp_clock_repair.key
	rm -f $(LP_REPORTS)/5_route_clock_repair_drc.rpt $(LP_REPORTS)/5_route_clock_repair_drc_repair_*.rpt
	$(LP_OPENROAD) flow/clock_repair.tcl 2>&1 | tee $(LP_LOGS)/5_5_clock_repair.log
	$(call lp_no_routing,5_5_clock_repair.log,Clock repair: 0 of [0-9]* tree nets off,5_route_clock_repair_drc.rpt)
	for round in 1 2 3; do \
	  LP_DRC_DB=5_route.odb LP_DRC_REPORT=5_route_clock_repair_drc.rpt LP_DRC_ROUND=$$round \
	    $(LP_OPENROAD) flow/lp/drc_repair.tcl 2>&1 | tee $(LP_LOGS)/5_5_2_drc_repair_$$round.log; \
	done
	mv $(LP_RESULTS)/5_route.odb $@

# Setup and hold repaired on the routed wires, extracted and scaled to
# sign-off's corner factors, and the changed nets routed again, in two
# passes: the routing of the first pass's changes costs some of what it
# gained, which the second pass, on the new wires, takes back.
$(LP_TIMED): $(STAMPS)/lp_timing.key
	cp $(LP_CLOCK_REPAIRED) $(LP_RESULTS)/5_route.odb
	LP_EXTRACT_DB=5_route.odb $(LP_OPENROAD) flow/lp/extract_corners.tcl 2>&1 \
	  | tee $(LP_LOGS)/5_6_extract.log
	LP_TIMING_DB=5_route.odb LP_TIMING_SDC=$(LP_RESULTS)/5_1_grt.sdc LP_TIMING_REPORT=5_route_timing_drc.rpt \
	  $(LP_OPENROAD) flow/lp/eco_timing.tcl 2>&1 | tee $(LP_LOGS)/5_6_eco_timing.log
	rm -f $(LP_REPORTS)/5_route_timing_drc_repair_*.rpt
	for round in 1 2 3; do \
	  LP_DRC_DB=5_route.odb LP_DRC_REPORT=5_route_timing_drc.rpt LP_DRC_ROUND=$$round \
	    $(LP_OPENROAD) flow/lp/drc_repair.tcl 2>&1 | tee $(LP_LOGS)/5_6_2_drc_repair_$$round.log; \
	done
	mv $(LP_RESULTS)/5_route.odb $@

$(LP_TIMED2): $(STAMPS)/lp_timing2.key
	cp $(LP_TIMED) $(LP_RESULTS)/5_route.odb
	LP_EXTRACT_DB=5_route.odb $(LP_OPENROAD) flow/lp/extract_corners.tcl 2>&1 \
	  | tee $(LP_LOGS)/5_7_extract.log
	LP_TIMING_DB=5_route.odb LP_TIMING_SDC=$(LP_RESULTS)/5_1_grt.sdc LP_TIMING_REPORT=5_route_timing2_drc.rpt \
	  $(LP_OPENROAD) flow/lp/eco_timing.tcl 2>&1 | tee $(LP_LOGS)/5_7_eco_timing.log
	rm -f $(LP_REPORTS)/5_route_timing2_drc_repair_*.rpt
	for round in 1 2 3; do \
	  LP_DRC_DB=5_route.odb LP_DRC_REPORT=5_route_timing2_drc.rpt LP_DRC_ROUND=$$round \
	    $(LP_OPENROAD) flow/lp/drc_repair.tcl 2>&1 | tee $(LP_LOGS)/5_7_2_drc_repair_$$round.log; \
	done
	$(LP_ORFS) NUM_CORES=8 do-5_route.sdc
	mv $(LP_RESULTS)/5_route.odb $@

# Cells that the timing repair sized up and its locked legalization left
# overlapping a neighbour are legalized with every cell free to move, and
# the nets of the moved cells routed again (flow/lp/eco_legalize.tcl).
$(LP_ROUTED): $(STAMPS)/lp_legalize.key
	cp $(LP_TIMED2) $(LP_RESULTS)/5_route.odb.new
	mv $(LP_RESULTS)/5_route.odb.new $@
	LP_LEGALIZE_DB=5_route.odb LP_LEGALIZE_REPORT=5_route_legalize_drc.rpt \
	  $(LP_OPENROAD) flow/lp/eco_legalize.tcl 2>&1 | tee $(LP_LOGS)/5_8_legalize.log
	rm -f $(LP_REPORTS)/5_route_legalize_drc_repair_*.rpt
	for round in 1 2 3; do \
	  LP_DRC_DB=5_route.odb LP_DRC_REPORT=5_route_legalize_drc.rpt LP_DRC_ROUND=$$round \
	    $(LP_OPENROAD) flow/lp/drc_repair.tcl 2>&1 | tee $(LP_LOGS)/5_8_2_drc_repair_$$round.log; \
	done

lp-final: $(LP_GDS)
$(LP_GDS): $(STAMPS)/lp_final.key
	$(LP_ORFS) NUM_CORES=8 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

lp: $(LP_GDS)
