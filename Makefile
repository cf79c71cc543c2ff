# ============================================================
# Makefile  Build targets of sense_dob
# ============================================================

DESIGN      := sense_dob
PROJECT_DIR := $(CURDIR)
BUILD       := build/$(DESIGN)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

PYTHON ?= /usr/bin/python3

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
include flow/handoff.mk
include scripts/signoff.mk
include tools/tools.mk
include model/murphi/model.mk
include tests/stop_restart/stop_restart.mk
include tests/monitors/monitors.mk

# ------------------------------------------------------------
# Checks of every landing
# ------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ------------------------------------------------------------
# Four-state runs of the testbench
# ------------------------------------------------------------

.PHONY: sim
sim:
	bash tools/run_bench.sh build/sim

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

.PHONY: clock-picture
clock-picture: $(FINAL_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) LAYOUT_DEF=$(FINAL_DEF) CLOCK_SVG=$(CLOCK_SVG) \
	    openroad -exit -no_splash -no_init scripts/clock_picture.tcl

# ------------------------------------------------------------
# Cell counts of the planned size
# ------------------------------------------------------------

.PHONY: cell-counts
cell-counts: $(SYNTH_NETLIST) $(FINAL_DEF)
	$(PYTHON) scripts/cell_counts.py $(SYNTH_NETLIST) $(FINAL_DEF)
