# ============================================================
# Makefile  Build targets of sense_dob
# ============================================================

DESIGN      := sense_dob
PROJECT_DIR := $(CURDIR)
BUILD       := build/$(DESIGN)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

PYTHON ?= /usr/bin/python3

# SRAM macros of the release being built: releases 1.0 to 1.6 have two.
# Release 1.7's targets and RELEASE=1.7 name its deeper macros.
BASE_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_MACROS ?= $(BASE_SRAMS)

# RTL sources as design.json lists them
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all
all: place check-floorplan

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# The build folder can outlive its checkout, so a stage follows the content
# of its source files rather than their dates. A stamp is rewritten only
# when the hash of its file changes.
STAMP_DIR := $(BUILD)/stamps
content = $(foreach file,$(1),$(STAMP_DIR)/$(file).sha256)

$(STAMP_DIR)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

include flow/flow.mk
include flow/eco.mk
include flow/eco2.mk
include flow/release_1_3.mk
include flow/release_1_4.mk
include flow/release_1_5.mk
include flow/release_1_6.mk
include flow/release_1_7.mk
include flow/release_1_8.mk
include flow/release_1_9.mk
include flow/release_1_10.mk
include flow/release_1_11.mk
include flow/release_1_12.mk
include flow/release_1_13.mk
include flow/release_1_14.mk
include flow/release_1_15.mk

# ------------------------------------------------------------
# Release under sign-off
# ------------------------------------------------------------

# RELEASE=1.0 signs off the flow's own layout, RELEASE=1.1 the functional
# ECO's, RELEASE=1.2 the base-layer ECO's, RELEASE=1.3 the new layout
# of release 1.2's function, RELEASE=1.4 its 160 MHz speed grade, whose
# clk_core period every sub-make of the release takes from CORE_PERIOD,
# RELEASE=1.5 its layout in the smaller outline, RELEASE=1.6 the
# metal-only ECO on release 1.5, RELEASE=1.7 the 512-word write
# buffer laid out anew in release 1.3's die, RELEASE=1.8 the
# metal-only ECO on release 1.6, RELEASE=1.9 the mended function laid
# out anew in release 1.5's outline, RELEASE=1.10 with the vote's waits
# mended, RELEASE=1.11 release 1.10's function at the 160 MHz grade in
# release 1.3's die, which takes CORE_PERIOD as RELEASE=1.4 does,
# RELEASE=1.12 release 1.10's function with the 512-word write buffer in
# release 1.3's die, RELEASE=1.13 the 160 MHz grade with eight completion
# slots in release 1.3's die, which takes CORE_PERIOD too, RELEASE=1.14,
# the default, the 140 MHz grade with eight completion slots in release
# 1.5's outline, and RELEASE=1.15 the 512-word grade with eight
# completion slots in release 1.3's die.
RELEASE ?= 1.14
ifeq ($(RELEASE),1.1)
SIGNOFF_NAME := $(DESIGN)_eco
RELEASE_SCRIPTS := check-spares
SIGNED_BUILD := $(ECO_DIR)
SIGNED_DIR   := $(ECO_FINAL)
SIGNED_SYNTH := $(ECO_SYNTH_NETLIST)
SIGNED_DB    := $(ECO_RESULTS)/6_final.odb
else ifeq ($(RELEASE),1.2)
SIGNOFF_NAME := $(DESIGN)_eco2
RELEASE_SCRIPTS := check-spares-eco2
SIGNED_BUILD := $(ECO2_DIR)
SIGNED_DIR   := $(ECO2_FINAL)
SIGNED_SYNTH := $(ECO2_SYNTH_NETLIST)
SIGNED_DB    := $(ECO2_RESULTS)/6_final.odb
else ifeq ($(RELEASE),1.3)
SIGNOFF_NAME := $(DESIGN)_r13
RELEASE_SCRIPTS := check-spares-r13
SIGNED_BUILD := $(R13_DIR)
SIGNED_DIR   := $(R13_FINAL)
SIGNED_SYNTH := $(R13_SYNTH_NETLIST)
SIGNED_DB    := $(R13_RESULTS)/6_final.odb
SIGNED_STAGES := $(R13_RESULTS)
else ifeq ($(RELEASE),1.4)
SIGNOFF_NAME := $(DESIGN)_r14
RELEASE_SCRIPTS := check-spares-r14
SIGNED_BUILD := $(R14_DIR)
SIGNED_DIR   := $(R14_FINAL)
SIGNED_SYNTH := $(R14_SYNTH_NETLIST)
SIGNED_DB    := $(R14_RESULTS)/6_final.odb
SIGNED_STAGES := $(R14_RESULTS)
export CORE_PERIOD := $(R14_CORE_PERIOD)
SIGNED_NEEDS := $(R14_DESIGN_JSON) $(R13_DEF)
else ifeq ($(RELEASE),1.5)
SIGNOFF_NAME := $(DESIGN)_r15
RELEASE_SCRIPTS := check-spares-r15
SIGNED_BUILD := $(R15_DIR)
SIGNED_DIR   := $(R15_FINAL)
SIGNED_SYNTH := $(R15_SYNTH_NETLIST)
SIGNED_DB    := $(R15_RESULTS)/6_final.odb
SIGNED_STAGES := $(R15_RESULTS)
SIGNED_UTILIZATION := $(R15_UTILIZATION)
POWER_SOURCES := signoff/power_sources_1_5.toml
SIGNED_NEEDS := $(R13_DEF)
else ifeq ($(RELEASE),1.6)
SIGNOFF_NAME := $(DESIGN)_r16
RELEASE_SCRIPTS := check-spares-r16
SIGNED_BUILD := $(R16_DIR)
SIGNED_DIR   := $(R16_FINAL)
SIGNED_SYNTH := $(R16_SYNTH_NETLIST)
SIGNED_DB    := $(R16_RESULTS)/6_final.odb
SIGNED_UTILIZATION := $(R15_UTILIZATION)
POWER_SOURCES := signoff/power_sources_1_5.toml
SIGNED_NEEDS := $(R15_DEF)
else ifeq ($(RELEASE),1.7)
SIGNOFF_NAME := $(DESIGN)_r17
RELEASE_SCRIPTS := check-spares-r17
SIGNED_BUILD := $(R17_DIR)
SIGNED_DIR   := $(R17_FINAL)
SIGNED_SYNTH := $(R17_SYNTH_NETLIST)
SIGNED_DB    := $(R17_RESULTS)/6_final.odb
SIGNED_STAGES := $(R17_RESULTS)
SIGNED_UTILIZATION := $(R17_UTILIZATION)
SIGNED_NEEDS := r17-frozen-start
SRAM_MACROS  := $(R17_SRAMS)
else ifeq ($(RELEASE),1.8)
SIGNOFF_NAME := $(DESIGN)_r18
RELEASE_SCRIPTS := check-spares-r18
RELEASE_AFTER_SCRIPTS := r18-slack-compare r18-lef-compare
SIGNED_BUILD := $(R18_DIR)
SIGNED_DIR   := $(R18_FINAL)
SIGNED_SYNTH := $(R18_SYNTH_NETLIST)
SIGNED_DB    := $(R18_RESULTS)/6_final.odb
SIGNED_UTILIZATION := $(R15_UTILIZATION)
POWER_SOURCES := signoff/power_sources_1_5.toml
SIGNED_NEEDS := $(R16_DEF)
else ifeq ($(RELEASE),1.9)
SIGNOFF_NAME := $(DESIGN)_r19
RELEASE_SCRIPTS := check-spares-r19
SIGNED_BUILD := $(R19_DIR)
SIGNED_DIR   := $(R19_FINAL)
SIGNED_SYNTH := $(R19_SYNTH_NETLIST)
SIGNED_DB    := $(R19_ECO_RESULTS)/6_final.odb
SIGNED_STAGES := $(R19_RESULTS)
SIGNED_UTILIZATION := $(R19_UTILIZATION)
POWER_SOURCES := signoff/power_sources_1_5.toml
else ifeq ($(RELEASE),1.10)
SIGNOFF_NAME := $(DESIGN)_r110
RELEASE_SCRIPTS := check-spares-r110
SIGNED_BUILD := $(R110_DIR)
SIGNED_DIR   := $(R110_FINAL)
SIGNED_SYNTH := $(R110_SYNTH_NETLIST)
SIGNED_DB    := $(R110_ECO_RESULTS)/6_final.odb
SIGNED_STAGES := $(R110_RESULTS)
SIGNED_UTILIZATION := $(R110_UTILIZATION)
POWER_SOURCES := signoff/power_sources_1_5.toml
else ifeq ($(RELEASE),1.11)
SIGNOFF_NAME := $(DESIGN)_r111
RELEASE_SCRIPTS := check-spares-r111
SIGNED_BUILD := $(R111_DIR)
SIGNED_DIR   := $(R111_FINAL)
SIGNED_SYNTH := $(R111_SYNTH_NETLIST)
SIGNED_DB    := $(R111_ECO_RESULTS)/6_final.odb
SIGNED_STAGES := $(R111_RESULTS)
SIGNED_UTILIZATION := $(R111_UTILIZATION)
export CORE_PERIOD := $(R111_CORE_PERIOD)
SIGNED_NEEDS := $(R111_DESIGN_JSON) r111-frozen-start
else ifeq ($(RELEASE),1.12)
SIGNOFF_NAME := $(DESIGN)_r112
RELEASE_SCRIPTS := check-spares-r112
SIGNED_BUILD := $(R112_DIR)
SIGNED_DIR   := $(R112_FINAL)
SIGNED_SYNTH := $(R112_SYNTH_NETLIST)
SIGNED_DB    := $(R112_ECO_RESULTS)/6_final.odb
SIGNED_STAGES := $(R112_RESULTS)
SIGNED_UTILIZATION := $(R112_UTILIZATION)
SIGNED_NEEDS := r112-frozen-start
SRAM_MACROS  := $(R112_SRAMS)
else ifeq ($(RELEASE),1.13)
SIGNOFF_NAME := $(DESIGN)_r113
RELEASE_SCRIPTS := check-spares-r113
SIGNED_BUILD := $(R113_DIR)
SIGNED_DIR   := $(R113_FINAL)
SIGNED_SYNTH := $(R113_SYNTH_NETLIST)
SIGNED_DB    := $(R113_ECO_RESULTS)/6_final.odb
SIGNED_STAGES := $(R113_RESULTS)
SIGNED_UTILIZATION := $(R113_UTILIZATION)
export CORE_PERIOD := $(R113_CORE_PERIOD)
SIGNED_NEEDS := $(R113_DESIGN_JSON) r113-frozen-start
else ifeq ($(RELEASE),1.14)
SIGNOFF_NAME := $(DESIGN)_r114
RELEASE_SCRIPTS := check-spares-r114
SIGNED_BUILD := $(R114_DIR)
SIGNED_DIR   := $(R114_FINAL)
SIGNED_SYNTH := $(R114_SYNTH_NETLIST)
SIGNED_DB    := $(R114_RESULTS)/6_final.odb
SIGNED_STAGES := $(R114_RESULTS)
SIGNED_UTILIZATION := $(R114_UTILIZATION)
POWER_SOURCES := signoff/power_sources_1_5.toml
SIGNED_NEEDS := $(R114_DESIGN)
else ifeq ($(RELEASE),1.15)
SIGNOFF_NAME := $(DESIGN)_r115
RELEASE_SCRIPTS := check-spares-r115
SIGNED_BUILD := $(R115_DIR)
SIGNED_DIR   := $(R115_FINAL)
SIGNED_SYNTH := $(R115_SYNTH_NETLIST)
SIGNED_DB    := $(R115_RESULTS)/6_final.odb
SIGNED_STAGES := $(R115_RESULTS)
SIGNED_UTILIZATION := $(R115_UTILIZATION)
SIGNED_NEEDS := r115-frozen-start
SRAM_MACROS  := $(R115_SRAMS)
else ifeq ($(RELEASE),1.0)
SIGNOFF_NAME := $(DESIGN)
SIGNED_BUILD := $(BUILD)
SIGNED_DIR   := $(FINAL_DIR)
SIGNED_SYNTH := $(SYNTH_NETLIST)
SIGNED_DB    := $(RESULTS)/6_final.odb
else
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6, 1.7, 1.8, 1.9, 1.10, 1.11, 1.12, 1.13, 1.14 or 1.15)
endif
SIGNED_NEEDS   ?=
RELEASE_AFTER_SCRIPTS ?=
SIGNED_UTILIZATION ?= 0.53
POWER_SOURCES ?= signoff/power_sources.toml
SIGNED_DEF     := $(SIGNED_DIR)/$(DESIGN).def
SIGNED_GDS     := $(SIGNED_DIR)/$(DESIGN).gds
SIGNED_NETLIST := $(SIGNED_DIR)/$(DESIGN).v

include flow/handoff.mk
include scripts/signoff.mk
include tools/tools.mk
include model/murphi/model.mk
include tests/stop_restart/stop_restart.mk
include tests/monitors/monitors.mk
include formal/formal.mk
include tests/release_1_9/bench_on_r18.mk
include tests/release_1_9/known_misses.mk
include tests/release_1_10/bench_on_r19.mk
include tests/release_1_10/known_misses.mk
include tests/crossing_race/crossing_race.mk
include tests/reset_x/reset_x_rtl.mk
include tests/release_1_11/bench_on_r14.mk
include tests/release_1_12/bench_on_r17.mk
include tests/release_1_13/bench_on_r111.mk
include tests/release_1_14/bench_on_r110.mk
include tests/release_1_15/bench_on_r112.mk
include tests/release_1_14/known_misses.mk
include tests/release_1_15/known_misses.mk

# ------------------------------------------------------------
# Checks of every landing
# ------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ------------------------------------------------------------
# Four-state runs of the testbench
# ------------------------------------------------------------

.PHONY: sim sim-eco sim-eco2 sim-r16 sim-r18
sim:
	bash tools/run_bench.sh build/sim

# Release 1.1: the patched copy's design and bench
sim-eco: $(ECO_DESIGN)
	DESIGN_JSON=$(ECO_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml bash tools/run_bench.sh build/sim_eco

# Release 1.2: the copy with both releases' patches
sim-eco2: $(ECO2_DESIGN)
	DESIGN_JSON=$(ECO2_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco2.toml bash tools/run_bench.sh build/sim_eco2

# Release 1.6: the patched copy's design and bench
sim-r16: $(R16_DESIGN)
	DESIGN_JSON=$(R16_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r16.toml bash tools/run_bench.sh build/sim_r16

sim-r18: $(R18_DESIGN)
	DESIGN_JSON=$(R18_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r18.toml bash tools/run_bench.sh build/sim_r18

# ------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------

LAYOUT_DEF ?= $(PLACED_DEF)
LAYOUT_PNG ?= runs/placed.png

.PHONY: picture
picture: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(LAYOUT_PNG) \
	    openroad -exit -no_splash -no_init scripts/layout_picture.tcl

# Trunks and tree levels of the final layout, drawn from driver to load
CLOCK_SVG ?= runs/clock_tree.svg
CLOCK_DEF ?= $(FINAL_DEF)

.PHONY: clock-picture
clock-picture: $(CLOCK_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) LAYOUT_DEF=$(CLOCK_DEF) CLOCK_SVG=$(CLOCK_SVG) \
	    openroad -exit -no_splash -no_init scripts/clock_picture.tcl

# ------------------------------------------------------------
# Cell counts of the planned size
# ------------------------------------------------------------

.PHONY: cell-counts
cell-counts: $(SYNTH_NETLIST) $(FINAL_DEF)
	$(PYTHON) scripts/cell_counts.py $(SYNTH_NETLIST) $(FINAL_DEF)
