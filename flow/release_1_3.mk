# ============================================================
# release_1_3.mk  Release 1.3: release 1.2's function laid out anew
# ============================================================

# Release 1.3 is a new layout of release 1.2's netlist, from the
# floorplan to the GDS, in release 1.2's outline and with its pins, for
# less power and area. Its sources are release 1.2's patched copy, and
# its layout settings are flow/config_1_3.mk. The layout runs as a
# variant of its own beside release 1.0's.
R13_DIR      := $(BUILD)/r13
R13_VARIANT  := r13
R13_CONFIG   := flow/config_1_3.mk
R13_RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R13_VARIANT)
R13_DESIGN   := $(ECO2_DESIGN)
R13_SYNTH_NETLIST := $(ECO2_SYNTH_NETLIST)

R13_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R13_CONFIG) FLOW_VARIANT=$(R13_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R13_SYNTH_NETLIST)

R13_FLOORPLAN_SCRIPTS := $(FLOORPLAN_SCRIPTS) $(R13_CONFIG) flow/fastroute_1_3.tcl
R13_CTS_SCRIPTS := flow/pre_cts_1_3.tcl flow/post_cts_1_3.tcl flow/clock_tree_1_3.tcl flow/post_cts.tcl flow/port_buffers.tcl \
    flow/corner_rc.tcl $(SDC_FILES)

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

$(R13_RESULTS)/1_synth.odb: $(R13_SYNTH_NETLIST) $(call content,$(filter-out $(MODE_SDCS),$(SDC_FILES)) $(R13_FLOORPLAN_SCRIPTS))
	mkdir -p $(R13_RESULTS)
	cp $(R13_SYNTH_NETLIST) $(R13_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R13_RESULTS)/1_2_yosys.sdc
	$(R13_LAYOUT) do-1_synth

$(R13_RESULTS)/2_floorplan.odb: $(R13_RESULTS)/1_synth.odb $(call content,$(R13_FLOORPLAN_SCRIPTS))
	$(R13_LAYOUT) do-floorplan

$(R13_RESULTS)/3_3_place_gp.odb: $(R13_RESULTS)/2_floorplan.odb $(call content,flow/scan_chains.tcl)
	$(R13_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R13_RESULTS)/3_place.odb: $(R13_RESULTS)/3_3_place_gp.odb
	$(R13_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R13_RESULTS)/4_cts.odb: $(R13_RESULTS)/3_place.odb $(call content,$(R13_CTS_SCRIPTS))
	$(R13_LAYOUT) do-4_1_cts do-4_cts

$(R13_RESULTS)/5_1_grt.odb: $(R13_RESULTS)/4_cts.odb $(call content,flow/fastroute.tcl flow/corner_rc.tcl flow/pre_grt_1_3.tcl flow/eco_spares.tcl flow/spares_1_3.txt flow/post_grt_1_3.tcl tools/grt_repair_1_3.tcl flow/share_ties.tcl)
	$(R13_LAYOUT) do-5_1_grt

$(R13_RESULTS)/5_route.odb: $(R13_RESULTS)/5_1_grt.odb
	$(R13_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R13_RESULTS)/6_final.def: $(R13_RESULTS)/5_route.odb
	$(R13_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(R13_RESULTS)/6_final.gds: $(R13_RESULTS)/6_final.def
	$(R13_LAYOUT) do-gds

R13_FINAL   := $(R13_DIR)/final
R13_DEF     := $(R13_FINAL)/$(DESIGN).def
R13_GDS     := $(R13_FINAL)/$(DESIGN).gds
R13_NETLIST := $(R13_FINAL)/$(DESIGN).v

$(R13_DEF) $(R13_GDS) $(R13_NETLIST): $(R13_RESULTS)/6_final.gds
	mkdir -p $(R13_FINAL)
	cp $(R13_RESULTS)/6_final.def $(R13_DEF)
	cp $(R13_RESULTS)/6_final.gds $(R13_GDS)
	cp $(R13_RESULTS)/6_final.v $(R13_NETLIST)
	cp $(R13_RESULTS)/6_final.sdc $(R13_FINAL)/$(DESIGN).sdc
	cp $(R13_RESULTS)/6_final.spef $(R13_FINAL)/$(DESIGN).spef

.PHONY: r13-floorplan r13-place r13-cts r13-grt r13-route r13
r13-floorplan: $(R13_RESULTS)/2_floorplan.odb
r13-place: $(R13_RESULTS)/3_place.odb
r13-cts: $(R13_RESULTS)/4_cts.odb
r13-grt: $(R13_RESULTS)/5_1_grt.odb
r13-route: $(R13_RESULTS)/5_route.odb
r13: $(R13_DEF) $(R13_GDS) $(R13_NETLIST)

# ------------------------------------------------------------
# Spares of release 1.3
# ------------------------------------------------------------

.PHONY: check-spares-r13
check-spares-r13: $(R13_DEF)
	$(SPARE_CHECK) $(R13_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt

# The ECO's pin-access probe on the placed spares: a routing trial on
# Metal2 and Metal3 with every spare pin on its cell's tie net and every
# other net held as it is routed. The router stops at the first pass and
# names every pin without access; those spares leave the next trial. The
# list of spares without access is the shortfall.
R13_PROBE := $(R13_DIR)/probe

$(R13_PROBE)/blocked.txt: $(R13_DEF) $(call content,flow/eco2_route.tcl)
	rm -rf $(R13_PROBE)
	mkdir -p $(R13_PROBE)
	touch $(R13_PROBE)/excluded.txt
	for trial in 1 2 3 4 5 6 7 8; do \
	    PATCH_DEF=$(R13_DEF) TOUCHED=spares EXCLUDE=$(R13_PROBE)/excluded.txt FREE_PINS=/dev/null \
	        OUT_DIR=$(R13_PROBE) $(ECO2_ROUTE_ENV) \
	        $(LAYOUT_TCL) flow/eco2_route.tcl > $(R13_PROBE)/route_$$trial.log 2>&1 && break; \
	    grep -q 'DRT-0073' $(R13_PROBE)/route_$$trial.log || { tail -20 $(R13_PROBE)/route_$$trial.log; exit 1; }; \
	    grep -o 'No access point for spare_[A-Za-z0-9_/]*' $(R13_PROBE)/route_$$trial.log \
	        | sed 's/.* for //' >> $(R13_PROBE)/excluded.txt; \
	    sort -u -o $(R13_PROBE)/excluded.txt $(R13_PROBE)/excluded.txt; \
	    echo "probe $$trial: $$(wc -l < $(R13_PROBE)/excluded.txt) spare pins without access"; \
	done
	test -s $(R13_PROBE)/eco2_2_route_scratch.def
	cp $(R13_PROBE)/excluded.txt $@
	echo "spare pins without access: $$(wc -l < $@)"

.PHONY: r13-probe
r13-probe: $(R13_PROBE)/blocked.txt
