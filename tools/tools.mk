# ============================================================
# tools.mk  Tool commands behind the flow targets
# ============================================================

SYNTH_EXE  := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE  := eqcheck
SIM_EXE    := poppy

THREADS ?= 8

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# synth.tcl reads these from the environment. CORE_PERIOD is cleared
# because the 160 MHz releases export it to every sub-make, and a netlist
# must come out at 7.142 ns whatever release is being built. A rule that
# synthesizes at another period sets it after SYNTH_ENV.
SYNTH_ENV = \
    CORE_PERIOD= \
    SYNTH_TOP=$(DESIGN) \
    SYNTH_SOURCES="$(RTL_FILES)" \
    SYNTH_SDC=$(FLOW_SDC) \
    SYNTH_OUT=$(SYNTH_DIR) \
    SYNTH_THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    SRAM_DIR=$(SRAM_DIR)

# The log's closing notes give cells, slack, clock gates and the
# self-check.
$(SYNTH_NETLIST): $(call content,$(RTL_FILES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl)
	@test -n "$(RTL_FILES)" || { echo "No RTL: design.json lists no files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(SYNTH_DIR)/synth.log

# Release 1.1: the patched copy's RTL, with release 1.0's script and settings
$(ECO_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(ECO_RTL_PATCH) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(ECO_DESIGN)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$(ECO_RTL_FILES)" SYNTH_OUT=$(ECO_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

# Release 1.2: the copy with both releases' patches, same script and settings
$(ECO2_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(ECO2_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(ECO2_DESIGN)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$(ECO2_RTL_FILES)" SYNTH_OUT=$(ECO2_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(ECO2_SYNTH_DIR)/synth.log

# Release 1.6: the copy with the patches of releases 1.1, 1.2 and 1.6
$(R16_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R16_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R16_DESIGN)
	mkdir -p $(R16_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$(R16_RTL_FILES)" SYNTH_OUT=$(R16_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R16_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R16_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R16_SYNTH_DIR)/synth.log

# Release 1.7: the copy with release 1.6's patches and its own, and the
# deeper macros
$(R17_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R17_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R17_DESIGN)
	mkdir -p $(R17_SYNTH_DIR)
	$(SYNTH_ENV) SRAM_MACROS="$(R17_SRAMS)" SYNTH_SOURCES="$(R17_RTL_FILES)" SYNTH_OUT=$(R17_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R17_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R17_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R17_SYNTH_DIR)/synth.log

# Release 1.8: the copy with release 1.6's patches and its own
$(R18_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R18_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R18_DESIGN)
	mkdir -p $(R18_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$(R18_RTL_FILES)" SYNTH_OUT=$(R18_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R18_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R18_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R18_SYNTH_DIR)/synth.log

# Release 1.9: the copy with release 1.8's patches and its own
$(R19_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R19_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R19_DESIGN)
	mkdir -p $(R19_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$(R19_RTL_FILES)" SYNTH_OUT=$(R19_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R19_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R19_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R19_SYNTH_DIR)/synth.log

# Release 1.10: the copy with release 1.9's patches and its own
$(R110_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R110_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R110_DESIGN)
	mkdir -p $(R110_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$(R110_RTL_FILES)" SYNTH_OUT=$(R110_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R110_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R110_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R110_SYNTH_DIR)/synth.log

# Release 1.11: release 1.10's copy synthesized with clk_core at the
# 160 MHz grade's period
$(R111_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R110_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R110_DESIGN)
	mkdir -p $(R111_SYNTH_DIR)
	$(SYNTH_ENV) CORE_PERIOD=$(R111_CORE_PERIOD) SYNTH_SOURCES="$(R110_RTL_FILES)" SYNTH_OUT=$(R111_SYNTH_DIR) \
	    $(SYNTH_EXE) tools/synth.tcl > $(R111_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R111_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R111_SYNTH_DIR)/synth.log

# Release 1.13: the copy with release 1.10's patches and its own,
# synthesized with clk_core at the 160 MHz grade's period
$(R113_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R113_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R113_DESIGN)
	mkdir -p $(R113_SYNTH_DIR)
	$(SYNTH_ENV) CORE_PERIOD=$(R113_CORE_PERIOD) SYNTH_SOURCES="$(R113_RTL_FILES)" SYNTH_OUT=$(R113_SYNTH_DIR) \
	    $(SYNTH_EXE) tools/synth.tcl > $(R113_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R113_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R113_SYNTH_DIR)/synth.log

# Release 1.14: release 1.13's copy synthesized at 7.142 ns
$(R114_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R113_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R113_DESIGN)
	mkdir -p $(R114_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$(R113_RTL_FILES)" SYNTH_OUT=$(R114_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R114_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R114_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R114_SYNTH_DIR)/synth.log

# Release 1.12: the copy with release 1.10's patches and its own, and the
# deeper macros
$(R112_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R112_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R112_DESIGN)
	mkdir -p $(R112_SYNTH_DIR)
	$(SYNTH_ENV) SRAM_MACROS="$(R112_SRAMS)" SYNTH_SOURCES="$(R112_RTL_FILES)" SYNTH_OUT=$(R112_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R112_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R112_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R112_SYNTH_DIR)/synth.log

# Release 1.15: the copy with release 1.12's patches and its own, and the
# deeper macros
$(R115_SYNTH_NETLIST): $(call content,$(RTL_FILES) $(R115_RTL_PATCHES) $(filter-out $(MODE_SDCS),$(SDC_FILES)) tools/synth.tcl) \
        | $(R115_DESIGN)
	mkdir -p $(R115_SYNTH_DIR)
	$(SYNTH_ENV) SRAM_MACROS="$(R115_SRAMS)" SYNTH_SOURCES="$(R115_RTL_FILES)" SYNTH_OUT=$(R115_SYNTH_DIR) $(SYNTH_EXE) tools/synth.tcl \
	    > $(R115_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R115_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SEQ-011\|PROOF-001' $(R115_SYNTH_DIR)/synth.log

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# The stock flow runs each stage in the layout tool. Its do- targets run a
# stage unconditionally; the project Makefile keeps the dependencies.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
    WORK_HOME=$(PROJECT_DIR)/$(ORFS_DIR) \
    OPENROAD_EXE=$(LAYOUT_EXE) \
    NUM_CORES=$(THREADS) \
    PROJECT_DIR=$(PROJECT_DIR) \
    PYTHON_EXE=$(PYTHON) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(SYNTH_NETLIST)

# A Tcl script of OpenROAD commands, run in the layout tool
LAYOUT_TCL = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

# The checker refuses paths through a link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
# Both resets are held at the start, since registers are free to power up
# otherwise. Where the reference holds an x (its findings say so), an x
# may match any value of the netlist.
EQUIV_PASS     = $(BUILD)/eqcheck/pass
EQUIV_LIBS = \
    $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBLIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

.PHONY: equiv
equiv: $(EQUIV_PASS)

# $(1): job folder, $(2): RTL files, $(3): netlist without scan outputs,
# $(4): synthesis folder with its stages and hints
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out --threads $(THREADS) \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(2)
	cp $(3) $(1)/in/placed.v
	cp -r $(4)/stages $(4)/hints $(1)/in/
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@LIBLIST@|$(EQUIV_LIBLIST)|" -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    tools/equiv.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > log.txt 2>&1; \
	    status=$$?; tail -5 log.txt; test $$status -eq 0
	touch $(1)/pass
endef

$(EQUIV_PASS): $(PLACED_NETLIST) $(SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(BUILD)/eqcheck,$(RTL_FILES),$(PLACED_NETLIST_NO_SCAN_OUT),$(SYNTH_DIR))

# Release 1.9: its placed netlist against its patched copy's RTL
R19_EQUIV_DIR := $(R19_DIR)/eqcheck

.PHONY: r19-equiv
r19-equiv: $(R19_EQUIV_DIR)/pass

$(R19_EQUIV_DIR)/pass: $(R19_PLACED_NETLIST_NO_SCAN_OUT) $(R19_SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(R19_EQUIV_DIR),$(R19_RTL_FILES),$(R19_PLACED_NETLIST_NO_SCAN_OUT),$(R19_SYNTH_DIR))

# Release 1.10: its placed netlist against its patched copy's RTL
R110_EQUIV_DIR := $(R110_DIR)/eqcheck

.PHONY: r110-equiv
r110-equiv: $(R110_EQUIV_DIR)/pass

$(R110_EQUIV_DIR)/pass: $(R110_PLACED_NETLIST_NO_SCAN_OUT) $(R110_SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(R110_EQUIV_DIR),$(R110_RTL_FILES),$(R110_PLACED_NETLIST_NO_SCAN_OUT),$(R110_SYNTH_DIR))

# Release 1.11: its placed netlist, synthesized at 6.25 ns, against
# release 1.10's RTL
R111_EQUIV_DIR := $(R111_DIR)/eqcheck

.PHONY: r111-equiv
r111-equiv: $(R111_EQUIV_DIR)/pass

$(R111_EQUIV_DIR)/pass: $(R111_PLACED_NETLIST_NO_SCAN_OUT) $(R111_SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(R111_EQUIV_DIR),$(R110_RTL_FILES),$(R111_PLACED_NETLIST_NO_SCAN_OUT),$(R111_SYNTH_DIR))

# Release 1.13: its placed netlist, synthesized at 6.25 ns, against its
# patched copy's RTL
R113_EQUIV_DIR := $(R113_DIR)/eqcheck

.PHONY: r113-equiv
r113-equiv: $(R113_EQUIV_DIR)/pass

$(R113_EQUIV_DIR)/pass: $(R113_PLACED_NETLIST_NO_SCAN_OUT) $(R113_SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(R113_EQUIV_DIR),$(R113_RTL_FILES),$(R113_PLACED_NETLIST_NO_SCAN_OUT),$(R113_SYNTH_DIR))

# Release 1.14: its placed netlist against release 1.13's RTL
R114_EQUIV_DIR := $(R114_DIR)/eqcheck

.PHONY: r114-equiv
r114-equiv: $(R114_EQUIV_DIR)/pass

$(R114_EQUIV_DIR)/pass: $(R114_PLACED_NETLIST_NO_SCAN_OUT) $(R114_SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(R114_EQUIV_DIR),$(R113_RTL_FILES),$(R114_PLACED_NETLIST_NO_SCAN_OUT),$(R114_SYNTH_DIR))

# Release 1.12: its placed netlist against its patched copy's RTL, with
# the deeper macros' views
R112_EQUIV_DIR := $(R112_DIR)/eqcheck

.PHONY: r112-equiv
r112-equiv: $(R112_EQUIV_DIR)/pass

$(R112_EQUIV_DIR)/pass: SRAM_MACROS = $(R112_SRAMS)
$(R112_EQUIV_DIR)/pass: $(R112_PLACED_NETLIST_NO_SCAN_OUT) $(R112_SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(R112_EQUIV_DIR),$(R112_RTL_FILES),$(R112_PLACED_NETLIST_NO_SCAN_OUT),$(R112_SYNTH_DIR))

# Release 1.15: its placed netlist against its patched copy's RTL, with
# the deeper macros' views
R115_EQUIV_DIR := $(R115_DIR)/eqcheck

.PHONY: r115-equiv
r115-equiv: $(R115_EQUIV_DIR)/pass

$(R115_EQUIV_DIR)/pass: SRAM_MACROS = $(R115_SRAMS)
$(R115_EQUIV_DIR)/pass: $(R115_PLACED_NETLIST_NO_SCAN_OUT) $(R115_SYNTH_NETLIST) $(call content,tools/equiv.yaml)
	$(call equiv_job,$(R115_EQUIV_DIR),$(R115_RTL_FILES),$(R115_PLACED_NETLIST_NO_SCAN_OUT),$(R115_SYNTH_DIR))

# ------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------

# $(1): netlist, $(2): build folder. The netlist starts from x with the
# kit's cell models and no timing. The exit code is 1 on $$error.
define reset_x
	mkdir -p $(2)
	cd $(2) && $(SIM_EXE) sim --top reset_x_tb --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
	    --threads 1 --build-threads 1 $(KIT_CELL_MODELS) $(SRAM_MODELS) \
	    $(abspath $(1)) $(abspath tests/reset_x_tb.sv) > run.log 2>&1; status=$$?; \
	    grep -E 'RESET X|unknown|rror' run.log | head -8; exit $$status
endef
