# ============================================================
# release_1_9.mk  Release 1.9: the flow-control mends, laid out anew
# ============================================================

# Release 1.9 mends release 1.8's flow control, vote timing, fatal
# interrupt and request crossing, and is laid out anew in release 1.5's
# outline with release 1.5's layout settings. Its RTL and bench changes
# are patches under eco/release_1_9, applied after release 1.8's.
R19          := release_1_9
R19_DIR      := $(BUILD)/r19
R19_SRC      := $(R19_DIR)/src
R19_RTL_PATCHES := eco/release_1_1/design.patch eco/release_1_2/design.patch \
    eco/release_1_6/design.patch eco/release_1_8/design.patch eco/$(R19)/design.patch
R19_PATCHES  := $(sort $(wildcard eco/release_1_1/*.patch)) $(sort $(wildcard eco/release_1_2/*.patch)) \
    $(sort $(wildcard eco/release_1_6/*.patch)) $(sort $(wildcard eco/release_1_8/*.patch)) \
    $(sort $(wildcard eco/$(R19)/*.patch))
R19_DESIGN   := $(R19_SRC)/design.json

R19_SYNTH_DIR     := $(R19_DIR)/synth
R19_SYNTH_NETLIST := $(R19_SYNTH_DIR)/$(DESIGN).v
R19_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R19_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.9
# ------------------------------------------------------------

$(R19_DESIGN): $(call content,$(R19_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R19_SRC)
	mkdir -p $(R19_SRC)/tools
	cp -r design.json rtl tb model $(R19_SRC)/
	cp tools/run_bench.sh $(R19_SRC)/tools/
	for patch in $(R19_PATCHES); do patch -p1 -s -d $(R19_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R19_SRC)

.PHONY: r19-src r19-synth sim-r19
r19-src: $(R19_DESIGN)
r19-synth: $(R19_SYNTH_NETLIST)

sim-r19: $(R19_DESIGN)
	DESIGN_JSON=$(R19_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r19.toml bash tools/run_bench.sh build/sim_r19

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# Release 1.5's stages and scripts, with release 1.9's netlist and
# outline. The layout runs as a variant of its own.
R19_VARIANT  := r19
R19_CONFIG   := flow/config_1_9.mk
R19_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R19_VARIANT)

# Utilization of the start netlist in release 1.5's core, which the
# outline check holds to within half a point. The die is release 1.5's,
# so the fill queues raise it from release 1.5's 62%.
R19_UTILIZATION := 0.654

R19_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R19_CONFIG) FLOW_VARIANT=$(R19_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R19_SYNTH_NETLIST)

R19_FLOORPLAN_SCRIPTS := $(R15_FLOORPLAN_SCRIPTS) $(R19_CONFIG)
R19_PLACE_SCRIPTS := $(R15_PLACE_SCRIPTS)
R19_CTS_SCRIPTS := $(R15_CTS_SCRIPTS)
R19_GRT_SCRIPTS := $(R15_GRT_SCRIPTS)

$(R19_RESULTS)/1_synth.odb: $(R19_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R19_FLOORPLAN_SCRIPTS))
	mkdir -p $(R19_RESULTS)
	cp $(R19_SYNTH_NETLIST) $(R19_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R19_RESULTS)/1_2_yosys.sdc
	$(R19_LAYOUT) do-1_synth

$(R19_RESULTS)/2_floorplan.odb: $(R19_RESULTS)/1_synth.odb $(call content,$(R19_FLOORPLAN_SCRIPTS))
	$(R19_LAYOUT) do-floorplan

$(R19_RESULTS)/3_3_place_gp.odb: $(R19_RESULTS)/2_floorplan.odb $(call content,$(R19_PLACE_SCRIPTS))
	$(R19_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R19_RESULTS)/3_place.odb: $(R19_RESULTS)/3_3_place_gp.odb
	$(R19_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R19_RESULTS)/4_cts.odb: $(R19_RESULTS)/3_place.odb $(call content,$(R19_CTS_SCRIPTS))
	$(R19_LAYOUT) do-4_1_cts do-4_cts

$(R19_RESULTS)/5_1_grt.odb: $(R19_RESULTS)/4_cts.odb $(call content,$(R19_GRT_SCRIPTS))
	$(R19_LAYOUT) do-5_1_grt

$(R19_RESULTS)/5_route.odb: $(R19_RESULTS)/5_1_grt.odb
	$(R19_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R19_RESULTS)/6_final.def: $(R19_RESULTS)/5_route.odb
	$(R19_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R19_RESULTS)/6_final.gds: $(R19_RESULTS)/6_final.def
	$(R19_LAYOUT) do-gds

# ------------------------------------------------------------
# Hold ECO on the routed layout
# ------------------------------------------------------------

# Delay cells ahead of the port buffers of the configuration outputs that
# miss hold in shift mode at the fast corner, or meet it by less than the
# margin, on the layout tool's extraction of the routed layout. The
# result is the fill database of a variant of its own, which the stock
# steps report and stream.
R19_ECO_VARIANT := r19_hold
R19_ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R19_ECO_VARIANT)
R19_ECO_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R19_CONFIG) FLOW_VARIANT=$(R19_ECO_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R19_SYNTH_NETLIST)
R19_HOLD_MARGIN := 0.05
R19_DELAY_CELL  := sg13g2_dlygate4sd1_1

$(R19_ECO_RESULTS)/6_1_fill.odb: $(R19_RESULTS)/6_final.def $(call content,flow/eco_hold_1_9.tcl flow/corner_rc.tcl constraints/shift.sdc)
	mkdir -p $(R19_ECO_RESULTS)
	cp $(R19_RESULTS)/5_route.sdc $(R19_RESULTS)/6_1_fill.sdc $(R19_ECO_RESULTS)/
	PROJECT_DIR=$(PROJECT_DIR) FINAL_DB=$(R19_RESULTS)/6_final.odb FINAL_SPEF=$(R19_RESULTS)/6_final.spef \
	    HOLD_MARGIN=$(R19_HOLD_MARGIN) DELAY_CELL=$(R19_DELAY_CELL) OUT_DIR=$(R19_ECO_RESULTS) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/eco_hold_1_9.tcl > $(R19_ECO_RESULTS)/eco_hold.log 2>&1 \
	    || { tail -20 $(R19_ECO_RESULTS)/eco_hold.log; exit 1; }
	grep '^eco_hold_1_9:' $(R19_ECO_RESULTS)/eco_hold.log

$(R19_ECO_RESULTS)/6_final.def: $(R19_ECO_RESULTS)/6_1_fill.odb
	$(R19_ECO_LAYOUT) do-6_final.sdc do-6_report

$(R19_ECO_RESULTS)/6_final.gds: $(R19_ECO_RESULTS)/6_final.def
	$(R19_ECO_LAYOUT) do-gds

R19_FINAL   := $(R19_DIR)/final
R19_DEF     := $(R19_FINAL)/$(DESIGN).def
R19_GDS     := $(R19_FINAL)/$(DESIGN).gds
R19_NETLIST := $(R19_FINAL)/$(DESIGN).v

$(R19_DEF) $(R19_GDS) $(R19_NETLIST): $(R19_ECO_RESULTS)/6_final.gds
	mkdir -p $(R19_FINAL)
	cp $(R19_ECO_RESULTS)/6_final.def $(R19_DEF)
	cp $(R19_ECO_RESULTS)/6_final.gds $(R19_GDS)
	cp $(R19_ECO_RESULTS)/6_final.v $(R19_NETLIST)
	cp $(R19_ECO_RESULTS)/6_final.sdc $(R19_FINAL)/$(DESIGN).sdc
	cp $(R19_ECO_RESULTS)/6_final.spef $(R19_FINAL)/$(DESIGN).spef

.PHONY: r19-floorplan r19-place r19-cts r19-grt r19-route r19-hold r19
r19-floorplan: $(R19_RESULTS)/2_floorplan.odb
r19-place: $(R19_RESULTS)/3_place.odb
r19-cts: $(R19_RESULTS)/4_cts.odb
r19-grt: $(R19_RESULTS)/5_1_grt.odb
r19-route: $(R19_RESULTS)/5_route.odb
r19-hold: $(R19_ECO_RESULTS)/6_1_fill.odb
r19: $(R19_DEF) $(R19_GDS) $(R19_NETLIST)

# ------------------------------------------------------------
# Spares of release 1.9
# ------------------------------------------------------------

# Release 1.3's spare set, placed for release 1.5's floorplan
.PHONY: check-spares-r19
check-spares-r19: $(R19_DEF)
	$(SPARE_CHECK) $(R19_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------

# Release 1.0's checks on release 1.9's design after global placement:
# constraints matched in each SDC, setup at placement, the floorplan and
# scan targets at release 1.5's outline, and the early sign-off.
R19_PLACE_DIR  := $(R19_DIR)/place
R19_PLACED_DEF := $(R19_PLACE_DIR)/$(DESIGN).def
R19_PLACED_NETLIST_NO_SCAN_OUT := $(R19_PLACE_DIR)/$(DESIGN).no_scan_out.v

$(R19_PLACED_DEF) $(R19_PLACED_NETLIST_NO_SCAN_OUT): $(R19_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R19_PLACE_DIR)
	PLACED_DB=$(R19_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R19_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R19_PLACE_DIR)/write.log 2>&1 || { tail $(R19_PLACE_DIR)/write.log; exit 1; }

$(R19_PLACE_DIR)/checked: $(R19_PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    PLACED_DB=$(R19_RESULTS)/3_3_place_gp.odb SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(R19_PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(R19_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(R19_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

$(R19_PLACE_DIR)/timing_%.txt: $(R19_RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(R19_PLACE_DIR)
	PLACED_DB=$(R19_RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

.PHONY: r19-placed r19-early check-floorplan-r19 check-floorplan-r19-fault check-placed-r19-fault
r19-placed: $(R19_PLACED_DEF) $(R19_PLACE_DIR)/checked $(R19_PLACE_DIR)/timing_func.txt $(R19_PLACE_DIR)/timing_shift.txt

r19-early: $(R19_PLACED_DEF)
	signoff run signoff/$(DESIGN)_r19.toml --early $(R19_PLACED_DEF) --out build/so_r19_early

check-floorplan-r19: $(R19_PLACED_DEF)
	PLACED_DEF=$(R19_PLACED_DEF) SYNTH_NETLIST=$(R19_SYNTH_NETLIST) UTILIZATION_TARGET=$(R19_UTILIZATION) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# Release 1.0's planted floorplan and placement faults on release 1.9's
# placed design
check-floorplan-r19-fault: $(R19_PLACED_DEF) $(R19_SYNTH_NETLIST)
	mkdir -p $(R19_PLACE_DIR)/bad
	PLACED_DEF=$(R19_PLACED_DEF) BAD_DEF=$(R19_PLACE_DIR)/bad/$(DESIGN).def PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    openroad -exit -no_splash -no_init $(FAULT_CASE)/plant.tcl > $(R19_PLACE_DIR)/bad/plant.log 2>&1 \
	    || { tail $(R19_PLACE_DIR)/bad/plant.log; exit 1; }
	@if PLACED_DEF=$(R19_PLACE_DIR)/bad/$(DESIGN).def SYNTH_NETLIST=$(R19_SYNTH_NETLIST) UTILIZATION_TARGET=$(R19_UTILIZATION) \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK) > $(R19_PLACE_DIR)/bad/check.log 2>&1; then \
	    echo "check_floorplan passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(R19_PLACE_DIR)/bad/check.log
	@for key in $$(cat $(FAULT_CASE)/expected.txt); do \
	    grep -q "^FAIL $$key:" $(R19_PLACE_DIR)/bad/check.log || { echo "planted $$key fault not found"; exit 1; }; \
	done
	@echo "check_floorplan rejected every planted fault"

check-placed-r19-fault: $(R19_RESULTS)/3_3_place_gp.odb
	mkdir -p $(R19_PLACE_DIR)/bad
	PLACED_DB=$(R19_RESULTS)/3_3_place_gp.odb BAD_DB=$(R19_PLACE_DIR)/bad/faults.odb \
	    $(LAYOUT_TCL) $(PLACED_FAULT_CASE)/plant.tcl > $(R19_PLACE_DIR)/bad/plant_placed.log 2>&1 \
	    || { tail $(R19_PLACE_DIR)/bad/plant_placed.log; exit 1; }
	@if PLACED_DB=$(R19_PLACE_DIR)/bad/faults.odb SDC=$(PLACED_FAULT_CASE)/faults.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	        SRAM_DIR=$(SRAM_DIR) $(LAYOUT_TCL) flow/check_placed.tcl > $(R19_PLACE_DIR)/bad/check_placed.log 2>&1; then \
	    echo "check_placed.tcl passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(R19_PLACE_DIR)/bad/check_placed.log | cut -c1-160
	@while read -r key; do \
	    grep -q "^FAIL.*$$key" $(R19_PLACE_DIR)/bad/check_placed.log || { echo "planted fault '$$key' not found"; exit 1; }; \
	done < $(PLACED_FAULT_CASE)/expected.txt
	@echo "check_placed.tcl rejected every planted fault"
