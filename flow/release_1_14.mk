# ============================================================
# release_1_14.mk  Release 1.14: the 140 MHz grade with eight completion slots
# ============================================================

# Release 1.14 is release 1.13's RTL and bench at 140 MHz, laid out anew in
# release 1.5's outline with release 1.10's settings, so that it takes the
# place of release 1.10 in the chip. Its sources are release 1.13's patched
# copy, synthesized with clk_core at 7.142 ns (the rule stands in
# tools/tools.mk).
R114_DIR      := $(BUILD)/r114
R114_DESIGN   := $(R113_DESIGN)
R114_RTL_FILES = $(R113_RTL_FILES)

R114_SYNTH_DIR     := $(R114_DIR)/synth
R114_SYNTH_NETLIST := $(R114_SYNTH_DIR)/$(DESIGN).v

.PHONY: r114-synth sim-r114
r114-synth: $(R114_SYNTH_NETLIST)

sim-r114: $(R114_DESIGN)
	DESIGN_JSON=$(R114_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r114.toml bash tools/run_bench.sh build/sim_r114

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# Release 1.10's stages, scripts and settings, with release 1.14's
# netlist. The layout runs as a variant of its own.
R114_VARIANT  := r114
R114_CONFIG   := flow/config_1_9.mk
R114_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R114_VARIANT)

# Utilization of the start netlist in release 1.5's core, which the
# outline check holds to within half a point
R114_UTILIZATION := 0.654

R114_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R114_CONFIG) FLOW_VARIANT=$(R114_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R114_SYNTH_NETLIST)

R114_FLOORPLAN_SCRIPTS := $(R15_FLOORPLAN_SCRIPTS) $(R114_CONFIG)
R114_PLACE_SCRIPTS := $(R15_PLACE_SCRIPTS)
R114_CTS_SCRIPTS := $(R15_CTS_SCRIPTS)
R114_GRT_SCRIPTS := $(R15_GRT_SCRIPTS)

$(R114_RESULTS)/1_synth.odb: $(R114_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R114_FLOORPLAN_SCRIPTS))
	mkdir -p $(R114_RESULTS)
	cp $(R114_SYNTH_NETLIST) $(R114_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R114_RESULTS)/1_2_yosys.sdc
	$(R114_LAYOUT) do-1_synth

$(R114_RESULTS)/2_floorplan.odb: $(R114_RESULTS)/1_synth.odb $(call content,$(R114_FLOORPLAN_SCRIPTS))
	$(R114_LAYOUT) do-floorplan

$(R114_RESULTS)/3_3_place_gp.odb: $(R114_RESULTS)/2_floorplan.odb $(call content,$(R114_PLACE_SCRIPTS))
	$(R114_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R114_RESULTS)/3_place.odb: $(R114_RESULTS)/3_3_place_gp.odb
	$(R114_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R114_RESULTS)/4_cts.odb: $(R114_RESULTS)/3_place.odb $(call content,$(R114_CTS_SCRIPTS))
	$(R114_LAYOUT) do-4_1_cts do-4_cts

$(R114_RESULTS)/5_1_grt.odb: $(R114_RESULTS)/4_cts.odb $(call content,$(R114_GRT_SCRIPTS))
	$(R114_LAYOUT) do-5_1_grt

$(R114_RESULTS)/5_route.odb: $(R114_RESULTS)/5_1_grt.odb
	$(R114_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R114_RESULTS)/6_final.def: $(R114_RESULTS)/5_route.odb
	$(R114_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R114_RESULTS)/6_final.gds: $(R114_RESULTS)/6_final.def
	$(R114_LAYOUT) do-gds

# The configuration outputs meet hold in shift mode at the fast corner by
# more than release 1.10's margin of 0.05 ns on the layout tool's
# extraction of the routed layout, so the final views are the routed
# layout's own, without release 1.10's hold ECO.
R114_FINAL   := $(R114_DIR)/final
R114_DEF     := $(R114_FINAL)/$(DESIGN).def
R114_GDS     := $(R114_FINAL)/$(DESIGN).gds
R114_NETLIST := $(R114_FINAL)/$(DESIGN).v

$(R114_DEF) $(R114_GDS) $(R114_NETLIST): $(R114_RESULTS)/6_final.gds
	mkdir -p $(R114_FINAL)
	cp $(R114_RESULTS)/6_final.def $(R114_DEF)
	cp $(R114_RESULTS)/6_final.gds $(R114_GDS)
	cp $(R114_RESULTS)/6_final.v $(R114_NETLIST)
	cp $(R114_RESULTS)/6_final.sdc $(R114_FINAL)/$(DESIGN).sdc
	cp $(R114_RESULTS)/6_final.spef $(R114_FINAL)/$(DESIGN).spef

.PHONY: r114-floorplan r114-place r114-cts r114-grt r114-route r114
r114-floorplan: $(R114_RESULTS)/2_floorplan.odb
r114-place: $(R114_RESULTS)/3_place.odb
r114-cts: $(R114_RESULTS)/4_cts.odb
r114-grt: $(R114_RESULTS)/5_1_grt.odb
r114-route: $(R114_RESULTS)/5_route.odb
r114: $(R114_DEF) $(R114_GDS) $(R114_NETLIST)

# ------------------------------------------------------------
# Spares of release 1.14
# ------------------------------------------------------------

# Release 1.3's spare set, placed for release 1.5's floorplan
.PHONY: check-spares-r114
check-spares-r114: $(R114_DEF)
	$(SPARE_CHECK) $(R114_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------

# Release 1.0's checks on release 1.14's design after global placement:
# constraints matched in each SDC, setup at placement, the floorplan and
# scan targets at release 1.5's outline, and the early sign-off.
R114_PLACE_DIR  := $(R114_DIR)/place
R114_PLACED_DEF := $(R114_PLACE_DIR)/$(DESIGN).def
R114_PLACED_NETLIST_NO_SCAN_OUT := $(R114_PLACE_DIR)/$(DESIGN).no_scan_out.v

$(R114_PLACED_DEF) $(R114_PLACED_NETLIST_NO_SCAN_OUT): $(R114_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R114_PLACE_DIR)
	PLACED_DB=$(R114_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R114_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R114_PLACE_DIR)/write.log 2>&1 || { tail $(R114_PLACE_DIR)/write.log; exit 1; }

$(R114_PLACE_DIR)/checked: $(R114_PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    PLACED_DB=$(R114_RESULTS)/3_3_place_gp.odb SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(R114_PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(R114_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(R114_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

$(R114_PLACE_DIR)/timing_%.txt: $(R114_RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(R114_PLACE_DIR)
	PLACED_DB=$(R114_RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

.PHONY: r114-placed r114-early check-floorplan-r114 check-floorplan-r114-fault check-placed-r114-fault
r114-placed: $(R114_PLACED_DEF) $(R114_PLACE_DIR)/checked $(R114_PLACE_DIR)/timing_func.txt $(R114_PLACE_DIR)/timing_shift.txt

r114-early: $(R114_PLACED_DEF)
	signoff run signoff/$(DESIGN)_r114.toml --early $(R114_PLACED_DEF) --out build/so_r114_early

check-floorplan-r114: $(R114_PLACED_DEF)
	PLACED_DEF=$(R114_PLACED_DEF) SYNTH_NETLIST=$(R114_SYNTH_NETLIST) UTILIZATION_TARGET=$(R114_UTILIZATION) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# Release 1.0's planted floorplan and placement faults on release 1.14's
# placed design
check-floorplan-r114-fault: $(R114_PLACED_DEF) $(R114_SYNTH_NETLIST)
	mkdir -p $(R114_PLACE_DIR)/bad
	PLACED_DEF=$(R114_PLACED_DEF) BAD_DEF=$(R114_PLACE_DIR)/bad/$(DESIGN).def PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    openroad -exit -no_splash -no_init $(FAULT_CASE)/plant.tcl > $(R114_PLACE_DIR)/bad/plant.log 2>&1 \
	    || { tail $(R114_PLACE_DIR)/bad/plant.log; exit 1; }
	@if PLACED_DEF=$(R114_PLACE_DIR)/bad/$(DESIGN).def SYNTH_NETLIST=$(R114_SYNTH_NETLIST) UTILIZATION_TARGET=$(R114_UTILIZATION) \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK) > $(R114_PLACE_DIR)/bad/check.log 2>&1; then \
	    echo "check_floorplan passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(R114_PLACE_DIR)/bad/check.log
	@for key in $$(cat $(FAULT_CASE)/expected.txt); do \
	    grep -q "^FAIL $$key:" $(R114_PLACE_DIR)/bad/check.log || { echo "planted $$key fault not found"; exit 1; }; \
	done
	@echo "check_floorplan rejected every planted fault"

check-placed-r114-fault: $(R114_RESULTS)/3_3_place_gp.odb
	mkdir -p $(R114_PLACE_DIR)/bad
	PLACED_DB=$(R114_RESULTS)/3_3_place_gp.odb BAD_DB=$(R114_PLACE_DIR)/bad/faults.odb \
	    $(LAYOUT_TCL) $(PLACED_FAULT_CASE)/plant.tcl > $(R114_PLACE_DIR)/bad/plant_placed.log 2>&1 \
	    || { tail $(R114_PLACE_DIR)/bad/plant_placed.log; exit 1; }
	@if PLACED_DB=$(R114_PLACE_DIR)/bad/faults.odb SDC=$(PLACED_FAULT_CASE)/faults.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	        SRAM_DIR=$(SRAM_DIR) $(LAYOUT_TCL) flow/check_placed.tcl > $(R114_PLACE_DIR)/bad/check_placed.log 2>&1; then \
	    echo "check_placed.tcl passed a design with planted faults"; exit 1; \
	fi
	@grep '^FAIL' $(R114_PLACE_DIR)/bad/check_placed.log | cut -c1-160
	@while read -r key; do \
	    grep -q "^FAIL.*$$key" $(R114_PLACE_DIR)/bad/check_placed.log || { echo "planted fault '$$key' not found"; exit 1; }; \
	done < $(PLACED_FAULT_CASE)/expected.txt
	@echo "check_placed.tcl rejected every planted fault"
