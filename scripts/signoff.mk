# ============================================================
# signoff.mk  Sign-off run and the project's own checks
# ============================================================

CHECK_DIR  := $(SIGNED_BUILD)/checks
FINAL_SPEF := $(SIGNED_DIR)/$(DESIGN).spef
KIT_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)
OPENROAD    = openroad -exit -no_splash -threads $(THREADS)
KLAYOUT     = klayout -b -r

SRAM_MODELS = \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# make signoff builds and signs off releases 1.10, 1.11 and 1.12, each laid
# out anew from its RTL. Releases 1.0 to 1.8 were built and signed off by
# make signoff at commit e05d292, and release 1.9 at commit c13da3b; their
# make files and ECO scripts stay in the tree and are not run here. Every
# check runs, and the target fails after them if one failed. The scripts
# that compare with the sign-off run's report or read its parasitics come
# after that run.
.PHONY: signoff signoff-release signoff-run signoff-scripts

# The releases' builds and sign-off outputs took about 24 GB for five
# releases (run 13); run 12 stopped when the disk filled during release
# 1.2's sign-off. The target so refuses to start with less than SIGNOFF_FREE_GB free
# beside the build folder, and prints the folder's size at its end.
SIGNOFF_FREE_GB ?= 30

# The releases that make signoff rebuilds and signs off, in order
SIGNOFF_RELEASES ?= 1.13 1.14 1.15

signoff:
	@mkdir -p $(BUILD)
	@free=$$(df -Pk $(BUILD)/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	echo "free space beside $(BUILD): $$free GB"; \
	if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	    echo "make signoff needs $(SIGNOFF_FREE_GB) GB free; remove build folders that no longer serve"; exit 1; \
	fi
	status=0; \
	for release in $(SIGNOFF_RELEASES); do \
	    echo "=== release $$release"; \
	    $(MAKE) --no-print-directory signoff-release RELEASE=$$release || status=1; \
	done; \
	echo "build folder at the end: $$(du -sh build/ | cut -f1)"; \
	exit $$status

signoff-release: $(SIGNED_DEF) $(SIGNED_GDS) $(SIGNED_NETLIST) $(SIGNED_NEEDS)
	status=0; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-scripts SIGNOFF_SCRIPTS="$(AFTER_RUN_SCRIPTS)" || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run: $(SIGNED_DEF) $(SIGNED_GDS) $(SIGNED_NETLIST) $(SIGNED_NEEDS)
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS)

SIGNOFF_SCRIPTS   := check-clock-tree check-topmetal2 check-outline scan-shift reset-x clock-mux-pins $(RELEASE_SCRIPTS)
AFTER_RUN_SCRIPTS := handoff reset-timing $(RELEASE_AFTER_SCRIPTS)

signoff-scripts: $(SIGNED_DEF) $(SIGNED_GDS) $(SIGNED_NETLIST)
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every sign-off script passed"

# ------------------------------------------------------------
# IR-drop feed points
# ------------------------------------------------------------

# Writes the release's feed points from its final DEF's straps; run it
# again and commit the file whenever the floorplan or the grid changes.
.PHONY: power-sources
power-sources: $(SIGNED_DEF)
	$(PYTHON) scripts/power_sources.py $(SIGNED_DEF) $(POWER_SOURCES)

# ------------------------------------------------------------
# Clock trees: insertion delay, skew and clock slew
# ------------------------------------------------------------

# Each corner is timed with its own extraction, the hand-off SPEF of that
# corner, which the hand-off check holds equal to the sign-off run's.
.PHONY: check-clock-tree check-clock-tree-fault
check-clock-tree: $(SIGNED_DEF) $(HANDOFF_SPEFS)
	mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    log=$(CHECK_DIR)/clock_tree_$${mode}_$$corner.log; \
	    DEF=$(SIGNED_DEF) SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef SDC=constraints/$$mode.sdc CORNER=$$corner $(KIT_ENV) \
	        $(OPENROAD) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(domain|    |clock slew|FAIL|check_clock_tree)' $$log; \
	done; done; \
	exit $$status

CLOCK_FAULT_CASE := tests/cases/clock_tree_bad

check-clock-tree-fault: $(SIGNED_DEF)
	mkdir -p $(CHECK_DIR)
	DEF=$(SIGNED_DEF) BAD_DEF=$(CHECK_DIR)/clock_tree_bad.def $(KIT_ENV) \
	    $(OPENROAD) $(CLOCK_FAULT_CASE)/plant.tcl > $(CHECK_DIR)/clock_tree_plant.log 2>&1 \
	    || { tail $(CHECK_DIR)/clock_tree_plant.log; exit 1; }
	@if DEF=$(CHECK_DIR)/clock_tree_bad.def SPEF=$(FINAL_SPEF) SDC=$(CLOCK_FAULT_CASE)/func_slew.sdc CORNER=slow \
	        $(KIT_ENV) $(OPENROAD) scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree_bad.log 2>&1; then \
	    echo "check_clock_tree.tcl passed a late register and a broken slew limit"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_DIR)/clock_tree_bad.log | cut -c1-160
	@for key in $$(cat $(CLOCK_FAULT_CASE)/expected.txt); do \
	    grep -q "^FAIL $$key:" $(CHECK_DIR)/clock_tree_bad.log || { echo "planted $$key fault not found"; exit 1; }; \
	done
	@late=$$(sed -n 's/^planted: \(.*\) behind 40 buffers$$/\1/p' $(CHECK_DIR)/clock_tree_plant.log); \
	    [ -n "$$late" ] && grep "^FAIL insertion" $(CHECK_DIR)/clock_tree_bad.log | grep -qF "$$late" \
	    || { echo "the late register $$late is not the one named"; exit 1; }
	@echo "check_clock_tree.tcl rejected every planted fault"

# ------------------------------------------------------------
# TopMetal2 left to the chip
# ------------------------------------------------------------

.PHONY: check-topmetal2 check-topmetal2-fault
check-topmetal2: $(SIGNED_GDS)
	$(KLAYOUT) scripts/check_topmetal2.py -rd gds=$(SIGNED_GDS)

check-topmetal2-fault:
	mkdir -p $(CHECK_DIR)
	$(KLAYOUT) tests/cases/topmetal2_bad/make_gds.py -rd gds=$(CHECK_DIR)/topmetal2_bad.gds
	@if $(KLAYOUT) scripts/check_topmetal2.py -rd gds=$(CHECK_DIR)/topmetal2_bad.gds; then \
	    echo "check_topmetal2.py passed a TopMetal2 strap"; exit 1; \
	fi
	@echo "check_topmetal2.py rejected the TopMetal2 strap"

# ------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------

.PHONY: check-outline check-outline-fault
check-outline: $(SIGNED_DEF)
	mkdir -p $(CHECK_DIR)
	@DEF=$(SIGNED_DEF) SYNTH_NETLIST=$(SIGNED_SYNTH) UTILIZATION_TARGET=$(SIGNED_UTILIZATION) $(KIT_ENV) \
	    $(OPENROAD) scripts/check_outline.tcl \
	    > $(CHECK_DIR)/outline.log 2>&1; status=$$?; \
	    grep -v '^\[INFO\|^read\|^$$' $(CHECK_DIR)/outline.log; exit $$status

OUTLINE_FAULT_CASE := tests/cases/outline_bad

check-outline-fault:
	mkdir -p $(CHECK_DIR)
	@if DEF=$(OUTLINE_FAULT_CASE)/outline_bad.def SYNTH_NETLIST=$(OUTLINE_FAULT_CASE)/synth.v $(KIT_ENV) \
	        $(OPENROAD) scripts/check_outline.tcl > $(CHECK_DIR)/outline_bad.log 2>&1; then \
	    echo "check_outline.tcl passed a wrong outline"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_DIR)/outline_bad.log
	@for key in $$(cat $(OUTLINE_FAULT_CASE)/expected.txt); do \
	    grep -q "^FAIL $$key:" $(CHECK_DIR)/outline_bad.log || { echo "planted $$key fault not found"; exit 1; }; \
	done
	@echo "check_outline.tcl rejected every planted fault"

# ------------------------------------------------------------
# Scan shift through every chain of the final netlist
# ------------------------------------------------------------

SCAN_DIR    := $(CHECK_DIR)/scan
CELL_MODELS := $(CHECK_DIR)/cell_models.v

# Cell models with their function from the typical Liberty view; the clock
# gates take the project's own model.
$(CELL_MODELS):
	mkdir -p $(CHECK_DIR)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $@"

# A netlist (SHIFT_NETLIST) in a build folder of its own (SHIFT_DIR)
.PHONY: scan-shift-run
scan-shift-run: $(CELL_MODELS)
	mkdir -p $(SHIFT_DIR)
	$(PYTHON) scripts/scan_chains.py $(SHIFT_NETLIST) $(SHIFT_DIR)/chains.svh
	verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style --build-jobs $(THREADS) \
	    -DFUNCTIONAL --top-module scan_shift_tb -Mdir $(SHIFT_DIR)/obj -I$(SHIFT_DIR) \
	    $(CELL_MODELS) tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(SHIFT_NETLIST) tests/scan_shift_tb.sv \
	    > $(SHIFT_DIR)/build.log 2>&1 || { tail -20 $(SHIFT_DIR)/build.log; exit 1; }
	@$(SHIFT_DIR)/obj/Vscan_shift_tb > $(SHIFT_DIR)/run.log 2>&1; status=$$?; \
	    grep -E '^chain|SCAN SHIFT|gave' $(SHIFT_DIR)/run.log | tail -24; exit $$status

.PHONY: scan-shift scan-shift-fault
scan-shift: $(SIGNED_NETLIST)
	$(MAKE) --no-print-directory scan-shift-run SHIFT_NETLIST=$(SIGNED_NETLIST) SHIFT_DIR=$(SCAN_DIR)

# One flop in the middle of a chain has its scan enable cut, so it takes
# its functional input while the chain shifts.
scan-shift-fault: $(SIGNED_NETLIST)
	mkdir -p $(SCAN_DIR)_bad
	$(PYTHON) tests/cases/scan_bad/plant.py $(SIGNED_NETLIST) $(SCAN_DIR)_bad/$(DESIGN).v
	@if $(MAKE) --no-print-directory scan-shift-run SHIFT_NETLIST=$(SCAN_DIR)_bad/$(DESIGN).v \
	        SHIFT_DIR=$(SCAN_DIR)_bad; then \
	    echo "the scan shift simulation passed a chain with a cut scan enable"; exit 1; \
	fi
	@echo "the scan shift simulation rejected the cut scan enable"

# ------------------------------------------------------------
# Four-state simulation from reset
# ------------------------------------------------------------

# The simulator's rule stands in tools/tools.mk.
RESET_X_DIR := $(CHECK_DIR)/reset_x
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# A netlist (RESET_NETLIST) in a build folder of its own (RESET_DIR)
.PHONY: reset-x-run reset-x reset-x-fault
reset-x-run:
	$(call reset_x,$(RESET_NETLIST),$(RESET_DIR))

reset-x: $(SIGNED_NETLIST)
	$(MAKE) --no-print-directory reset-x-run RESET_NETLIST=$(SIGNED_NETLIST) RESET_DIR=$(RESET_X_DIR)

# The driver of stop_core_ack is cut from its port.
reset-x-fault: $(SIGNED_NETLIST)
	mkdir -p $(RESET_X_DIR)_bad
	$(PYTHON) tests/cases/reset_x_bad/plant.py $(SIGNED_NETLIST) $(RESET_X_DIR)_bad/$(DESIGN).v
	@if $(MAKE) --no-print-directory reset-x-run RESET_NETLIST=$(RESET_X_DIR)_bad/$(DESIGN).v \
	        RESET_DIR=$(RESET_X_DIR)_bad; then \
	    echo "the four-state simulation passed an undriven control output"; exit 1; \
	fi
	@echo "the four-state simulation rejected the undriven control output"

# ------------------------------------------------------------
# Data pins beside a clock
# ------------------------------------------------------------

# The test multiplexers' selects meet the clocks without a clock gating
# check; each must come from a port that every mode holds constant.
CLOCK_MUX_DB ?= $(SIGNED_DB)

.PHONY: clock-mux-pins clock-mux-pins-fault
clock-mux-pins: $(SIGNED_DEF)
	mkdir -p $(CHECK_DIR)
	@DB=$(CLOCK_MUX_DB) MODE_SDCS="$(MODE_SDCS)" $(LAYOUT_TCL) scripts/clock_mux_pins.tcl \
	    > $(CHECK_DIR)/clock_mux_pins.log 2>&1; status=$$?; \
	    grep -E '^(pin|FAIL|clock_mux_pins)' $(CHECK_DIR)/clock_mux_pins.log; exit $$status

# The flow constraints leave test_mode free, so as a mode they must fail.
clock-mux-pins-fault: $(SIGNED_DEF)
	mkdir -p $(CHECK_DIR)
	@if DB=$(CLOCK_MUX_DB) MODE_SDCS="constraints/func.sdc $(FLOW_SDC)" $(LAYOUT_TCL) scripts/clock_mux_pins.tcl \
	        > $(CHECK_DIR)/clock_mux_pins_bad.log 2>&1; then \
	    echo "clock_mux_pins.tcl passed a mode with test_mode free"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_DIR)/clock_mux_pins_bad.log
	@echo "clock_mux_pins.tcl rejected the mode with test_mode free"

# ------------------------------------------------------------
# Recovery and removal of the reset trees
# ------------------------------------------------------------

# Times the sign-off layout with the parasitics that the sign-off run
# extracted, so it runs after that run.
SIGNOFF_OUT    := build/signoff/$(SIGNOFF_NAME)
RESET_CORNERS  := slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C
RESET_TABLE    := $(CHECK_DIR)/reset_timing.tsv

# One mode (RESET_MODE) with its constraints (RESET_SDC), every corner
reset-timing-run:
	mkdir -p $(CHECK_DIR)
	@status=0; \
	for pair in $(RESET_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    log=$(CHECK_DIR)/reset_timing_$(RESET_MODE)_$$corner.log; \
	    rm -f $(CHECK_DIR)/reset_timing_$(RESET_MODE)_$$corner.tsv; \
	    MODE=$(RESET_MODE) CORNER=$$corner SDC=$(RESET_SDC) PROJECT_DIR=$(PROJECT_DIR) \
	    ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$$name.spef \
	    SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/$(RESET_MODE)/$$name \
	    TABLE=$(CHECK_DIR)/reset_timing_$(RESET_MODE)_$$corner.tsv $(KIT_ENV) \
	        $(OPENROAD) scripts/reset_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(reset|confirm|compare|released|FAIL|Error|reset_timing)' $$log | cut -c1-240; \
	done; \
	exit $$status

.PHONY: reset-timing reset-timing-run reset-timing-fault
reset-timing:
	@status=0; \
	$(MAKE) --no-print-directory reset-timing-run RESET_MODE=func RESET_SDC=constraints/func.sdc || status=1; \
	$(MAKE) --no-print-directory reset-timing-run RESET_MODE=shift RESET_SDC=constraints/shift.sdc || status=1; \
	rows=$$(ls $(CHECK_DIR)/reset_timing_func_*.tsv $(CHECK_DIR)/reset_timing_shift_*.tsv 2>/dev/null); \
	if [ -n "$$rows" ]; then \
	    { head -1 $$(echo $$rows | cut -d' ' -f1); for file in $$rows; do tail -n +2 $$file; done; } > $(RESET_TABLE); \
	fi; \
	if [ $$status -ne 0 ]; then echo "reset timing failed"; exit 1; fi; \
	echo "every reset tree met its release rule; table in $(RESET_TABLE)"

# func.sdc with a multicycle path from the core synchronizer and a false
# path from the memory clear synchronizer
RESET_FAULT_CASE := tests/cases/reset_timing_bad

reset-timing-fault:
	mkdir -p $(CHECK_DIR)/reset_bad
	@if $(MAKE) --no-print-directory reset-timing-run RESET_MODE=func RESET_SDC=$(RESET_FAULT_CASE)/func.sdc \
	        RESET_CORNERS=slow:slow_1p08V_125C CHECK_DIR=$(CHECK_DIR)/reset_bad; then \
	    echo "reset_timing.tcl passed exceptions on the reset trees"; exit 1; \
	fi
	@for key in $$(cat $(RESET_FAULT_CASE)/expected.txt); do \
	    grep -q "^FAIL $$key:" $(CHECK_DIR)/reset_bad/reset_timing_func_slow.log \
	        || { echo "planted $$key fault not found"; exit 1; }; \
	done
	@echo "reset_timing.tcl rejected every planted exception"

.PHONY: signoff-faults
signoff-faults: check-clock-tree-fault check-topmetal2-fault check-outline-fault scan-shift-fault reset-x-fault handoff-fault \
    reset-timing-fault clock-mux-pins-fault eco-start-fault eco-patch-fault check-spares-fault \
    eco2-start-fault eco2-patch-fault eco2-map-fault

# ------------------------------------------------------------
# Power, instances and area by class
# ------------------------------------------------------------

# Reads the sign-off run's power table and activity, the final DEF, and
# the instance names of the flow's stage databases (release 1.0's flow
# for releases 1.0 to 1.2, release 1.3's own for 1.3), which tell the
# step that added each buffer. Run it after the sign-off run.
SIGNED_STAGES    ?= $(RESULTS)
BREAKDOWN_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 4_cts 5_1_grt
BREAKDOWN        := $(SIGNED_BUILD)/breakdown.txt
# BREAKDOWN_SCALE=core=160/140 adds the power with each domain's dynamic
# power scaled, as release 1.4's power goal takes release 1.3's.
BREAKDOWN_SCALE  ?=
BREAKDOWN_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: breakdown
breakdown: $(SIGNED_DEF)
	mkdir -p $(SIGNED_BUILD)/stages
	for stage in $(BREAKDOWN_STAGES); do \
	    DB=$(SIGNED_STAGES)/$$stage.odb OUT=$(SIGNED_BUILD)/stages/$$stage.txt \
	        $(LAYOUT_TCL) scripts/list_instances.tcl > $(SIGNED_BUILD)/stages/$$stage.log 2>&1 \
	        || { tail $(SIGNED_BUILD)/stages/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/power_breakdown.py --power $(SIGNOFF_OUT)/power/instances.tsv \
	    --activity $(SIGNOFF_OUT)/activity/activity.tcl --def $(SIGNED_DEF) \
	    $(foreach lef,$(BREAKDOWN_LEFS),--lef $(lef)) \
	    $(foreach stage,$(BREAKDOWN_STAGES),--stage $(stage)=$(SIGNED_BUILD)/stages/$(stage).txt) \
	    $(foreach factor,$(BREAKDOWN_SCALE),--scale $(factor)) \
	    --title "Release $(RELEASE)" > $(BREAKDOWN).tmp
	mv $(BREAKDOWN).tmp $(BREAKDOWN)
	cat $(BREAKDOWN)

# ------------------------------------------------------------
# Failing paths by class
# ------------------------------------------------------------

# The release's sign-off layout and parasitics timed in func mode at each
# corner with clk_core at PATHS_PERIOD (the grade's period by default),
# every endpoint below PATHS_SLACK sorted by the class of its path
# (scripts/failing_paths.tcl). It runs after the sign-off run, reads its
# files, and judges nothing: the table is for the record.
PATHS_PERIOD ?= $(if $(CORE_PERIOD),$(CORE_PERIOD),7.142)
PATHS_SLACK  ?= 0.0
PATHS_DIR    := $(CHECK_DIR)/paths_$(PATHS_PERIOD)

.PHONY: paths
paths:
	mkdir -p $(PATHS_DIR)
	@status=0; \
	for pair in $(RESET_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    CORE_PERIOD=$(PATHS_PERIOD) SLACK=$(PATHS_SLACK) MODE=func CORNER=$$corner SDC=constraints/func.sdc \
	    PROJECT_DIR=$(PROJECT_DIR) ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$$name.spef \
	    TABLE=$(PATHS_DIR)/$$corner.tsv LIST=$(PATHS_DIR)/$${corner}_endpoints.tsv $(KIT_ENV) \
	        $(OPENROAD) scripts/failing_paths.tcl > $(PATHS_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -E '^(clk_core period|class|endpoints below|FAIL|Error)' $(PATHS_DIR)/$$corner.log; \
	done; \
	{ head -1 $(PATHS_DIR)/slow.tsv; for corner in slow typ fast; do tail -n +2 $(PATHS_DIR)/$$corner.tsv; done; } \
	    > $(PATHS_DIR)/paths.tsv || status=1; \
	exit $$status

# ------------------------------------------------------------
# Clock branches, estimated against routed
# ------------------------------------------------------------

# Traces the earliest and latest pins of clk_cfg and clk_core, and the
# median clk_core pin, from the clk_core port: first on the sign-off
# layout with its hand-off SPEF, then with the flow's estimate on the
# clock step's database and the final one (in the layout tool, whose
# estimate the branch balancing used), and with OpenROAD's estimate on
# the clock step's DEF. The last call writes the note from the four.
SKEW_TRACE_DIR   ?= $(SIGNED_BUILD)/skew_trace
SKEW_TRACE_NOTE  ?= runs/notes/clk_cfg_skew_$(subst .,_,$(RELEASE)).txt
SKEW_TRACE_SINKS := clk_cfg:earliest clk_cfg:latest clk_core:earliest clk_core:median clk_core:latest
SKEW_TRACE       := $(KIT_ENV) TRACE_SINKS_FROM=$(SKEW_TRACE_DIR)/extracted.tsv

.PHONY: skew-trace
skew-trace: $(SIGNED_DEF) $(HANDOFF_SPEFS)
	mkdir -p $(SKEW_TRACE_DIR)/cts
	TRACE_DEF=$(SIGNED_DEF) TRACE_SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef TRACE_SPEF_FAST=$(HANDOFF_DIR)/$(DESIGN)_fast.spef \
	    TRACE_SINKS="$(SKEW_TRACE_SINKS)" TRACE_STAGES=$(SKEW_TRACE_DIR)/extracted.tsv $(KIT_ENV) \
	    $(OPENROAD) scripts/clock_branch_trace.tcl > $(SKEW_TRACE_DIR)/extracted.log 2>&1 \
	    || { tail $(SKEW_TRACE_DIR)/extracted.log; exit 1; }
	for stage in 4_cts 6_final; do \
	    TRACE_DB=$(SIGNED_STAGES)/$$stage.odb TRACE_STAGES=$(SKEW_TRACE_DIR)/$$stage.tsv $(SKEW_TRACE) \
	        $(LAYOUT_TCL) scripts/clock_branch_trace.tcl > $(SKEW_TRACE_DIR)/$$stage.log 2>&1 \
	        || { tail $(SKEW_TRACE_DIR)/$$stage.log; exit 1; }; \
	done
	PLACED_DB=$(SIGNED_STAGES)/4_cts.odb PLACE_DIR=$(SKEW_TRACE_DIR)/cts DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(SKEW_TRACE_DIR)/cts/write.log 2>&1 \
	    || { tail $(SKEW_TRACE_DIR)/cts/write.log; exit 1; }
	TRACE_DEF=$(SKEW_TRACE_DIR)/cts/$(DESIGN).def TRACE_STAGES=$(SKEW_TRACE_DIR)/4_cts_def.tsv $(SKEW_TRACE) \
	    $(OPENROAD) scripts/clock_branch_trace.tcl > $(SKEW_TRACE_DIR)/4_cts_def.log 2>&1 \
	    || { tail $(SKEW_TRACE_DIR)/4_cts_def.log; exit 1; }
	TRACE_NOTE=$(SKEW_TRACE_NOTE) TRACE_COMMAND="make skew-trace RELEASE=$(RELEASE)" \
	    TRACE_FILES="$(SIGNED_DEF), $(HANDOFF_DIR)/$(DESIGN)_slow.spef, $(SIGNED_STAGES)/4_cts.odb and 6_final.odb" \
	    TRACE_RUNS="cts=$(SKEW_TRACE_DIR)/4_cts.tsv cts-def=$(SKEW_TRACE_DIR)/4_cts_def.tsv final=$(SKEW_TRACE_DIR)/6_final.tsv extracted=$(SKEW_TRACE_DIR)/extracted.tsv" \
	    $(OPENROAD) scripts/clock_branch_trace.tcl
	head -22 $(SKEW_TRACE_NOTE)
