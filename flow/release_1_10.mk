# ============================================================
# release_1_10.mk  Release 1.10: the vote waits mended, laid out anew
# ============================================================

# Release 1.10 is release 1.9's function with the vote's waits judged
# against the replicas admitted when they began, laid out anew in release
# 1.5's outline with release 1.9's settings. Its RTL and bench changes
# are patches under eco/release_1_10, applied after release 1.9's.
R110          := release_1_10
R110_DIR      := $(BUILD)/r110
R110_SRC      := $(R110_DIR)/src
R110_RTL_PATCHES := $(R19_RTL_PATCHES) eco/$(R110)/design.patch
R110_PATCHES  := $(R19_PATCHES) $(sort $(wildcard eco/$(R110)/*.patch))
R110_DESIGN   := $(R110_SRC)/design.json

R110_SYNTH_DIR     := $(R110_DIR)/synth
R110_SYNTH_NETLIST := $(R110_SYNTH_DIR)/$(DESIGN).v
R110_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R110_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.10
# ------------------------------------------------------------

$(R110_DESIGN): $(call content,$(R110_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R110_SRC)
	mkdir -p $(R110_SRC)/tools
	cp -r design.json rtl tb model $(R110_SRC)/
	cp tools/run_bench.sh $(R110_SRC)/tools/
	for patch in $(R110_PATCHES); do patch -p1 -s -d $(R110_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R110_SRC)

.PHONY: r110-src r110-synth sim-r110
r110-src: $(R110_DESIGN)
r110-synth: $(R110_SYNTH_NETLIST)

sim-r110: $(R110_DESIGN)
	DESIGN_JSON=$(R110_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r110.toml bash tools/run_bench.sh build/sim_r110

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# Release 1.9's stages, scripts and settings, with release 1.10's
# netlist. The layout runs as a variant of its own.
R110_VARIANT  := r110
R110_CONFIG   := flow/config_1_9.mk
R110_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R110_VARIANT)

# Utilization of the start netlist in release 1.5's core, which the
# outline check holds to within half a point
R110_UTILIZATION := 0.654

R110_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R110_CONFIG) FLOW_VARIANT=$(R110_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R110_SYNTH_NETLIST)

R110_FLOORPLAN_SCRIPTS := $(R15_FLOORPLAN_SCRIPTS) $(R110_CONFIG)
R110_PLACE_SCRIPTS := $(R15_PLACE_SCRIPTS)
R110_CTS_SCRIPTS := $(R15_CTS_SCRIPTS)
R110_GRT_SCRIPTS := $(R15_GRT_SCRIPTS)

$(R110_RESULTS)/1_synth.odb: $(R110_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R110_FLOORPLAN_SCRIPTS))
	mkdir -p $(R110_RESULTS)
	cp $(R110_SYNTH_NETLIST) $(R110_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R110_RESULTS)/1_2_yosys.sdc
	$(R110_LAYOUT) do-1_synth

$(R110_RESULTS)/2_floorplan.odb: $(R110_RESULTS)/1_synth.odb $(call content,$(R110_FLOORPLAN_SCRIPTS))
	$(R110_LAYOUT) do-floorplan

$(R110_RESULTS)/3_3_place_gp.odb: $(R110_RESULTS)/2_floorplan.odb $(call content,$(R110_PLACE_SCRIPTS))
	$(R110_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R110_RESULTS)/3_place.odb: $(R110_RESULTS)/3_3_place_gp.odb
	$(R110_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R110_RESULTS)/4_cts.odb: $(R110_RESULTS)/3_place.odb $(call content,$(R110_CTS_SCRIPTS))
	$(R110_LAYOUT) do-4_1_cts do-4_cts

$(R110_RESULTS)/5_1_grt.odb: $(R110_RESULTS)/4_cts.odb $(call content,$(R110_GRT_SCRIPTS))
	$(R110_LAYOUT) do-5_1_grt

$(R110_RESULTS)/5_route.odb: $(R110_RESULTS)/5_1_grt.odb
	$(R110_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R110_RESULTS)/6_final.def: $(R110_RESULTS)/5_route.odb
	$(R110_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R110_RESULTS)/6_final.gds: $(R110_RESULTS)/6_final.def
	$(R110_LAYOUT) do-gds

# ------------------------------------------------------------
# Hold ECO on the routed layout
# ------------------------------------------------------------

# Delay cells ahead of the port buffers of the configuration outputs that
# miss hold in shift mode at the fast corner, or meet it by less than the
# margin, on the layout tool's extraction of the routed layout. The
# result is the fill database of a variant of its own, which the stock
# steps report and stream.
R110_ECO_VARIANT := r110_hold
R110_ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R110_ECO_VARIANT)
R110_ECO_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R110_CONFIG) FLOW_VARIANT=$(R110_ECO_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R110_SYNTH_NETLIST)
R110_HOLD_MARGIN := 0.05
R110_DELAY_CELL  := sg13g2_dlygate4sd1_1

$(R110_ECO_RESULTS)/6_1_fill.odb: $(R110_RESULTS)/6_final.def $(call content,flow/eco_hold_1_9.tcl flow/corner_rc.tcl constraints/shift.sdc)
	mkdir -p $(R110_ECO_RESULTS)
	cp $(R110_RESULTS)/5_route.sdc $(R110_RESULTS)/6_1_fill.sdc $(R110_ECO_RESULTS)/
	PROJECT_DIR=$(PROJECT_DIR) FINAL_DB=$(R110_RESULTS)/6_final.odb FINAL_SPEF=$(R110_RESULTS)/6_final.spef \
	    HOLD_MARGIN=$(R110_HOLD_MARGIN) DELAY_CELL=$(R110_DELAY_CELL) OUT_DIR=$(R110_ECO_RESULTS) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/eco_hold_1_9.tcl > $(R110_ECO_RESULTS)/eco_hold.log 2>&1 \
	    || { tail -20 $(R110_ECO_RESULTS)/eco_hold.log; exit 1; }
	grep '^eco_hold_1_9:' $(R110_ECO_RESULTS)/eco_hold.log

$(R110_ECO_RESULTS)/6_final.def: $(R110_ECO_RESULTS)/6_1_fill.odb
	$(R110_ECO_LAYOUT) do-6_final.sdc do-6_report

$(R110_ECO_RESULTS)/6_final.gds: $(R110_ECO_RESULTS)/6_final.def
	$(R110_ECO_LAYOUT) do-gds

R110_FINAL   := $(R110_DIR)/final
R110_DEF     := $(R110_FINAL)/$(DESIGN).def
R110_GDS     := $(R110_FINAL)/$(DESIGN).gds
R110_NETLIST := $(R110_FINAL)/$(DESIGN).v

$(R110_DEF) $(R110_GDS) $(R110_NETLIST): $(R110_ECO_RESULTS)/6_final.gds
	mkdir -p $(R110_FINAL)
	cp $(R110_ECO_RESULTS)/6_final.def $(R110_DEF)
	cp $(R110_ECO_RESULTS)/6_final.gds $(R110_GDS)
	cp $(R110_ECO_RESULTS)/6_final.v $(R110_NETLIST)
	cp $(R110_ECO_RESULTS)/6_final.sdc $(R110_FINAL)/$(DESIGN).sdc
	cp $(R110_ECO_RESULTS)/6_final.spef $(R110_FINAL)/$(DESIGN).spef

.PHONY: r110-floorplan r110-place r110-cts r110-grt r110-route r110-hold r110
r110-floorplan: $(R110_RESULTS)/2_floorplan.odb
r110-place: $(R110_RESULTS)/3_place.odb
r110-cts: $(R110_RESULTS)/4_cts.odb
r110-grt: $(R110_RESULTS)/5_1_grt.odb
r110-route: $(R110_RESULTS)/5_route.odb
r110-hold: $(R110_ECO_RESULTS)/6_1_fill.odb
r110: $(R110_DEF) $(R110_GDS) $(R110_NETLIST)

# ------------------------------------------------------------
# Spares of release 1.10
# ------------------------------------------------------------

# Release 1.3's spare set, placed for release 1.5's floorplan
.PHONY: check-spares-r110
check-spares-r110: $(R110_DEF)
	$(SPARE_CHECK) $(R110_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------

# Release 1.0's checks on release 1.10's design after global placement:
# constraints matched in each SDC, setup at placement, the floorplan and
# scan targets at release 1.5's outline, and the early sign-off.
R110_PLACE_DIR  := $(R110_DIR)/place
R110_PLACED_DEF := $(R110_PLACE_DIR)/$(DESIGN).def
R110_PLACED_NETLIST_NO_SCAN_OUT := $(R110_PLACE_DIR)/$(DESIGN).no_scan_out.v

$(R110_PLACED_DEF) $(R110_PLACED_NETLIST_NO_SCAN_OUT): $(R110_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R110_PLACE_DIR)
	PLACED_DB=$(R110_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R110_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R110_PLACE_DIR)/write.log 2>&1 || { tail $(R110_PLACE_DIR)/write.log; exit 1; }

$(R110_PLACE_DIR)/checked: $(R110_PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    PLACED_DB=$(R110_RESULTS)/3_3_place_gp.odb SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(R110_PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(R110_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(R110_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

$(R110_PLACE_DIR)/timing_%.txt: $(R110_RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(R110_PLACE_DIR)
	PLACED_DB=$(R110_RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

.PHONY: r110-placed r110-early check-floorplan-r110 check-floorplan-r110-fault check-placed-r110-fault
r110-placed: $(R110_PLACED_DEF) $(R110_PLACE_DIR)/checked $(R110_PLACE_DIR)/timing_func.txt $(R110_PLACE_DIR)/timing_shift.txt

r110-early: $(R110_PLACED_DEF)
	signoff run signoff/$(DESIGN)_r110.toml --early $(R110_PLACED_DEF) --out build/so_r110_early

check-floorplan-r110: $(R110_PLACED_DEF)
	PLACED_DEF=$(R110_PLACED_DEF) SYNTH_NETLIST=$(R110_SYNTH_NETLIST) UTILIZATION_TARGET=$(R110_UTILIZATION) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# Release 1.0's planted floorplan and placement faults on release 1.10's
# placed design
check-floorplan-r110-fault: $(R110_PLACED_DEF) $(R110_SYNTH_NETLIST)
	mkdir -p $(R110_PLACE_DIR)/bad
	PLACED_DEF=$(R110_PLACED_DEF) BAD_DEF=$(R110_PLACE_DIR)/bad/$(DESIGN).def PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    openroad -exit -no_splash -no_init $(FAULT_CASE)/plant.tcl > $(R110_PLACE_DIR)/bad/plant.log 2>&1 \
	    || { tail $(R110_PLACE_DIR)/bad/plant.log; exit 1; }
	@if PLACED_DEF=$(R110_PLACE_DIR)/bad/$(DESIGN).def SYNTH_NETLIST=$(R110_SYNTH_NETLIST) UTILIZATION_TARGET=$(R110_UTILIZATION) \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK) > $(R110_PLACE_DIR)/bad/check.log 2>&1; then \
	    echo "check_floorplan passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(R110_PLACE_DIR)/bad/check.log
	@for key in $$(cat $(FAULT_CASE)/expected.txt); do \
	    grep -q "^FAIL $$key:" $(R110_PLACE_DIR)/bad/check.log || { echo "planted $$key fault not found"; exit 1; }; \
	done
	@echo "check_floorplan rejected every planted fault"

check-placed-r110-fault: $(R110_RESULTS)/3_3_place_gp.odb
	mkdir -p $(R110_PLACE_DIR)/bad
	PLACED_DB=$(R110_RESULTS)/3_3_place_gp.odb BAD_DB=$(R110_PLACE_DIR)/bad/faults.odb \
	    $(LAYOUT_TCL) $(PLACED_FAULT_CASE)/plant.tcl > $(R110_PLACE_DIR)/bad/plant_placed.log 2>&1 \
	    || { tail $(R110_PLACE_DIR)/bad/plant_placed.log; exit 1; }
	@if PLACED_DB=$(R110_PLACE_DIR)/bad/faults.odb SDC=$(PLACED_FAULT_CASE)/faults.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	        SRAM_DIR=$(SRAM_DIR) $(LAYOUT_TCL) flow/check_placed.tcl > $(R110_PLACE_DIR)/bad/check_placed.log 2>&1; then \
	    echo "check_placed.tcl passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(R110_PLACE_DIR)/bad/check_placed.log | cut -c1-160
	@while read -r key; do \
	    grep -q "^FAIL.*$$key" $(R110_PLACE_DIR)/bad/check_placed.log || { echo "planted fault '$$key' not found"; exit 1; }; \
	done < $(PLACED_FAULT_CASE)/expected.txt
	@echo "check_placed.tcl rejected every planted fault"
