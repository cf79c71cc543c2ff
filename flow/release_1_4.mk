# ============================================================
# release_1_4.mk  Release 1.4: the 160 MHz speed grade
# ============================================================

# Release 1.4 is a new layout of release 1.2's netlist, from the
# floorplan to the GDS, closed with clk_core at 6.25 ns, in the outline
# and with the pins of releases 1.2 and 1.3. Its sources are release 1.2's
# patched copy, and its layout settings are flow/config_1_4.mk, which
# start from release 1.3's. The layout runs as a variant of its own.
R14_DIR      := $(BUILD)/r14
R14_VARIANT  := r14
R14_CONFIG   := flow/config_1_4.mk
R14_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R14_VARIANT)
R14_DESIGN   := $(ECO2_DESIGN)
R14_SYNTH_NETLIST := $(ECO2_SYNTH_NETLIST)

# The speed grade's clk_core period, which the constraints read from the
# environment (constraints/functional.sdc)
R14_CORE_PERIOD := 6.25

R14_LAYOUT = CORE_PERIOD=$(R14_CORE_PERIOD) $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R14_CONFIG) \
    FLOW_VARIANT=$(R14_VARIANT) SYNTH_NETLIST=$(PROJECT_DIR)/$(R14_SYNTH_NETLIST)

R14_FLOORPLAN_SCRIPTS := $(R13_FLOORPLAN_SCRIPTS) $(R14_CONFIG)
R14_PLACE_SCRIPTS := flow/scan_chains.tcl flow/pre_gp_1_4.tcl flow/post_gp_1_4.tcl flow/sram_capture.tcl
R14_CTS_SCRIPTS := $(R13_CTS_SCRIPTS) flow/pre_cts_1_4.tcl
R14_GRT_SCRIPTS := flow/fastroute.tcl flow/corner_rc.tcl flow/pre_grt_1_3.tcl flow/eco_spares.tcl flow/spares_1_3.txt \
    flow/post_grt_1_3.tcl tools/grt_repair_1_3.tcl flow/share_ties.tcl

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

$(R14_RESULTS)/1_synth.odb: $(R14_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R14_FLOORPLAN_SCRIPTS))
	mkdir -p $(R14_RESULTS)
	cp $(R14_SYNTH_NETLIST) $(R14_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R14_RESULTS)/1_2_yosys.sdc
	$(R14_LAYOUT) do-1_synth

$(R14_RESULTS)/2_floorplan.odb: $(R14_RESULTS)/1_synth.odb $(call content,$(R14_FLOORPLAN_SCRIPTS))
	$(R14_LAYOUT) do-floorplan

$(R14_RESULTS)/3_3_place_gp.odb: $(R14_RESULTS)/2_floorplan.odb $(call content,$(R14_PLACE_SCRIPTS))
	$(R14_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R14_RESULTS)/3_place.odb: $(R14_RESULTS)/3_3_place_gp.odb
	$(R14_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R14_RESULTS)/4_cts.odb: $(R14_RESULTS)/3_place.odb $(call content,$(R14_CTS_SCRIPTS))
	$(R14_LAYOUT) do-4_1_cts do-4_cts

$(R14_RESULTS)/5_1_grt.odb: $(R14_RESULTS)/4_cts.odb $(call content,$(R14_GRT_SCRIPTS))
	$(R14_LAYOUT) do-5_1_grt

$(R14_RESULTS)/5_route.odb: $(R14_RESULTS)/5_1_grt.odb
	$(R14_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R14_RESULTS)/6_final.def: $(R14_RESULTS)/5_route.odb
	$(R14_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R14_RESULTS)/6_final.gds: $(R14_RESULTS)/6_final.def
	$(R14_LAYOUT) do-gds

R14_FINAL   := $(R14_DIR)/final
R14_DEF     := $(R14_FINAL)/$(DESIGN).def
R14_GDS     := $(R14_FINAL)/$(DESIGN).gds
R14_NETLIST := $(R14_FINAL)/$(DESIGN).v

$(R14_DEF) $(R14_GDS) $(R14_NETLIST): $(R14_RESULTS)/6_final.gds
	mkdir -p $(R14_FINAL)
	cp $(R14_RESULTS)/6_final.def $(R14_DEF)
	cp $(R14_RESULTS)/6_final.gds $(R14_GDS)
	cp $(R14_RESULTS)/6_final.v $(R14_NETLIST)
	cp $(R14_RESULTS)/6_final.sdc $(R14_FINAL)/$(DESIGN).sdc
	cp $(R14_RESULTS)/6_final.spef $(R14_FINAL)/$(DESIGN).spef

.PHONY: r14-floorplan r14-place r14-cts r14-grt r14-route r14
r14-floorplan: $(R14_RESULTS)/2_floorplan.odb
r14-place: $(R14_RESULTS)/3_place.odb
r14-cts: $(R14_RESULTS)/4_cts.odb
r14-grt: $(R14_RESULTS)/5_1_grt.odb
r14-route: $(R14_RESULTS)/5_route.odb
r14: $(R14_DEF) $(R14_GDS) $(R14_NETLIST)

# ------------------------------------------------------------
# Spares of release 1.4
# ------------------------------------------------------------

# Release 1.3's spare set and places
.PHONY: check-spares-r14
check-spares-r14: $(R14_DEF)
	$(SPARE_CHECK) $(R14_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# ------------------------------------------------------------
# Design description of the speed grade
# ------------------------------------------------------------

# Release 1.2's design description with clk_core at the grade's period,
# which the sign-off bench runs take as +period_ns, and release 1.4's
# layout settings
R14_DESIGN_JSON := $(R14_DIR)/src/design.json

$(R14_DESIGN_JSON): $(ECO2_DESIGN) $(call content,flow/release_1_4.mk)
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clocks = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(clocks) == 1; \
	    clocks[0].update(period_ns=$(R14_CORE_PERIOD), target_ns=$(R14_CORE_PERIOD)); \
	    d["flow"]["config"] = "$(R14_CONFIG)"; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO2_DESIGN) $@

.PHONY: r14-design
r14-design: $(R14_DESIGN_JSON)
