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

include flow/flow.mk
include scripts/signoff.mk
include tools/tools.mk
