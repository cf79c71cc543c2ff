# ============================================================
# flow.mk  Synthesis, floorplan and placement targets
# ============================================================

FLOW_SDC  := constraints/flow.sdc
MODE_SDCS := constraints/func.sdc constraints/shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

ORFS_DIR := $(BUILD)/orfs
RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/base

PLACE_DIR                  := $(BUILD)/place
PLACED_DEF                 := $(PLACE_DIR)/$(DESIGN).def
PLACED_NETLIST             := $(PLACE_DIR)/$(DESIGN).v
PLACED_NETLIST_NO_SCAN_OUT := $(PLACE_DIR)/$(DESIGN).no_scan_out.v

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# The synthesis rule stands in tools/tools.mk.
.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/config.mk flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl

# The layout flow starts from the synthesized netlist and the flow SDC.
$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) flow/config.mk)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call content,$(FLOORPLAN_SCRIPTS))
	$(LAYOUT) do-floorplan

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# ------------------------------------------------------------
# Placement, through global placement
# ------------------------------------------------------------

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(call content,flow/scan_chains.tcl)
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_NETLIST_NO_SCAN_OUT): $(RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(PLACE_DIR)
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb PLACE_DIR=$(PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(PLACE_DIR)/write.log 2>&1 || { tail $(PLACE_DIR)/write.log; exit 1; }

# Every endpoint constrained, every constraint matched, macros legal and
# every supply connected, in each SDC
$(PLACE_DIR)/checked: $(PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    PLACED_DB=$(RESULTS)/3_3_place_gp.odb SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

# Setup timing at global placement in each mode
$(PLACE_DIR)/timing_%.txt: $(RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(PLACE_DIR)
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

# The placed check must fail on planted faults: an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro and an unconnected
# supply, and name each.
PLACED_FAULT_CASE := tests/cases/placed_bad

.PHONY: check-placed-fault
check-placed-fault: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(PLACE_DIR)
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb BAD_DB=$(PLACE_DIR)/faults.odb \
	    $(LAYOUT_TCL) $(PLACED_FAULT_CASE)/plant.tcl > $(PLACE_DIR)/plant_placed.log 2>&1 \
	    || { tail $(PLACE_DIR)/plant_placed.log; exit 1; }
	@if PLACED_DB=$(PLACE_DIR)/faults.odb SDC=$(PLACED_FAULT_CASE)/faults.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	        SRAM_DIR=$(SRAM_DIR) $(LAYOUT_TCL) flow/check_placed.tcl > $(PLACE_DIR)/check_placed_faults.log 2>&1; then \
	    echo "check_placed.tcl passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(PLACE_DIR)/check_placed_faults.log | cut -c1-160
	@while read -r key; do \
	    grep -q "^FAIL.*$$key" $(PLACE_DIR)/check_placed_faults.log || { echo "planted fault '$$key' not found"; exit 1; }; \
	done < $(PLACED_FAULT_CASE)/expected.txt
	@echo "check_placed.tcl rejected every planted fault"

.PHONY: place
place: $(PLACED_DEF) $(PLACE_DIR)/checked $(PLACE_DIR)/timing_func.txt $(PLACE_DIR)/timing_shift.txt

# ------------------------------------------------------------
# Detailed placement, clock tree and routing
# ------------------------------------------------------------

FINAL_DIR     := $(BUILD)/final
FINAL_DEF     := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb \
    $(call content,flow/clock_tree.tcl flow/post_cts.tcl flow/port_buffers.tcl flow/corner_rc.tcl $(SDC_FILES))
	$(LAYOUT) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call content,flow/fastroute.tcl flow/corner_rc.tcl)
	$(LAYOUT) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(LAYOUT) do-gds

# Sign-off reads the DEF, the GDS and the final netlist.
$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST): $(RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN).sdc
	cp $(RESULTS)/6_final.spef $(FINAL_DIR)/$(DESIGN).spef

.PHONY: cts grt route final
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

# ------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------

# The equivalence target stands in tools/tools.mk.

.PHONY: early
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

FLOORPLAN_CHECK = openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# The check must reject a placed design with planted faults, and name
# each kind of fault that was planted.
FAULT_CASE := tests/cases/floorplan_bad
FAULT_DEF  := $(PLACE_DIR)/$(DESIGN).faults.def

.PHONY: check-floorplan-fault
check-floorplan-fault: $(PLACED_DEF) $(SYNTH_NETLIST)
	PLACED_DEF=$(PLACED_DEF) BAD_DEF=$(FAULT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    openroad -exit -no_splash -no_init $(FAULT_CASE)/plant.tcl > $(PLACE_DIR)/plant.log 2>&1 \
	    || { tail $(PLACE_DIR)/plant.log; exit 1; }
	@if PLACED_DEF=$(FAULT_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(FLOORPLAN_CHECK) > $(PLACE_DIR)/check_faults.log 2>&1; then \
	    echo "check_floorplan passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(PLACE_DIR)/check_faults.log
	@for key in $$(cat $(FAULT_CASE)/expected.txt); do \
	    grep -q "^FAIL $$key:" $(PLACE_DIR)/check_faults.log || { echo "planted $$key fault not found"; exit 1; }; \
	done
	@echo "check_floorplan rejected every planted fault"
