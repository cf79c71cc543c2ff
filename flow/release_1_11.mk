# ============================================================
# release_1_11.mk  Release 1.11: release 1.10 at 160 MHz
# ============================================================

# Release 1.11 is release 1.10's function and bench at the 160 MHz grade,
# laid out anew from release 1.4's settings, with release 1.7's clock tap
# and level places, in the die and with the pins of release 1.3, so that
# it takes the place of release 1.4 in the chip.
# Its sources are release 1.10's patched copy, synthesized again with
# clk_core at 6.25 ns (the rule stands in tools/tools.mk).
R111_DIR      := $(BUILD)/r111
R111_VARIANT  := r111
R111_CONFIG   := flow/config_1_11.mk
R111_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R111_VARIANT)

R111_CORE_PERIOD   := 6.25
R111_SYNTH_DIR     := $(R111_DIR)/synth
R111_SYNTH_NETLIST := $(R111_SYNTH_DIR)/$(DESIGN).v

# Utilization of the start netlist in release 1.3's core, which the
# outline check holds to within half a point. The die is release 1.3's,
# so release 1.9's fill queues raise it from release 1.4's 53.2%.
R111_UTILIZATION := 0.561

R111_LAYOUT = CORE_PERIOD=$(R111_CORE_PERIOD) $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R111_CONFIG) \
    FLOW_VARIANT=$(R111_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R111_SYNTH_NETLIST)

R111_FLOORPLAN_SCRIPTS := $(R14_FLOORPLAN_SCRIPTS) $(R111_CONFIG)
R111_PLACE_SCRIPTS := $(R14_PLACE_SCRIPTS)
R111_CTS_SCRIPTS := $(R13_CTS_SCRIPTS) flow/pre_cts_1_7.tcl
R111_GRT_SCRIPTS := $(R14_GRT_SCRIPTS)

.PHONY: r111-synth
r111-synth: $(R111_SYNTH_NETLIST)

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

$(R111_RESULTS)/1_synth.odb: $(R111_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R111_FLOORPLAN_SCRIPTS))
	mkdir -p $(R111_RESULTS)
	cp $(R111_SYNTH_NETLIST) $(R111_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R111_RESULTS)/1_2_yosys.sdc
	$(R111_LAYOUT) do-1_synth

$(R111_RESULTS)/2_floorplan.odb: $(R111_RESULTS)/1_synth.odb $(call content,$(R111_FLOORPLAN_SCRIPTS))
	$(R111_LAYOUT) do-floorplan

$(R111_RESULTS)/3_3_place_gp.odb: $(R111_RESULTS)/2_floorplan.odb $(call content,$(R111_PLACE_SCRIPTS))
	$(R111_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R111_RESULTS)/3_place.odb: $(R111_RESULTS)/3_3_place_gp.odb
	$(R111_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R111_RESULTS)/4_cts.odb: $(R111_RESULTS)/3_place.odb $(call content,$(R111_CTS_SCRIPTS))
	$(R111_LAYOUT) do-4_1_cts do-4_cts

$(R111_RESULTS)/5_1_grt.odb: $(R111_RESULTS)/4_cts.odb $(call content,$(R111_GRT_SCRIPTS))
	$(R111_LAYOUT) do-5_1_grt

$(R111_RESULTS)/5_route.odb: $(R111_RESULTS)/5_1_grt.odb
	$(R111_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R111_RESULTS)/6_final.def: $(R111_RESULTS)/5_route.odb
	$(R111_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R111_RESULTS)/6_final.gds: $(R111_RESULTS)/6_final.def
	$(R111_LAYOUT) do-gds

# ------------------------------------------------------------
# Hold ECO on the routed layout
# ------------------------------------------------------------

# Release 1.10's hold ECO: delay cells ahead of the port buffers of the
# configuration outputs that miss hold in shift mode at the fast corner,
# or meet it by less than the margin, on the layout tool's extraction of
# the routed layout. The result is the fill database of a variant of its
# own, which the stock steps report and stream at the grade's period.
R111_ECO_VARIANT := r111_hold
R111_ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R111_ECO_VARIANT)
R111_ECO_LAYOUT = CORE_PERIOD=$(R111_CORE_PERIOD) $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R111_CONFIG) \
    FLOW_VARIANT=$(R111_ECO_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R111_SYNTH_NETLIST)
R111_HOLD_MARGIN := 0.05
R111_DELAY_CELL  := sg13g2_dlygate4sd1_1

$(R111_ECO_RESULTS)/6_1_fill.odb: $(R111_RESULTS)/6_final.def $(call content,flow/eco_hold_1_9.tcl flow/corner_rc.tcl constraints/shift.sdc)
	mkdir -p $(R111_ECO_RESULTS)
	cp $(R111_RESULTS)/5_route.sdc $(R111_RESULTS)/6_1_fill.sdc $(R111_ECO_RESULTS)/
	PROJECT_DIR=$(PROJECT_DIR) FINAL_DB=$(R111_RESULTS)/6_final.odb FINAL_SPEF=$(R111_RESULTS)/6_final.spef \
	    HOLD_MARGIN=$(R111_HOLD_MARGIN) DELAY_CELL=$(R111_DELAY_CELL) OUT_DIR=$(R111_ECO_RESULTS) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/eco_hold_1_9.tcl > $(R111_ECO_RESULTS)/eco_hold.log 2>&1 \
	    || { tail -20 $(R111_ECO_RESULTS)/eco_hold.log; exit 1; }
	grep '^eco_hold_1_9:' $(R111_ECO_RESULTS)/eco_hold.log

$(R111_ECO_RESULTS)/6_final.def: $(R111_ECO_RESULTS)/6_1_fill.odb
	$(R111_ECO_LAYOUT) do-6_final.sdc do-6_report

$(R111_ECO_RESULTS)/6_final.gds: $(R111_ECO_RESULTS)/6_final.def
	$(R111_ECO_LAYOUT) do-gds

R111_FINAL   := $(R111_DIR)/final
R111_DEF     := $(R111_FINAL)/$(DESIGN).def
R111_GDS     := $(R111_FINAL)/$(DESIGN).gds
R111_NETLIST := $(R111_FINAL)/$(DESIGN).v

$(R111_DEF) $(R111_GDS) $(R111_NETLIST): $(R111_ECO_RESULTS)/6_final.gds
	mkdir -p $(R111_FINAL)
	cp $(R111_ECO_RESULTS)/6_final.def $(R111_DEF)
	cp $(R111_ECO_RESULTS)/6_final.gds $(R111_GDS)
	cp $(R111_ECO_RESULTS)/6_final.v $(R111_NETLIST)
	cp $(R111_ECO_RESULTS)/6_final.sdc $(R111_FINAL)/$(DESIGN).sdc
	cp $(R111_ECO_RESULTS)/6_final.spef $(R111_FINAL)/$(DESIGN).spef

.PHONY: r111-floorplan r111-place r111-cts r111-grt r111-route r111-hold r111
r111-floorplan: $(R111_RESULTS)/2_floorplan.odb
r111-place: $(R111_RESULTS)/3_place.odb
r111-cts: $(R111_RESULTS)/4_cts.odb
r111-grt: $(R111_RESULTS)/5_1_grt.odb
r111-route: $(R111_RESULTS)/5_route.odb
r111-hold: $(R111_ECO_RESULTS)/6_1_fill.odb
r111: $(R111_DEF) $(R111_GDS) $(R111_NETLIST)

# ------------------------------------------------------------
# Spares of release 1.11
# ------------------------------------------------------------

# Release 1.3's spare set and places
.PHONY: check-spares-r111
check-spares-r111: $(R111_DEF)
	$(SPARE_CHECK) $(R111_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Design description of the grade
# ------------------------------------------------------------

# Release 1.10's design description with clk_core at the grade's period,
# which the sign-off bench runs take as +period_ns, and release 1.11's
# layout settings. Its files are those of release 1.10's copy.
R111_DESIGN_JSON := $(R111_DIR)/src/design.json

$(R111_DESIGN_JSON): $(R110_DESIGN) $(call content,flow/release_1_11.mk)
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clocks = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(clocks) == 1; \
	    clocks[0].update(period_ns=$(R111_CORE_PERIOD), target_ns=$(R111_CORE_PERIOD)); \
	    d["flow"]["config"] = "$(R111_CONFIG)"; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(R110_DESIGN) $@

.PHONY: r111-design
r111-design: $(R111_DESIGN_JSON)

# ------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------

# Release 1.0's checks on release 1.11's design after global placement:
# constraints matched in each SDC, setup at placement, the floorplan and
# scan targets in release 1.3's outline, and the early sign-off.
R111_PLACE_DIR  := $(R111_DIR)/place
R111_PLACED_DEF := $(R111_PLACE_DIR)/$(DESIGN).def
R111_PLACED_NETLIST_NO_SCAN_OUT := $(R111_PLACE_DIR)/$(DESIGN).no_scan_out.v

$(R111_PLACED_DEF) $(R111_PLACED_NETLIST_NO_SCAN_OUT): $(R111_RESULTS)/3_3_place_gp.odb $(call content,flow/write_placed.tcl)
	mkdir -p $(R111_PLACE_DIR)
	PLACED_DB=$(R111_RESULTS)/3_3_place_gp.odb PLACE_DIR=$(R111_PLACE_DIR) DESIGN=$(DESIGN) \
	    $(LAYOUT_TCL) flow/write_placed.tcl > $(R111_PLACE_DIR)/write.log 2>&1 || { tail $(R111_PLACE_DIR)/write.log; exit 1; }

$(R111_PLACE_DIR)/checked: $(R111_PLACED_DEF) $(call content,flow/check_placed.tcl $(SDC_FILES))
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	    CORE_PERIOD=$(R111_CORE_PERIOD) PLACED_DB=$(R111_RESULTS)/3_3_place_gp.odb SDC=$$sdc \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(LAYOUT_TCL) flow/check_placed.tcl > $(R111_PLACE_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(R111_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(R111_PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	touch $@

$(R111_PLACE_DIR)/timing_%.txt: $(R111_RESULTS)/3_3_place_gp.odb $(call content,flow/report_placed.tcl $(SDC_FILES))
	mkdir -p $(R111_PLACE_DIR)
	CORE_PERIOD=$(R111_CORE_PERIOD) PLACED_DB=$(R111_RESULTS)/3_3_place_gp.odb SDC=constraints/$*.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/report_placed.tcl > $@ 2>&1 || { tail $@; exit 1; }

.PHONY: r111-placed r111-early check-floorplan-r111
r111-placed: $(R111_PLACED_DEF) $(R111_PLACE_DIR)/checked $(R111_PLACE_DIR)/timing_func.txt $(R111_PLACE_DIR)/timing_shift.txt

r111-early: $(R111_PLACED_DEF) $(R111_DESIGN_JSON)
	signoff run signoff/$(DESIGN)_r111.toml --early $(R111_PLACED_DEF) --out build/so_r111_early

check-floorplan-r111: $(R111_PLACED_DEF)
	PLACED_DEF=$(R111_PLACED_DEF) SYNTH_NETLIST=$(R111_SYNTH_NETLIST) UTILIZATION_TARGET=$(R111_UTILIZATION) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(FLOORPLAN_CHECK)
