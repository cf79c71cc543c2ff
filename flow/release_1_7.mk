# ============================================================
# release_1_7.mk  Release 1.7: a 512-word write buffer
# ============================================================

# Release 1.7 is release 1.6's function with a write buffer of 512 words
# on the kit's deeper macros, laid out anew in release 1.3's die and pins.
# Its RTL and bench changes are patches under eco/release_1_7, applied
# after release 1.6's to a copy of the sources, and its layout settings
# are flow/config_1_7.mk, which start from release 1.5's. The layout runs
# as a variant of its own.
R17          := release_1_7
R17_DIR      := $(BUILD)/r17
R17_SRC      := $(R17_DIR)/src
R17_PATCHES  := $(R16_PATCHES) $(sort $(wildcard eco/$(R17)/*.patch))
R17_RTL_PATCHES := $(R16_RTL_PATCHES) eco/$(R17)/design.patch
R17_DESIGN   := $(R17_SRC)/design.json
R17_SRAMS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

R17_SYNTH_DIR     := $(R17_DIR)/synth
R17_SYNTH_NETLIST := $(R17_SYNTH_DIR)/$(DESIGN).v
R17_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R17_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.7
# ------------------------------------------------------------

$(R17_DESIGN): $(call content,$(R17_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R17_SRC)
	mkdir -p $(R17_SRC)/tools
	cp -r design.json rtl tb model $(R17_SRC)/
	cp tools/run_bench.sh $(R17_SRC)/tools/
	for patch in $(R17_PATCHES); do patch -p1 -s -d $(R17_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R17_SRC)

.PHONY: r17-src r17-synth sim-r17
r17-src: $(R17_DESIGN)
r17-synth: $(R17_SYNTH_NETLIST)

sim-r17: $(R17_DESIGN)
	DESIGN_JSON=$(R17_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r17.toml bash tools/run_bench.sh build/sim_r17

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

R17_VARIANT  := r17
R17_CONFIG   := flow/config_1_7.mk
R17_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R17_VARIANT)

# Utilization of the start netlist in release 1.3's core, which the
# outline checks hold to within half a point
R17_UTILIZATION := 0.623

R17_LAYOUT = SRAM_MACROS="$(R17_SRAMS)" $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R17_CONFIG) \
    FLOW_VARIANT=$(R17_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R17_SYNTH_NETLIST)

R17_FLOORPLAN_SCRIPTS := $(filter-out flow/macros.tcl,$(R13_FLOORPLAN_SCRIPTS)) flow/macros_1_7.tcl \
    flow/config_1_5.mk $(R17_CONFIG)
R17_PLACE_SCRIPTS := flow/scan_chains.tcl flow/pre_gp_1_7.tcl flow/post_gp_1_4.tcl flow/sram_capture.tcl
R17_CTS_SCRIPTS := $(R13_CTS_SCRIPTS) flow/pre_cts_1_7.tcl
R17_GRT_SCRIPTS := flow/fastroute.tcl flow/corner_rc.tcl flow/pre_grt_1_3.tcl flow/eco_spares.tcl flow/spares_1_3.txt \
    flow/post_grt_1_3.tcl tools/grt_repair_1_3.tcl flow/share_ties.tcl

$(R17_RESULTS)/1_synth.odb: $(R17_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R17_FLOORPLAN_SCRIPTS))
	mkdir -p $(R17_RESULTS)
	cp $(R17_SYNTH_NETLIST) $(R17_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R17_RESULTS)/1_2_yosys.sdc
	$(R17_LAYOUT) do-1_synth

$(R17_RESULTS)/2_floorplan.odb: $(R17_RESULTS)/1_synth.odb $(call content,$(R17_FLOORPLAN_SCRIPTS))
	$(R17_LAYOUT) do-floorplan

$(R17_RESULTS)/3_3_place_gp.odb: $(R17_RESULTS)/2_floorplan.odb $(call content,$(R17_PLACE_SCRIPTS))
	$(R17_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R17_RESULTS)/3_place.odb: $(R17_RESULTS)/3_3_place_gp.odb
	$(R17_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R17_RESULTS)/4_cts.odb: $(R17_RESULTS)/3_place.odb $(call content,$(R17_CTS_SCRIPTS))
	$(R17_LAYOUT) do-4_1_cts do-4_cts

$(R17_RESULTS)/5_1_grt.odb: $(R17_RESULTS)/4_cts.odb $(call content,$(R17_GRT_SCRIPTS))
	$(R17_LAYOUT) do-5_1_grt

$(R17_RESULTS)/5_route.odb: $(R17_RESULTS)/5_1_grt.odb
	$(R17_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R17_RESULTS)/6_final.def: $(R17_RESULTS)/5_route.odb
	$(R17_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R17_RESULTS)/6_final.gds: $(R17_RESULTS)/6_final.def
	$(R17_LAYOUT) do-gds

R17_FINAL   := $(R17_DIR)/final
R17_DEF     := $(R17_FINAL)/$(DESIGN).def
R17_GDS     := $(R17_FINAL)/$(DESIGN).gds
R17_NETLIST := $(R17_FINAL)/$(DESIGN).v

$(R17_DEF) $(R17_GDS) $(R17_NETLIST): $(R17_RESULTS)/6_final.gds
	mkdir -p $(R17_FINAL)
	cp $(R17_RESULTS)/6_final.def $(R17_DEF)
	cp $(R17_RESULTS)/6_final.gds $(R17_GDS)
	cp $(R17_RESULTS)/6_final.v $(R17_NETLIST)
	cp $(R17_RESULTS)/6_final.sdc $(R17_FINAL)/$(DESIGN).sdc
	cp $(R17_RESULTS)/6_final.spef $(R17_FINAL)/$(DESIGN).spef

.PHONY: r17-floorplan r17-place r17-cts r17-grt r17-route r17
r17-floorplan: $(R17_RESULTS)/2_floorplan.odb
r17-place: $(R17_RESULTS)/3_place.odb
r17-cts: $(R17_RESULTS)/4_cts.odb
r17-grt: $(R17_RESULTS)/5_1_grt.odb
r17-route: $(R17_RESULTS)/5_route.odb
r17: $(R17_DEF) $(R17_GDS) $(R17_NETLIST)

# ------------------------------------------------------------
# Floorplan and scan targets at 62%
# ------------------------------------------------------------

# Release 1.0's check on release 1.7's placed design, with the start
# utilization of the deeper macros in release 1.3's core
R17_PLACE_DIR  := $(R17_DIR)/place
R17_PLACED_DEF := $(R17_PLACE_DIR)/$(DESIGN).def

$(R17_PLACED_DEF): $(R17_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R17_PLACE_DIR)
	PLACED_DB=$(R17_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R17_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R17_PLACE_DIR)/write.log 2>&1 || { tail $(R17_PLACE_DIR)/write.log; exit 1; }

.PHONY: check-floorplan-r17
check-floorplan-r17: $(R17_PLACED_DEF)
	PLACED_DEF=$(R17_PLACED_DEF) SYNTH_NETLIST=$(R17_SYNTH_NETLIST) UTILIZATION_TARGET=$(R17_UTILIZATION) FLOORPLAN=two_columns \
	    SRAM_MACROS="$(R17_SRAMS)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)

# ------------------------------------------------------------
# Congestion at global routing
# ------------------------------------------------------------

R17_GRT_DIR := $(R17_DIR)/grt
R17_GRT_DEF := $(R17_GRT_DIR)/$(DESIGN).def
R17_CONGESTION_PNG ?= runs/congestion_1_7.png

$(R17_GRT_DEF): $(R17_RESULTS)/5_1_grt.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R17_GRT_DIR)
	PLACED_DB=$(R17_RESULTS)/5_1_grt.odb PLACE_DIR=$(R17_GRT_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R17_GRT_DIR)/write.log 2>&1 || { tail $(R17_GRT_DIR)/write.log; exit 1; }

.PHONY: congestion-picture-r17
congestion-picture-r17: $(R17_GRT_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PROJECT_DIR=$(PROJECT_DIR) \
	    SRAM_MACROS="$(R17_SRAMS)" CONGESTION_DEF=$(R17_GRT_DEF) CONGESTION_CSV=$(R17_GRT_DIR)/heatmap.csv \
	    openroad -gui -no_splash -threads $(THREADS) scripts/congestion_picture.tcl > $(R17_GRT_DIR)/heatmap.log 2>&1 \
	    || { tail -20 $(R17_GRT_DIR)/heatmap.log; exit 1; }
	grep -A8 'Total Overflow' $(R17_GRT_DIR)/heatmap.log | head -9
	SRAM_DIR=$(SRAM_DIR) $(PYTHON) scripts/congestion_map.py $(R17_GRT_DIR)/heatmap.csv $(R17_GRT_DEF) $(R17_CONGESTION_PNG)

# ------------------------------------------------------------
# Spares of release 1.7
# ------------------------------------------------------------

# Release 1.3's spare set, placed for the new floorplan
.PHONY: check-spares-r17
check-spares-r17: $(R17_DEF)
	$(SPARE_CHECK) $(R17_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Release 1.7's bench on release 1.6's RTL
# ------------------------------------------------------------

# The bench of release 1.7 after release 1.6's patches alone must fail:
# test=deep_fill counts the words that the shallower buffer takes.
R17_ON_R16 := $(R17_DIR)/bench_on_r16

.PHONY: r17-bench-on-r16
r17-bench-on-r16: $(R17_DESIGN)
	rm -rf $(R17_ON_R16)
	mkdir -p $(R17_ON_R16)/src/tools
	cp -r design.json rtl tb model $(R17_ON_R16)/src/
	cp tools/run_bench.sh $(R17_ON_R16)/src/tools/
	for patch in $(R16_PATCHES) eco/$(R17)/bench.patch; do patch -p1 -s -d $(R17_ON_R16)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R17_ON_R16)/src
	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R17_ON_R16)/src/design.json"' \
	    '[limits]' 'size_ratio = 0.75' '[[macro]]' 'name = "RM_IHPSG13_1P_256x32_c2_bm_bist"' \
	    '[[macro]]' 'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"' > $(R17_ON_R16)/bench_on_r16.toml
	-signoff run $(R17_ON_R16)/bench_on_r16.toml --only bench --out $(R17_ON_R16)/signoff > $(R17_ON_R16)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  bench' $(R17_ON_R16)/signoff.log
	@grep -q '^FAIL  bench' $(R17_ON_R16)/signoff.log || { echo "release 1.7's bench passed release 1.6's RTL"; exit 1; }
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    failed = [item["name"] for item in items if item["status"] == "fail"]; print("failed runs:", ", ".join(failed)); \
	    sys.exit(0 if "run/test=deep_fill" in failed else 1)' $(R17_ON_R16)/signoff/report.json
	@grep -o 'FIGURE deep_fill_words [0-9]*' $(R17_ON_R16)/signoff/bench/run.test=deep_fill.log
	@echo "release 1.7's bench rejects release 1.6's RTL"

# ------------------------------------------------------------
# Frozen start of the sign-off
# ------------------------------------------------------------

# Release 1.3's final DEF, which the frozen check compares with, is built
# by a make of its own with release 1.3's macros, since RELEASE=1.7 names
# the deeper ones for every other step.
.PHONY: r17-frozen-start
r17-frozen-start:
	$(MAKE) --no-print-directory $(R13_DEF) RELEASE=1.3 SRAM_MACROS="$(BASE_SRAMS)"

# The placed DEF with rbuf1 turned to face north and the lower tracker
# macro lifted above the upper one must fail the check on both: the
# lowest tracker macro then stands off the south edge.
.PHONY: check-floorplan-r17-fault
check-floorplan-r17-fault: $(R17_PLACED_DEF)
	mkdir -p $(R17_PLACE_DIR)/bad
	sed -e '/- u_rbuf_ram1.u_macro /s/ ) N ;/ ) FS ;/' \
	    -e '/- u_trk_ram0.u_macro /s/( \([0-9]*\) \([0-9]*\) )/( \1 215120 )/' \
	    $(R17_PLACED_DEF) > $(R17_PLACE_DIR)/bad/$(DESIGN).def
	test "$$(diff $(R17_PLACED_DEF) $(R17_PLACE_DIR)/bad/$(DESIGN).def | grep -c '^>')" -eq 2
	@if PLACED_DEF=$(R17_PLACE_DIR)/bad/$(DESIGN).def SYNTH_NETLIST=$(R17_SYNTH_NETLIST) UTILIZATION_TARGET=$(R17_UTILIZATION) \
	        FLOORPLAN=two_columns SRAM_MACROS="$(R17_SRAMS)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(FLOORPLAN_CHECK) > $(R17_PLACE_DIR)/bad/check.log 2>&1; then \
	    echo "check_floorplan.tcl passed floorplan B with a turned macro and a lifted tracker"; exit 1; \
	fi
	@grep '^FAIL' $(R17_PLACE_DIR)/bad/check.log
	@grep -q '^FAIL orientation: u_rbuf_ram1' $(R17_PLACE_DIR)/bad/check.log || { echo "the turned rbuf1 was not found"; exit 1; }
	@grep -q '^FAIL macros: u_trk_ram.\.u_macro is off the south edge' $(R17_PLACE_DIR)/bad/check.log \
	    || { echo "the lifted tracker was not found"; exit 1; }
	@echo "check_floorplan.tcl rejected floorplan B's planted faults"
