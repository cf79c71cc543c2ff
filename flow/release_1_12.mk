# ============================================================
# release_1_12.mk  Release 1.12: the 512-word buffer on 1.10
# ============================================================

# Release 1.12 is release 1.10's function with release 1.7's write buffer
# of 512 words on the kit's deeper macros. Its RTL and bench changes are
# patches under eco/release_1_12, applied after release 1.10's, which carry
# release 1.7's changes over onto the mended RTL and bench.
R112          := release_1_12
R112_DIR      := $(BUILD)/r112
R112_SRC      := $(R112_DIR)/src
R112_RTL_PATCHES := $(R110_RTL_PATCHES) eco/$(R112)/design.patch
R112_PATCHES  := $(R110_PATCHES) $(sort $(wildcard eco/$(R112)/*.patch))
R112_DESIGN   := $(R112_SRC)/design.json
R112_SRAMS    := $(R17_SRAMS)

R112_SYNTH_DIR     := $(R112_DIR)/synth
R112_SYNTH_NETLIST := $(R112_SYNTH_DIR)/$(DESIGN).v
R112_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R112_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.12
# ------------------------------------------------------------

$(R112_DESIGN): $(call content,$(R112_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R112_SRC)
	mkdir -p $(R112_SRC)/tools
	cp -r design.json rtl tb model $(R112_SRC)/
	cp tools/run_bench.sh $(R112_SRC)/tools/
	for patch in $(R112_PATCHES); do patch -p1 -s -d $(R112_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R112_SRC)

.PHONY: r112-src r112-synth sim-r112
r112-src: $(R112_DESIGN)
r112-synth: $(R112_SYNTH_NETLIST)

sim-r112: $(R112_DESIGN)
	DESIGN_JSON=$(R112_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r112.toml bash tools/run_bench.sh build/sim_r112

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# Release 1.7's stages, scripts and settings, with release 1.12's netlist
# in release 1.3's die and pins, and release 1.10's hold ECO. The layout
# runs as a variant of its own.
R112_VARIANT  := r112
R112_CONFIG   := flow/config_1_12.mk
R112_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R112_VARIANT)

# Utilization of the start netlist in release 1.3's core, which the
# outline checks hold to within half a point. The mends' logic raises it
# from release 1.7's 62.3%.
R112_UTILIZATION := 0.651

R112_LAYOUT = SRAM_MACROS="$(R112_SRAMS)" $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R112_CONFIG) \
    FLOW_VARIANT=$(R112_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R112_SYNTH_NETLIST)

R112_FLOORPLAN_SCRIPTS := $(R17_FLOORPLAN_SCRIPTS) flow/config_1_7.mk $(R112_CONFIG)
R112_PLACE_SCRIPTS := $(R17_PLACE_SCRIPTS)
R112_CTS_SCRIPTS := $(R17_CTS_SCRIPTS)
R112_GRT_SCRIPTS := $(R17_GRT_SCRIPTS)

$(R112_RESULTS)/1_synth.odb: $(R112_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R112_FLOORPLAN_SCRIPTS))
	mkdir -p $(R112_RESULTS)
	cp $(R112_SYNTH_NETLIST) $(R112_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R112_RESULTS)/1_2_yosys.sdc
	$(R112_LAYOUT) do-1_synth

$(R112_RESULTS)/2_floorplan.odb: $(R112_RESULTS)/1_synth.odb $(call content,$(R112_FLOORPLAN_SCRIPTS))
	$(R112_LAYOUT) do-floorplan

$(R112_RESULTS)/3_3_place_gp.odb: $(R112_RESULTS)/2_floorplan.odb $(call content,$(R112_PLACE_SCRIPTS))
	$(R112_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R112_RESULTS)/3_place.odb: $(R112_RESULTS)/3_3_place_gp.odb
	$(R112_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R112_RESULTS)/4_cts.odb: $(R112_RESULTS)/3_place.odb $(call content,$(R112_CTS_SCRIPTS))
	$(R112_LAYOUT) do-4_1_cts do-4_cts

$(R112_RESULTS)/5_1_grt.odb: $(R112_RESULTS)/4_cts.odb $(call content,$(R112_GRT_SCRIPTS))
	$(R112_LAYOUT) do-5_1_grt

$(R112_RESULTS)/5_route.odb: $(R112_RESULTS)/5_1_grt.odb
	$(R112_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R112_RESULTS)/6_final.def: $(R112_RESULTS)/5_route.odb
	$(R112_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# ------------------------------------------------------------
# Hold ECO on the routed layout
# ------------------------------------------------------------

# Release 1.10's hold ECO: a delay cell ahead of the port buffer of each
# output below the margin in shift mode at the fast corner
R112_ECO_VARIANT := r112_hold
R112_ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R112_ECO_VARIANT)
R112_ECO_LAYOUT = SRAM_MACROS="$(R112_SRAMS)" $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R112_CONFIG) \
    FLOW_VARIANT=$(R112_ECO_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R112_SYNTH_NETLIST)

$(R112_ECO_RESULTS)/6_1_fill.odb: $(R112_RESULTS)/6_final.def $(call content,flow/eco_hold_1_9.tcl flow/corner_rc.tcl constraints/shift.sdc)
	mkdir -p $(R112_ECO_RESULTS)
	cp $(R112_RESULTS)/5_route.sdc $(R112_RESULTS)/6_1_fill.sdc $(R112_ECO_RESULTS)/
	PROJECT_DIR=$(PROJECT_DIR) FINAL_DB=$(R112_RESULTS)/6_final.odb FINAL_SPEF=$(R112_RESULTS)/6_final.spef \
	    HOLD_MARGIN=$(R110_HOLD_MARGIN) DELAY_CELL=$(R110_DELAY_CELL) OUT_DIR=$(R112_ECO_RESULTS) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(R112_SRAMS)" \
	    $(LAYOUT_TCL) flow/eco_hold_1_9.tcl > $(R112_ECO_RESULTS)/eco_hold.log 2>&1 \
	    || { tail -20 $(R112_ECO_RESULTS)/eco_hold.log; exit 1; }
	grep '^eco_hold_1_9:' $(R112_ECO_RESULTS)/eco_hold.log | tail -1

$(R112_ECO_RESULTS)/6_final.def: $(R112_ECO_RESULTS)/6_1_fill.odb
	$(R112_ECO_LAYOUT) do-6_final.sdc do-6_report

$(R112_ECO_RESULTS)/6_final.gds: $(R112_ECO_RESULTS)/6_final.def
	$(R112_ECO_LAYOUT) do-gds

R112_FINAL   := $(R112_DIR)/final
R112_DEF     := $(R112_FINAL)/$(DESIGN).def
R112_GDS     := $(R112_FINAL)/$(DESIGN).gds
R112_NETLIST := $(R112_FINAL)/$(DESIGN).v

$(R112_DEF) $(R112_GDS) $(R112_NETLIST): $(R112_ECO_RESULTS)/6_final.gds
	mkdir -p $(R112_FINAL)
	cp $(R112_ECO_RESULTS)/6_final.def $(R112_DEF)
	cp $(R112_ECO_RESULTS)/6_final.gds $(R112_GDS)
	cp $(R112_ECO_RESULTS)/6_final.v $(R112_NETLIST)
	cp $(R112_ECO_RESULTS)/6_final.sdc $(R112_FINAL)/$(DESIGN).sdc
	cp $(R112_ECO_RESULTS)/6_final.spef $(R112_FINAL)/$(DESIGN).spef

.PHONY: r112-floorplan r112-place r112-cts r112-grt r112-route r112-hold r112
r112-floorplan: $(R112_RESULTS)/2_floorplan.odb
r112-place: $(R112_RESULTS)/3_place.odb
r112-cts: $(R112_RESULTS)/4_cts.odb
r112-grt: $(R112_RESULTS)/5_1_grt.odb
r112-route: $(R112_RESULTS)/5_route.odb
r112-hold: $(R112_ECO_RESULTS)/6_1_fill.odb
r112: $(R112_DEF) $(R112_GDS) $(R112_NETLIST)

# ------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------

# Release 1.0's checks on release 1.12's design after global placement:
# constraints matched in each SDC, setup at placement, the floorplan and
# scan targets with the start utilization of the deeper macros in release
# 1.3's core, and the early sign-off.
R112_PLACE_DIR  := $(R112_DIR)/place
R112_PLACED_DEF := $(R112_PLACE_DIR)/$(DESIGN).def
R112_PLACED_NETLIST_NO_SCAN_OUT := $(R112_PLACE_DIR)/$(DESIGN).no_scan_out.v

$(R112_PLACED_DEF) $(R112_PLACED_NETLIST_NO_SCAN_OUT): $(R112_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R112_PLACE_DIR)
	PLACED_DB=$(R112_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R112_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R112_PLACE_DIR)/write.log 2>&1 || { tail $(R112_PLACE_DIR)/write.log; exit 1; }

$(R112_PLACE_DIR)/checked: $(R112_PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    PLACED_DB=$(R112_RESULTS)/3_3_place_gp.odb SDC=$$sdc SRAM_MACROS="$(R112_SRAMS)" \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(R112_PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(R112_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(R112_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

$(R112_PLACE_DIR)/timing_%.txt: $(R112_RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(R112_PLACE_DIR)
	PLACED_DB=$(R112_RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc SRAM_MACROS="$(R112_SRAMS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

.PHONY: r112-placed r112-early
r112-placed: $(R112_PLACED_DEF) $(R112_PLACE_DIR)/checked $(R112_PLACE_DIR)/timing_func.txt $(R112_PLACE_DIR)/timing_shift.txt

r112-early: $(R112_PLACED_DEF)
	signoff run signoff/$(DESIGN)_r112.toml --early $(R112_PLACED_DEF) --out build/so_r112_early

.PHONY: check-floorplan-r112
check-floorplan-r112: $(R112_PLACED_DEF)
	PLACED_DEF=$(R112_PLACED_DEF) SYNTH_NETLIST=$(R112_SYNTH_NETLIST) UTILIZATION_TARGET=$(R112_UTILIZATION) FLOORPLAN=two_columns \
	    SRAM_MACROS="$(R112_SRAMS)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# ------------------------------------------------------------
# Spares of release 1.12
# ------------------------------------------------------------

# Release 1.3's spare set, placed for release 1.7's floorplan
.PHONY: check-spares-r112
check-spares-r112: $(R112_DEF)
	$(SPARE_CHECK) $(R112_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Frozen start of the sign-off
# ------------------------------------------------------------

# Release 1.3's final DEF, which the frozen checks of releases 1.11 and
# 1.12 compare with, is built by a make of its own with release 1.3's
# macros and period, since RELEASE=1.11 exports the grade's CORE_PERIOD.
.PHONY: r112-frozen-start r111-frozen-start
r112-frozen-start r111-frozen-start:
	$(MAKE) --no-print-directory $(R13_DEF) RELEASE=1.3 SRAM_MACROS="$(BASE_SRAMS)" CORE_PERIOD=
