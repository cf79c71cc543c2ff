# ============================================================
# release_1_13.mk  Release 1.13: the 160 MHz grade with eight completion slots
# ============================================================

# Release 1.13 is release 1.10's function with eight completion record
# slots in the tracker, so that single-beat full-strobe writes sustain one
# a clk_mem cycle with clk_core at 6.25 ns. It is the 160 MHz grade, laid
# out with release 1.11's settings (release 1.4's, with release 1.7's
# clock tap and level places) in the die and with the pins of release
# 1.3, so that it takes the place of releases 1.4 and 1.11 in the chip.
# Its RTL and bench changes are patches under eco/release_1_13, applied
# after release 1.10's, and its copy is synthesized with clk_core at
# 6.25 ns (the rule stands in tools/tools.mk).
R113          := release_1_13
R113_DIR      := $(BUILD)/r113
R113_SRC      := $(R113_DIR)/src
R113_RTL_PATCHES := $(R110_RTL_PATCHES) eco/$(R113)/design.patch
R113_PATCHES  := $(R110_PATCHES) $(sort $(wildcard eco/$(R113)/*.patch))
R113_DESIGN   := $(R113_SRC)/design.json
R113_VARIANT  := r113
R113_CONFIG   := flow/config_1_11.mk
R113_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R113_VARIANT)

R113_CORE_PERIOD   := 6.25
R113_SYNTH_DIR     := $(R113_DIR)/synth
R113_SYNTH_NETLIST := $(R113_SYNTH_DIR)/$(DESIGN).v
R113_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R113_DESIGN)"))["files"]))' 2>/dev/null)

# Utilization of the start netlist in release 1.3's core, which the
# outline check holds to within half a point
R113_UTILIZATION := 0.562

# ------------------------------------------------------------
# Sources of release 1.13
# ------------------------------------------------------------

$(R113_DESIGN): $(call content,$(R113_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R113_SRC)
	mkdir -p $(R113_SRC)/tools
	cp -r design.json rtl tb model $(R113_SRC)/
	cp tools/run_bench.sh $(R113_SRC)/tools/
	for patch in $(R113_PATCHES); do patch -p1 -s -d $(R113_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R113_SRC)

# The copy's design description with clk_core at the grade's period,
# which the sign-off bench runs take as +period_ns, and the grade's
# layout settings
R113_DESIGN_JSON := $(R113_DIR)/design.json

$(R113_DESIGN_JSON): $(R113_DESIGN) $(call content,flow/release_1_13.mk)
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clocks = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(clocks) == 1; \
	    clocks[0].update(period_ns=$(R113_CORE_PERIOD), target_ns=$(R113_CORE_PERIOD)); \
	    d["flow"]["config"] = "$(R113_CONFIG)"; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(R113_DESIGN) $@

.PHONY: r113-src r113-design r113-synth sim-r113 r113-frozen-start
r113-src: $(R113_DESIGN)
r113-design: $(R113_DESIGN_JSON)
r113-synth: $(R113_SYNTH_NETLIST)

sim-r113: $(R113_DESIGN)
	BENCH_PERIOD_NS=$(R113_CORE_PERIOD) DESIGN_JSON=$(R113_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r113.toml \
	    bash tools/run_bench.sh build/sim_r113

# Release 1.3's final layout, against which the frozen check holds the
# die and pins, built in a make of its own with release 1.3's period
r113-frozen-start:
	$(MAKE) --no-print-directory $(R13_DEF) RELEASE=1.3 SRAM_MACROS="$(BASE_SRAMS)" CORE_PERIOD=

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# Release 1.11's stages, scripts and settings, with release 1.13's
# netlist. The layout runs as a variant of its own.
R113_LAYOUT = CORE_PERIOD=$(R113_CORE_PERIOD) $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R113_CONFIG) \
    FLOW_VARIANT=$(R113_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R113_SYNTH_NETLIST)

R113_FLOORPLAN_SCRIPTS := $(R111_FLOORPLAN_SCRIPTS)
R113_PLACE_SCRIPTS := $(R111_PLACE_SCRIPTS)
R113_CTS_SCRIPTS := $(R111_CTS_SCRIPTS)
R113_GRT_SCRIPTS := $(R111_GRT_SCRIPTS)

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

$(R113_RESULTS)/1_synth.odb: $(R113_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R113_FLOORPLAN_SCRIPTS))
	mkdir -p $(R113_RESULTS)
	cp $(R113_SYNTH_NETLIST) $(R113_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R113_RESULTS)/1_2_yosys.sdc
	$(R113_LAYOUT) do-1_synth

$(R113_RESULTS)/2_floorplan.odb: $(R113_RESULTS)/1_synth.odb $(call content,$(R113_FLOORPLAN_SCRIPTS))
	$(R113_LAYOUT) do-floorplan

$(R113_RESULTS)/3_3_place_gp.odb: $(R113_RESULTS)/2_floorplan.odb $(call content,$(R113_PLACE_SCRIPTS))
	$(R113_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R113_RESULTS)/3_place.odb: $(R113_RESULTS)/3_3_place_gp.odb
	$(R113_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R113_RESULTS)/4_cts.odb: $(R113_RESULTS)/3_place.odb $(call content,$(R113_CTS_SCRIPTS))
	$(R113_LAYOUT) do-4_1_cts do-4_cts

$(R113_RESULTS)/5_1_grt.odb: $(R113_RESULTS)/4_cts.odb $(call content,$(R113_GRT_SCRIPTS))
	$(R113_LAYOUT) do-5_1_grt

$(R113_RESULTS)/5_route.odb: $(R113_RESULTS)/5_1_grt.odb
	$(R113_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R113_RESULTS)/6_final.def: $(R113_RESULTS)/5_route.odb
	$(R113_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R113_RESULTS)/6_final.gds: $(R113_RESULTS)/6_final.def
	$(R113_LAYOUT) do-gds

# ------------------------------------------------------------
# Clock ECO on the routed layout
# ------------------------------------------------------------

# The configuration outputs meet hold in shift mode at the fast corner by
# more than release 1.10's margin of 0.05 ns on the layout tool's
# extraction, so release 1.10's hold ECO is not run. One clock leaf
# brings its registers past the insertion limit of 2.7 ns at the slow
# corner instead: each leaf whose clock pins arrive later than the limit
# less the margin, on the slow corner's hand-off extraction of the routed
# layout, becomes the next larger buffer. The result is the fill database
# of a variant of its own, which the stock steps report and stream at the
# grade's period.
R113_ECO_VARIANT := r113_clock
R113_ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R113_ECO_VARIANT)
R113_ECO_LAYOUT = CORE_PERIOD=$(R113_CORE_PERIOD) $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R113_CONFIG) \
    FLOW_VARIANT=$(R113_ECO_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R113_SYNTH_NETLIST)
R113_INSERTION_MARGIN := 0.02

$(R113_ECO_RESULTS)/6_1_fill.odb: $(R113_RESULTS)/6_final.def \
        $(call content,flow/eco_clock_1_13.tcl flow/corner_spef.tcl constraints/func.sdc)
	mkdir -p $(R113_ECO_RESULTS)/spef
	cp $(R113_RESULTS)/5_route.sdc $(R113_RESULTS)/6_1_fill.sdc $(R113_ECO_RESULTS)/
	FINAL_DEF=$(R113_RESULTS)/6_final.def HANDOFF_DIR=$(R113_ECO_RESULTS)/spef DESIGN=$(DESIGN) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    openroad -exit -no_splash -threads $(THREADS) -no_init flow/corner_spef.tcl \
	    > $(R113_ECO_RESULTS)/corner_spef.log 2>&1 || { tail -20 $(R113_ECO_RESULTS)/corner_spef.log; exit 1; }
	CORE_PERIOD=$(R113_CORE_PERIOD) PROJECT_DIR=$(PROJECT_DIR) FINAL_DB=$(R113_RESULTS)/6_final.odb \
	    SLOW_SPEF=$(R113_ECO_RESULTS)/spef/$(DESIGN)_slow.spef INSERTION_LIMIT=2.7 \
	    INSERTION_MARGIN=$(R113_INSERTION_MARGIN) OUT_DIR=$(R113_ECO_RESULTS) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/eco_clock_1_13.tcl > $(R113_ECO_RESULTS)/eco_clock.log 2>&1 \
	    || { tail -20 $(R113_ECO_RESULTS)/eco_clock.log; exit 1; }
	grep '^eco_clock_1_13:' $(R113_ECO_RESULTS)/eco_clock.log

$(R113_ECO_RESULTS)/6_final.def: $(R113_ECO_RESULTS)/6_1_fill.odb
	$(R113_ECO_LAYOUT) do-6_final.sdc do-6_report

$(R113_ECO_RESULTS)/6_final.gds: $(R113_ECO_RESULTS)/6_final.def
	$(R113_ECO_LAYOUT) do-gds

R113_FINAL   := $(R113_DIR)/final
R113_DEF     := $(R113_FINAL)/$(DESIGN).def
R113_GDS     := $(R113_FINAL)/$(DESIGN).gds
R113_NETLIST := $(R113_FINAL)/$(DESIGN).v

$(R113_DEF) $(R113_GDS) $(R113_NETLIST): $(R113_ECO_RESULTS)/6_final.gds
	mkdir -p $(R113_FINAL)
	cp $(R113_ECO_RESULTS)/6_final.def $(R113_DEF)
	cp $(R113_ECO_RESULTS)/6_final.gds $(R113_GDS)
	cp $(R113_ECO_RESULTS)/6_final.v $(R113_NETLIST)
	cp $(R113_ECO_RESULTS)/6_final.sdc $(R113_FINAL)/$(DESIGN).sdc
	cp $(R113_ECO_RESULTS)/6_final.spef $(R113_FINAL)/$(DESIGN).spef

.PHONY: r113-floorplan r113-place r113-cts r113-grt r113-route r113-clock r113
r113-floorplan: $(R113_RESULTS)/2_floorplan.odb
r113-place: $(R113_RESULTS)/3_place.odb
r113-cts: $(R113_RESULTS)/4_cts.odb
r113-grt: $(R113_RESULTS)/5_1_grt.odb
r113-route: $(R113_RESULTS)/5_route.odb
r113-clock: $(R113_ECO_RESULTS)/6_1_fill.odb
r113: $(R113_DEF) $(R113_GDS) $(R113_NETLIST)

# ------------------------------------------------------------
# Spares of release 1.13
# ------------------------------------------------------------

# Release 1.3's spare set and places
.PHONY: check-spares-r113
check-spares-r113: $(R113_DEF)
	$(SPARE_CHECK) $(R113_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------

# Release 1.0's checks on release 1.13's design after global placement:
# constraints matched in each SDC, setup at placement, the floorplan and
# scan targets in release 1.3's outline, and the early sign-off.
R113_PLACE_DIR  := $(R113_DIR)/place
R113_PLACED_DEF := $(R113_PLACE_DIR)/$(DESIGN).def
R113_PLACED_NETLIST_NO_SCAN_OUT := $(R113_PLACE_DIR)/$(DESIGN).no_scan_out.v

$(R113_PLACED_DEF) $(R113_PLACED_NETLIST_NO_SCAN_OUT): $(R113_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R113_PLACE_DIR)
	PLACED_DB=$(R113_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R113_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R113_PLACE_DIR)/write.log 2>&1 || { tail $(R113_PLACE_DIR)/write.log; exit 1; }

$(R113_PLACE_DIR)/checked: $(R113_PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    CORE_PERIOD=$(R113_CORE_PERIOD) PLACED_DB=$(R113_RESULTS)/3_3_place_gp.odb SDC=$$sdc \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(R113_PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(R113_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(R113_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

$(R113_PLACE_DIR)/timing_%.txt: $(R113_RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(R113_PLACE_DIR)
	CORE_PERIOD=$(R113_CORE_PERIOD) PLACED_DB=$(R113_RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

.PHONY: r113-placed r113-early check-floorplan-r113
r113-placed: $(R113_PLACED_DEF) $(R113_PLACE_DIR)/checked $(R113_PLACE_DIR)/timing_func.txt $(R113_PLACE_DIR)/timing_shift.txt

r113-early: $(R113_PLACED_DEF) $(R113_DESIGN_JSON)
	signoff run signoff/$(DESIGN)_r113.toml --early $(R113_PLACED_DEF) --out build/so_r113_early

check-floorplan-r113: $(R113_PLACED_DEF)
	PLACED_DEF=$(R113_PLACED_DEF) SYNTH_NETLIST=$(R113_SYNTH_NETLIST) UTILIZATION_TARGET=$(R113_UTILIZATION) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)
