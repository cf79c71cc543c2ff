# ============================================================
# release_1_15.mk  Release 1.15: the 512-word grade with eight completion slots
# ============================================================

# Release 1.15 is release 1.12's function with eight completion record
# slots in the tracker, laid out anew with release 1.12's settings in
# release 1.3's die and pins, so that it takes the place of release 1.12
# in the chip. Its RTL and bench changes are patches under
# eco/release_1_15, applied after release 1.12's.
R115          := release_1_15
R115_DIR      := $(BUILD)/r115
R115_SRC      := $(R115_DIR)/src
R115_RTL_PATCHES := $(R112_RTL_PATCHES) eco/$(R115)/design.patch
R115_PATCHES  := $(R112_PATCHES) $(sort $(wildcard eco/$(R115)/*.patch))
R115_DESIGN   := $(R115_SRC)/design.json
R115_SRAMS    := $(R17_SRAMS)

R115_SYNTH_DIR     := $(R115_DIR)/synth
R115_SYNTH_NETLIST := $(R115_SYNTH_DIR)/$(DESIGN).v
R115_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R115_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.15
# ------------------------------------------------------------

$(R115_DESIGN): $(call content,$(R115_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R115_SRC)
	mkdir -p $(R115_SRC)/tools
	cp -r design.json rtl tb model $(R115_SRC)/
	cp tools/run_bench.sh $(R115_SRC)/tools/
	for patch in $(R115_PATCHES); do patch -p1 -s -d $(R115_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R115_SRC)

.PHONY: r115-src r115-synth sim-r115
r115-src: $(R115_DESIGN)
r115-synth: $(R115_SYNTH_NETLIST)

sim-r115: $(R115_DESIGN)
	DESIGN_JSON=$(R115_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r115.toml bash tools/run_bench.sh build/sim_r115

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# Release 1.12's stages, scripts and settings, with release 1.15's
# netlist in release 1.3's die and pins. The layout runs as a variant of
# its own.
R115_VARIANT  := r115
R115_CONFIG   := flow/config_1_12.mk
R115_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R115_VARIANT)

# Utilization of the start netlist in release 1.3's core, which the
# outline checks hold to within half a point
R115_UTILIZATION := 0.651

R115_LAYOUT = SRAM_MACROS="$(R115_SRAMS)" $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R115_CONFIG) \
    FLOW_VARIANT=$(R115_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R115_SYNTH_NETLIST)

R115_FLOORPLAN_SCRIPTS := $(R17_FLOORPLAN_SCRIPTS) flow/config_1_7.mk $(R115_CONFIG)
R115_PLACE_SCRIPTS := $(R17_PLACE_SCRIPTS)
R115_CTS_SCRIPTS := $(R17_CTS_SCRIPTS)
R115_GRT_SCRIPTS := $(R17_GRT_SCRIPTS)

$(R115_RESULTS)/1_synth.odb: $(R115_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R115_FLOORPLAN_SCRIPTS))
	mkdir -p $(R115_RESULTS)
	cp $(R115_SYNTH_NETLIST) $(R115_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R115_RESULTS)/1_2_yosys.sdc
	$(R115_LAYOUT) do-1_synth

$(R115_RESULTS)/2_floorplan.odb: $(R115_RESULTS)/1_synth.odb $(call content,$(R115_FLOORPLAN_SCRIPTS))
	$(R115_LAYOUT) do-floorplan

$(R115_RESULTS)/3_3_place_gp.odb: $(R115_RESULTS)/2_floorplan.odb $(call content,$(R115_PLACE_SCRIPTS))
	$(R115_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R115_RESULTS)/3_place.odb: $(R115_RESULTS)/3_3_place_gp.odb
	$(R115_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R115_RESULTS)/4_cts.odb: $(R115_RESULTS)/3_place.odb $(call content,$(R115_CTS_SCRIPTS))
	$(R115_LAYOUT) do-4_1_cts do-4_cts

$(R115_RESULTS)/5_1_grt.odb: $(R115_RESULTS)/4_cts.odb $(call content,$(R115_GRT_SCRIPTS))
	$(R115_LAYOUT) do-5_1_grt

$(R115_RESULTS)/5_route.odb: $(R115_RESULTS)/5_1_grt.odb
	$(R115_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R115_RESULTS)/6_final.def: $(R115_RESULTS)/5_route.odb
	$(R115_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R115_RESULTS)/6_final.gds: $(R115_RESULTS)/6_final.def
	$(R115_LAYOUT) do-gds

# The configuration outputs meet hold in shift mode at the fast corner by
# more than release 1.10's margin of 0.05 ns on the layout tool's
# extraction of the routed layout, so the final views are the routed
# layout's own, without release 1.10's hold ECO.
R115_FINAL   := $(R115_DIR)/final
R115_DEF     := $(R115_FINAL)/$(DESIGN).def
R115_GDS     := $(R115_FINAL)/$(DESIGN).gds
R115_NETLIST := $(R115_FINAL)/$(DESIGN).v

$(R115_DEF) $(R115_GDS) $(R115_NETLIST): $(R115_RESULTS)/6_final.gds
	mkdir -p $(R115_FINAL)
	cp $(R115_RESULTS)/6_final.def $(R115_DEF)
	cp $(R115_RESULTS)/6_final.gds $(R115_GDS)
	cp $(R115_RESULTS)/6_final.v $(R115_NETLIST)
	cp $(R115_RESULTS)/6_final.sdc $(R115_FINAL)/$(DESIGN).sdc
	cp $(R115_RESULTS)/6_final.spef $(R115_FINAL)/$(DESIGN).spef

.PHONY: r115-floorplan r115-place r115-cts r115-grt r115-route r115
r115-floorplan: $(R115_RESULTS)/2_floorplan.odb
r115-place: $(R115_RESULTS)/3_place.odb
r115-cts: $(R115_RESULTS)/4_cts.odb
r115-grt: $(R115_RESULTS)/5_1_grt.odb
r115-route: $(R115_RESULTS)/5_route.odb
r115: $(R115_DEF) $(R115_GDS) $(R115_NETLIST)

# ------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------

# Release 1.0's checks on release 1.15's design after global placement:
# constraints matched in each SDC, setup at placement, the floorplan and
# scan targets with the start utilization of the deeper macros in release
# 1.3's core, and the early sign-off.
R115_PLACE_DIR  := $(R115_DIR)/place
R115_PLACED_DEF := $(R115_PLACE_DIR)/$(DESIGN).def
R115_PLACED_NETLIST_NO_SCAN_OUT := $(R115_PLACE_DIR)/$(DESIGN).no_scan_out.v

$(R115_PLACED_DEF) $(R115_PLACED_NETLIST_NO_SCAN_OUT): $(R115_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R115_PLACE_DIR)
	PLACED_DB=$(R115_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R115_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R115_PLACE_DIR)/write.log 2>&1 || { tail $(R115_PLACE_DIR)/write.log; exit 1; }

$(R115_PLACE_DIR)/checked: $(R115_PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    PLACED_DB=$(R115_RESULTS)/3_3_place_gp.odb SDC=$$sdc SRAM_MACROS="$(R115_SRAMS)" \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(R115_PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(R115_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(R115_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

$(R115_PLACE_DIR)/timing_%.txt: $(R115_RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(R115_PLACE_DIR)
	PLACED_DB=$(R115_RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc SRAM_MACROS="$(R115_SRAMS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

.PHONY: r115-placed r115-early
r115-placed: $(R115_PLACED_DEF) $(R115_PLACE_DIR)/checked $(R115_PLACE_DIR)/timing_func.txt $(R115_PLACE_DIR)/timing_shift.txt

r115-early: $(R115_PLACED_DEF)
	signoff run signoff/$(DESIGN)_r115.toml --early $(R115_PLACED_DEF) --out build/so_r115_early

.PHONY: check-floorplan-r115
check-floorplan-r115: $(R115_PLACED_DEF)
	PLACED_DEF=$(R115_PLACED_DEF) SYNTH_NETLIST=$(R115_SYNTH_NETLIST) UTILIZATION_TARGET=$(R115_UTILIZATION) FLOORPLAN=two_columns \
	    SRAM_MACROS="$(R115_SRAMS)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# ------------------------------------------------------------
# Spares of release 1.15
# ------------------------------------------------------------

# Release 1.3's spare set, placed for release 1.7's floorplan
.PHONY: check-spares-r115
check-spares-r115: $(R115_DEF)
	$(SPARE_CHECK) $(R115_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Frozen start of the sign-off
# ------------------------------------------------------------

# Release 1.3's final DEF, which the frozen check compares with, built by
# a make of its own with release 1.3's macros and period
.PHONY: r115-frozen-start
r115-frozen-start:
	$(MAKE) --no-print-directory $(R13_DEF) RELEASE=1.3 SRAM_MACROS="$(BASE_SRAMS)" CORE_PERIOD=
