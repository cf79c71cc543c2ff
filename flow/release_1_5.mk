# ============================================================
# release_1_5.mk  Release 1.5: the smaller outline
# ============================================================

# Release 1.5 is a new layout of release 1.2's netlist at the 140 MHz
# grade, in a smaller outline: 62% utilization at the start instead of
# 53%, with release 1.3's ports, pin edges and pin order. Its sources are
# release 1.2's patched copy, and its layout settings are
# flow/config_1_5.mk, which start from release 1.3's. The layout runs as a
# variant of its own.
R15_DIR      := $(BUILD)/r15
R15_VARIANT  := r15
R15_CONFIG   := flow/config_1_5.mk
R15_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R15_VARIANT)
R15_DESIGN   := $(ECO2_DESIGN)
R15_SYNTH_NETLIST := $(ECO2_SYNTH_NETLIST)

# Utilization of the start netlist in the core, which the outline checks
# hold to within half a point
R15_UTILIZATION := 0.62

R15_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R15_CONFIG) FLOW_VARIANT=$(R15_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R15_SYNTH_NETLIST)

R15_FLOORPLAN_SCRIPTS := $(filter-out flow/macros.tcl,$(R13_FLOORPLAN_SCRIPTS)) flow/macros_1_5.tcl $(R15_CONFIG)
R15_PLACE_SCRIPTS := flow/scan_chains.tcl
R15_CTS_SCRIPTS := $(R13_CTS_SCRIPTS)
R15_GRT_SCRIPTS := flow/fastroute.tcl flow/corner_rc.tcl flow/pre_grt_1_3.tcl flow/eco_spares.tcl flow/spares_1_3.txt \
    flow/post_grt_1_3.tcl tools/grt_repair_1_3.tcl flow/share_ties.tcl

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

$(R15_RESULTS)/1_synth.odb: $(R15_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R15_FLOORPLAN_SCRIPTS))
	mkdir -p $(R15_RESULTS)
	cp $(R15_SYNTH_NETLIST) $(R15_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R15_RESULTS)/1_2_yosys.sdc
	$(R15_LAYOUT) do-1_synth

$(R15_RESULTS)/2_floorplan.odb: $(R15_RESULTS)/1_synth.odb $(call content,$(R15_FLOORPLAN_SCRIPTS))
	$(R15_LAYOUT) do-floorplan

$(R15_RESULTS)/3_3_place_gp.odb: $(R15_RESULTS)/2_floorplan.odb $(call content,$(R15_PLACE_SCRIPTS))
	$(R15_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R15_RESULTS)/3_place.odb: $(R15_RESULTS)/3_3_place_gp.odb
	$(R15_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R15_RESULTS)/4_cts.odb: $(R15_RESULTS)/3_place.odb $(call content,$(R15_CTS_SCRIPTS))
	$(R15_LAYOUT) do-4_1_cts do-4_cts

$(R15_RESULTS)/5_1_grt.odb: $(R15_RESULTS)/4_cts.odb $(call content,$(R15_GRT_SCRIPTS))
	$(R15_LAYOUT) do-5_1_grt

$(R15_RESULTS)/5_route.odb: $(R15_RESULTS)/5_1_grt.odb
	$(R15_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R15_RESULTS)/6_final.def: $(R15_RESULTS)/5_route.odb
	$(R15_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R15_RESULTS)/6_final.gds: $(R15_RESULTS)/6_final.def
	$(R15_LAYOUT) do-gds

R15_FINAL   := $(R15_DIR)/final
R15_DEF     := $(R15_FINAL)/$(DESIGN).def
R15_GDS     := $(R15_FINAL)/$(DESIGN).gds
R15_NETLIST := $(R15_FINAL)/$(DESIGN).v

$(R15_DEF) $(R15_GDS) $(R15_NETLIST): $(R15_RESULTS)/6_final.gds
	mkdir -p $(R15_FINAL)
	cp $(R15_RESULTS)/6_final.def $(R15_DEF)
	cp $(R15_RESULTS)/6_final.gds $(R15_GDS)
	cp $(R15_RESULTS)/6_final.v $(R15_NETLIST)
	cp $(R15_RESULTS)/6_final.sdc $(R15_FINAL)/$(DESIGN).sdc
	cp $(R15_RESULTS)/6_final.spef $(R15_FINAL)/$(DESIGN).spef

.PHONY: r15-floorplan r15-place r15-cts r15-grt r15-route r15
r15-floorplan: $(R15_RESULTS)/2_floorplan.odb
r15-place: $(R15_RESULTS)/3_place.odb
r15-cts: $(R15_RESULTS)/4_cts.odb
r15-grt: $(R15_RESULTS)/5_1_grt.odb
r15-route: $(R15_RESULTS)/5_route.odb
r15: $(R15_DEF) $(R15_GDS) $(R15_NETLIST)

# ------------------------------------------------------------
# Floorplan and scan targets at 62%
# ------------------------------------------------------------

# Release 1.0's check on release 1.5's placed design, with the start
# utilization of the smaller outline
R15_PLACE_DIR  := $(R15_DIR)/place
R15_PLACED_DEF := $(R15_PLACE_DIR)/$(DESIGN).def

$(R15_PLACED_DEF): $(R15_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R15_PLACE_DIR)
	PLACED_DB=$(R15_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R15_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R15_PLACE_DIR)/write.log 2>&1 || { tail $(R15_PLACE_DIR)/write.log; exit 1; }

.PHONY: check-floorplan-r15
check-floorplan-r15: $(R15_PLACED_DEF)
	PLACED_DEF=$(R15_PLACED_DEF) SYNTH_NETLIST=$(R15_SYNTH_NETLIST) UTILIZATION_TARGET=$(R15_UTILIZATION) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# ------------------------------------------------------------
# Congestion at global routing
# ------------------------------------------------------------

# The layout tool writes the global-route stage as a DEF. OpenROAD routes
# that placement globally again with the same layers and capacity
# adjustments, and its heat map is drawn with the macros in grey.
R15_GRT_DIR := $(R15_DIR)/grt
R15_GRT_DEF := $(R15_GRT_DIR)/$(DESIGN).def
CONGESTION_PNG ?= runs/congestion_1_5.png

$(R15_GRT_DEF): $(R15_RESULTS)/5_1_grt.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R15_GRT_DIR)
	PLACED_DB=$(R15_RESULTS)/5_1_grt.odb PLACE_DIR=$(R15_GRT_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R15_GRT_DIR)/write.log 2>&1 || { tail $(R15_GRT_DIR)/write.log; exit 1; }

.PHONY: congestion-picture-r15
congestion-picture-r15: $(R15_GRT_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PROJECT_DIR=$(PROJECT_DIR) \
	    CONGESTION_DEF=$(R15_GRT_DEF) CONGESTION_CSV=$(R15_GRT_DIR)/heatmap.csv \
	    openroad -gui -no_splash -threads $(THREADS) scripts/congestion_picture.tcl > $(R15_GRT_DIR)/heatmap.log 2>&1 \
	    || { tail -20 $(R15_GRT_DIR)/heatmap.log; exit 1; }
	grep -A8 'Total Overflow' $(R15_GRT_DIR)/heatmap.log | head -9
	SRAM_DIR=$(SRAM_DIR) $(PYTHON) scripts/congestion_map.py $(R15_GRT_DIR)/heatmap.csv $(R15_GRT_DEF) $(CONGESTION_PNG)

# ------------------------------------------------------------
# Spares of release 1.5
# ------------------------------------------------------------

# Release 1.3's spare set, placed for the new floorplan
.PHONY: check-spares-r15
check-spares-r15: $(R15_DEF)
	$(SPARE_CHECK) $(R15_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# Release 1.3's pin-access probe on release 1.5's final layout
R15_PROBE := $(R15_DIR)/probe

$(R15_PROBE)/blocked.txt: $(R15_DEF) $(call content,flow/eco2_route.tcl)
	rm -rf $(R15_PROBE)
	mkdir -p $(R15_PROBE)
	touch $(R15_PROBE)/excluded.txt
	for trial in 1 2 3 4 5 6 7 8; do \
	    PATCH_DEF=$(R15_DEF) TOUCHED=spares EXCLUDE=$(R15_PROBE)/excluded.txt FREE_PINS=/dev/null \
	        OUT_DIR=$(R15_PROBE) $(ECO2_ROUTE_ENV) \
	        $(LAYOUT_TCL) flow/eco2_route.tcl > $(R15_PROBE)/route_$$trial.log 2>&1 && break; \
	    grep -q 'DRT-0073' $(R15_PROBE)/route_$$trial.log || { tail -20 $(R15_PROBE)/route_$$trial.log; exit 1; }; \
	    grep -o 'No access point for spare_[A-Za-z0-9_/]*' $(R15_PROBE)/route_$$trial.log \
	        | sed 's/.* for //' >> $(R15_PROBE)/excluded.txt; \
	    sort -u -o $(R15_PROBE)/excluded.txt $(R15_PROBE)/excluded.txt; \
	    echo "probe $$trial: $$(wc -l < $(R15_PROBE)/excluded.txt) spare pins without access"; \
	done
	test -s $(R15_PROBE)/eco2_2_route_scratch.def
	cp $(R15_PROBE)/excluded.txt $@
	echo "spare pins without access: $$(wc -l < $@)"

.PHONY: r15-probe
r15-probe: $(R15_PROBE)/blocked.txt
