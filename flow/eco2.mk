# ============================================================
# eco2.mk  Release 1.2 as a metal-only ECO on release 1.1
# ============================================================

# Release 1.2's RTL and bench changes are patches under eco/release_1_2,
# applied after release 1.1's to a copy of the sources. The layout change
# uses release 1.1's spare cells and changes wires and vias only.
ECO2         := release_1_2
ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_WORK    := $(ECO2_DIR)/work
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch))
ECO2_RTL_PATCHES := $(ECO_RTL_PATCH) eco/$(ECO2)/design.patch
ECO2_DESIGN  := $(ECO2_SRC)/design.json
ECO2_START   := eco/$(ECO2)/start.sha256

ECO2_SYNTH_DIR     := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN).v
ECO2_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.2
# ------------------------------------------------------------

$(ECO2_DESIGN): $(call content,$(ECO2_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tools
	cp -r design.json rtl tb model $(ECO2_SRC)/
	cp tools/run_bench.sh $(ECO2_SRC)/tools/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO2_SRC)

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_DESIGN)
eco2-synth: $(ECO2_SYNTH_NETLIST)

# ------------------------------------------------------------
# Start: release 1.1's routed database
# ------------------------------------------------------------

ECO2_START_DB := $(ECO_RESULTS)/6_final.odb

$(ECO2_DIR)/start.ok: $(ECO_DEF) $(ECO_NETLIST) $(call content,$(ECO2_START))
	mkdir -p $(ECO2_DIR)
	sha256sum --check $(ECO2_START)
	touch $@

# A DEF with one added blank must fail the start check.
.PHONY: eco2-start-fault
eco2-start-fault: $(ECO_DEF)
	mkdir -p $(ECO2_DIR)/start_bad
	sed '$$s/$$/ /' $(ECO_DEF) > $(ECO2_DIR)/start_bad/$(DESIGN).def
	sed 's|$(ECO_DEF)|$(ECO2_DIR)/start_bad/$(DESIGN).def|' $(ECO2_START) > $(ECO2_DIR)/start_bad/start.sha256
	@if sha256sum --check $(ECO2_DIR)/start_bad/start.sha256; then \
	    echo "the start check passed a changed DEF"; exit 1; \
	fi
	@echo "the start check rejected the changed DEF"

# ------------------------------------------------------------
# Patch on spare cells
# ------------------------------------------------------------

# Changed endpoints, rewired nets and the gates left to build
$(ECO2_WORK)/rewire.tcl: $(ECO2_WORK)/rewire.json ;

$(ECO2_WORK)/rewire.json: $(ECO2_DIR)/start.ok $(ECO2_SYNTH_NETLIST) $(call content,scripts/eco_rewire.py scripts/eco_cones.py)
	mkdir -p $(ECO2_WORK)
	$(PYTHON) scripts/eco_rewire.py $(ECO_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO_LIBS) \
	    --out $@.tmp > $(ECO2_WORK)/rewire.log || { cat $(ECO2_WORK)/rewire.log; exit 1; }
	grep -v ' gate eco2' $(ECO2_WORK)/rewire.log
	mv $@.tcl $(ECO2_WORK)/rewire.tcl
	mv $@.tmp $@

# Spares whose pins the router cannot reach with the other nets held: a
# routing trial with every spare pin on its cell's tie net. The router
# stops at the first pass and names every pin without access.
ECO2_ROUTE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MIN_ROUTING_LAYER=Metal2 \
    MAX_ROUTING_LAYER=$(ECO2_TOP_LAYER) FREE_MARGIN=1.0
ECO2_TOP_LAYER := Metal3

$(ECO2_WORK)/blocked.txt: $(ECO2_DIR)/start.ok $(call content,flow/eco2_route.tcl)
	rm -rf $(ECO2_WORK)/probe
	mkdir -p $(ECO2_WORK)/probe
	touch $(ECO2_WORK)/probe/blocked.txt
	for trial in 1 2 3 4 5 6 7 8; do \
	    PATCH_DEF=$(ECO_DEF) TOUCHED=spares EXCLUDE=$(ECO2_WORK)/probe/blocked.txt FREE_PINS=/dev/null \
	        OUT_DIR=$(ECO2_WORK)/probe $(ECO2_ROUTE_ENV) \
	        $(LAYOUT_TCL) flow/eco2_route.tcl > $(ECO2_WORK)/probe/route_$$trial.log 2>&1 && break; \
	    grep -q 'DRT-0073' $(ECO2_WORK)/probe/route_$$trial.log || { tail -20 $(ECO2_WORK)/probe/route_$$trial.log; exit 1; }; \
	    grep -o 'No access point for spare_[A-Za-z0-9_/]*' $(ECO2_WORK)/probe/route_$$trial.log \
	        | sed 's/.* for //' >> $(ECO2_WORK)/probe/blocked.txt; \
	    sort -u -o $(ECO2_WORK)/probe/blocked.txt $(ECO2_WORK)/probe/blocked.txt; \
	    echo "probe $$trial: $$(wc -l < $(ECO2_WORK)/probe/blocked.txt) spares without access"; \
	done
	test -s $(ECO2_WORK)/probe/eco2_2_route_scratch.def
	cp $(ECO2_WORK)/probe/blocked.txt $@

# The gates on spare cell types, each given a spare
ECO2_TABLE := $(ECO2_WORK)/assignment.txt

$(ECO2_WORK)/map.tcl: $(ECO2_WORK)/rewire.json $(ECO2_WORK)/blocked.txt $(call content,scripts/eco_spare_map.py)
	$(PYTHON) scripts/eco_spare_map.py $< $(ECO_NETLIST) $(ECO_DEF) $(ECO_LIBS) --exclude $(ECO2_WORK)/blocked.txt \
	    --out $(ECO2_WORK)/map.json --table $(ECO2_TABLE) > $(ECO2_WORK)/map.log || { cat $(ECO2_WORK)/map.log; exit 1; }
	grep -v ' -> ' $(ECO2_WORK)/map.log
	cat $(ECO2_TABLE)

# The spares connected, and the patch's nets without wires
ECO2_ENV = PROJECT_DIR=$(PROJECT_DIR) $(KIT_ENV) CLOCK_PEER='u_rbuf.back_evt_pulse[2]$$_DFF_PP0_'

$(ECO2_WORK)/eco2_1_patch.odb: $(ECO2_WORK)/map.tcl $(call content,flow/eco2_patch.tcl)
	START_DB=$(ECO2_START_DB) MAP_TCL=$(ECO2_WORK)/map.tcl OUT_DIR=$(ECO2_WORK) $(ECO2_ENV) \
	    $(LAYOUT_TCL) flow/eco2_patch.tcl > $(ECO2_WORK)/patch.log 2>&1 || { tail -20 $(ECO2_WORK)/patch.log; exit 1; }
	grep '^eco2_patch:' $(ECO2_WORK)/patch.log

# The connected patch must equal the new synthesized netlist before
# anything is routed: the sign-off command's equiv check, on its DEF.
ECO2_EQUIV_PASS := $(ECO2_DIR)/patch_equiv/pass

$(ECO2_EQUIV_PASS): $(ECO2_WORK)/eco2_1_patch.odb $(ECO2_SYNTH_NETLIST)
	signoff run signoff/$(DESIGN)_eco2.toml --only equiv -D layout=$(ECO2_WORK)/eco2_1_patch.def \
	    --out $(ECO2_DIR)/patch_equiv | tee $(ECO2_DIR)/patch_equiv.log
	grep -q '^PASS  equiv' $(ECO2_DIR)/patch_equiv.log
	touch $@

.PHONY: eco2-patch eco2-patch-check
eco2-patch: $(ECO2_WORK)/eco2_1_patch.odb
eco2-patch-check: $(ECO2_EQUIV_PASS)

# ------------------------------------------------------------
# Routing of the touched nets, all others held
# ------------------------------------------------------------

# Each trial that finds pins without access frees the allowed-layer nets
# beside them for the next; the trials stop once one routes.
ECO2_ROUTE := $(ECO2_WORK)/route

# Old wiring of the touched nets on the held layers stays as it is; the
# router joins each net anew below it.
$(ECO2_WORK)/eco2_1_held.def: $(ECO2_EQUIV_PASS) $(call content,scripts/eco_prune.py)
	$(PYTHON) scripts/eco_prune.py $(ECO_DEF) $(ECO2_WORK)/eco2_1_patch.def $(ECO2_WORK)/touched_pins.txt --held-only \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --taps $(ECO2_WORK)/taps.txt \
	    --out $@.tmp --report $(ECO2_WORK)/held.txt
	mv $@.tmp $@

$(ECO2_ROUTE)/eco2_2_route_scratch.def: $(ECO2_WORK)/eco2_1_held.def $(call content,flow/eco2_route.tcl)
	rm -rf $(ECO2_ROUTE)
	mkdir -p $(ECO2_ROUTE)
	touch $(ECO2_ROUTE)/free_pins.txt
	for trial in 1 2 3 4 5 6 7 8; do \
	    PATCH_DEF=$(ECO2_WORK)/eco2_1_held.def TOUCHED=$(ECO2_WORK)/touched.txt FREE_PINS=$(ECO2_ROUTE)/free_pins.txt \
	        TAPS=$(ECO2_WORK)/taps.txt \
	        OUT_DIR=$(ECO2_ROUTE) $(ECO2_ROUTE_ENV) \
	        $(LAYOUT_TCL) flow/eco2_route.tcl > $(ECO2_ROUTE)/route_$$trial.log 2>&1 && break; \
	    grep -q 'DRT-0073' $(ECO2_ROUTE)/route_$$trial.log || { tail -20 $(ECO2_ROUTE)/route_$$trial.log; exit 1; }; \
	    before=$$(wc -l < $(ECO2_ROUTE)/free_pins.txt); \
	    grep -o 'No access point for [^ ]*' $(ECO2_ROUTE)/route_$$trial.log | sed 's/.* for //' >> $(ECO2_ROUTE)/free_pins.txt; \
	    sort -u -o $(ECO2_ROUTE)/free_pins.txt $(ECO2_ROUTE)/free_pins.txt; \
	    echo "trial $$trial: $$(wc -l < $(ECO2_ROUTE)/free_pins.txt) pins without access"; \
	    test $$(wc -l < $(ECO2_ROUTE)/free_pins.txt) -gt $$before || { echo "no pin freed"; exit 1; }; \
	done
	test -s $@
	grep -h '^eco2_route:\|ANT-000[12]\|Total wire length on\|Total number of vias' $(ECO2_ROUTE)/route_*.log | tail -12
	@if grep -q 'violation' $(ECO2_ROUTE)/route_drc.rpt; then echo "the router left violations"; exit 1; fi

# The routed nets in the patch's DEF, and the flow's last steps on it
ECO2_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/eco2
ECO2_FINAL   := $(ECO2_DIR)/final
ECO2_DEF     := $(ECO2_FINAL)/$(DESIGN).def
ECO2_GDS     := $(ECO2_FINAL)/$(DESIGN).gds
ECO2_NETLIST := $(ECO2_FINAL)/$(DESIGN).v

$(ECO2_WORK)/metal/6_1_fill.odb: $(ECO2_ROUTE)/eco2_2_route_scratch.def $(call content,scripts/eco_splice.py flow/eco2_load.tcl)
	$(PYTHON) scripts/eco_splice.py $(ECO2_WORK)/eco2_1_held.def $< $(ECO2_WORK)/touched.txt --whole $(ECO2_ROUTE)/freed.txt \
	    --out $(ECO2_WORK)/eco2_3_spliced.def
	mkdir -p $(@D)
	SPLICED_DEF=$(ECO2_WORK)/eco2_3_spliced.def OUT_DB=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/eco2_load.tcl > $(ECO2_WORK)/load.log 2>&1 || { tail -20 $(ECO2_WORK)/load.log; exit 1; }

# The metal-only trial alone, up to its fill database
.PHONY: eco2-metal
eco2-metal: $(ECO2_WORK)/metal/6_1_fill.odb

# ------------------------------------------------------------
# Base-layer ECO with new cells, release 1.1's method
# ------------------------------------------------------------

# The spares in reach cannot carry the patch in time (doc/spec.rst, 9.3),
# so release 1.2 is made with new cells: the same rewired patch, its gates
# placed by their connections with every release 1.1 cell locked, repair
# on the patch's own cells and nets, and routing with fill.
ECO2_BASE := $(ECO2_DIR)/base

$(ECO2_BASE)/eco2_1_base.odb: $(ECO2_WORK)/rewire.json $(call content,flow/eco2_base.tcl)
	mkdir -p $(ECO2_BASE)
	START_DB=$(ECO2_START_DB) PATCH_TCL=$(ECO2_WORK)/rewire.tcl OUT_DIR=$(ECO2_BASE) $(ECO_ENV) \
	    CLOCK_PEER='u_rbuf.back_evt_pulse[2]$$_DFF_PP0_' \
	    $(LAYOUT_TCL) flow/eco2_base.tcl > $(ECO2_BASE)/patch.log 2>&1 || { tail -20 $(ECO2_BASE)/patch.log; exit 1; }
	grep -E '^eco2_base:' $(ECO2_BASE)/patch.log | grep -v 'removed _'

ECO2_BASE_EQUIV := $(ECO2_DIR)/base_equiv/pass

$(ECO2_BASE_EQUIV): $(ECO2_BASE)/eco2_1_base.odb $(ECO2_SYNTH_NETLIST)
	signoff run signoff/$(DESIGN)_eco2.toml --only equiv -D layout=$(ECO2_BASE)/eco2_1_base.def \
	    --out $(ECO2_DIR)/base_equiv | tee $(ECO2_DIR)/base_equiv.log
	grep -q '^PASS  equiv' $(ECO2_DIR)/base_equiv.log
	touch $@

$(ECO2_BASE)/eco_2_grt.odb: $(ECO2_BASE)/eco2_1_base.odb $(ECO2_BASE_EQUIV) $(call content,flow/eco2_repair.tcl $(SDC_FILES))
	PATCH_DB=$(ECO2_BASE)/eco2_1_base.odb PATCH_REPORT=$(ECO2_BASE)/patch.txt OUT_DIR=$(ECO2_BASE) \
	    SDC=$(FLOW_SDC) HOLD_MARGIN=0.1 $(ECO_ENV) \
	    $(LAYOUT_TCL) flow/eco2_repair.tcl > $(ECO2_BASE)/repair.log 2>&1 || { tail -20 $(ECO2_BASE)/repair.log; exit 1; }
	grep -E '^(eco2_repair|worst slack|tns)' $(ECO2_BASE)/repair.log

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_BASE)/eco_2_grt.odb $(call content,flow/eco_route.tcl)
	GRT_DB=$(ECO2_BASE)/eco_2_grt.odb OUT_DIR=$(ECO2_BASE) $(ECO_ENV) \
	    $(LAYOUT_TCL) flow/eco_route.tcl > $(ECO2_BASE)/route.log 2>&1 || { tail -20 $(ECO2_BASE)/route.log; exit 1; }
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_BASE)/6_1_fill.odb $@
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(LAYOUT) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds

$(ECO2_DEF) $(ECO2_GDS) $(ECO2_NETLIST): $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_DEF)
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_GDS)
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_NETLIST)
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/$(DESIGN).sdc
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_FINAL)/$(DESIGN).spef

.PHONY: eco2
eco2: $(ECO2_DEF) $(ECO2_GDS) $(ECO2_NETLIST)

# ------------------------------------------------------------
# Spare cells after the fix
# ------------------------------------------------------------

# The used spares are wired in; the others keep their ties and open
# outputs, as release 1.1 placed them.
ECO2_USED := $(ECO2_WORK)/used_spares.txt

$(ECO2_USED): $(ECO2_WORK)/map.tcl
	$(PYTHON) -c 'import json, sys; [print(item["spare"]) for item in json.load(open(sys.argv[1]))["connections"]]' \
	    $(ECO2_WORK)/map.json | sort > $@

.PHONY: check-spares-used check-spares-used-fault
check-spares-used: $(ECO2_DEF) $(ECO2_USED)
	$(SPARE_CHECK) $(ECO2_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/eco_spares.txt $(ECO2_USED)

check-spares-used-fault: $(ECO2_DEF) $(ECO2_USED)
	mkdir -p $(ECO2_DIR)/spares_bad
	$(PYTHON) tests/cases/spares_used_bad/plant.py $(ECO2_DEF) $(ECO2_DIR)/spares_bad/$(DESIGN).def $(ECO2_USED)
	@if $(SPARE_CHECK) $(ECO2_DIR)/spares_bad/$(DESIGN).def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/eco_spares.txt \
	        $(ECO2_USED) > $(ECO2_DIR)/spares_bad/check.log 2>&1; then \
	    echo "check_spares.py passed a used spare without a load"; exit 1; \
	fi
	@grep '^FAIL used' $(ECO2_DIR)/spares_bad/check.log
	@echo "check_spares.py rejected the used spare without a load"

# Release 1.2 is made with new cells, so every spare of release 1.1 is
# still there, tied and open, in release 1.2's layout.
.PHONY: check-spares-eco2
check-spares-eco2: $(ECO2_DEF)
	$(SPARE_CHECK) $(ECO2_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/eco_spares.txt

# ------------------------------------------------------------
# Planted fault of the patch check
# ------------------------------------------------------------

# A copied NOR gate becomes a NAND gate, which has the same pins; the
# patch check before routing must then fail.
ECO2_BAD := $(ECO2_DIR)/patch_bad

.PHONY: eco2-patch-fault
eco2-patch-fault: $(ECO2_WORK)/rewire.json
	rm -rf $(ECO2_BAD)
	mkdir -p $(ECO2_BAD)
	sed '0,/master sg13g2_nor2_1 /s//master sg13g2_nand2_1 /' $(ECO2_WORK)/rewire.tcl > $(ECO2_BAD)/rewire.tcl
	! cmp -s $(ECO2_WORK)/rewire.tcl $(ECO2_BAD)/rewire.tcl
	START_DB=$(ECO2_START_DB) PATCH_TCL=$(ECO2_BAD)/rewire.tcl OUT_DIR=$(ECO2_BAD) $(ECO_ENV) \
	    CLOCK_PEER='u_rbuf.back_evt_pulse[2]$$_DFF_PP0_' \
	    $(LAYOUT_TCL) flow/eco2_base.tcl > $(ECO2_BAD)/patch.log 2>&1 || { tail -20 $(ECO2_BAD)/patch.log; exit 1; }
	@if signoff run signoff/$(DESIGN)_eco2.toml --only equiv -D layout=$(ECO2_BAD)/eco2_1_base.def \
	        --out $(ECO2_BAD)/equiv > $(ECO2_BAD)/equiv.log 2>&1 && grep -q '^PASS  equiv' $(ECO2_BAD)/equiv.log; then \
	    echo "the patch check passed a patch with a NOR gate made a NAND gate"; exit 1; \
	fi
	@grep -E '^(FAIL|ERROR)|fail ' $(ECO2_BAD)/equiv.log | head -5
	@echo "the patch check rejected the changed gate"

# ------------------------------------------------------------
# Picture of the changed region
# ------------------------------------------------------------

ECO2_PNG     ?= runs/eco2_region.png
ECO2_DIE_PNG ?= runs/eco2_die.png

.PHONY: eco2-picture
eco2-picture: $(ECO2_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_DEF) ECO_PNG=$(ECO2_PNG) ECO_THUMBNAIL_PNG=$(ECO2_DIE_PNG) \
	    NEW_CELLS="$$($(PYTHON) scripts/layer_changes.py $(ECO_DEF) $(ECO2_DEF) --added)" \
	    $(KIT_ENV) openroad -gui -exit -no_splash -no_init scripts/eco_picture.tcl

# The mapping of the metal-only trial checks each cell's spare gates
# against its Liberty function; a wrong one must be rejected.
.PHONY: eco2-map-fault
eco2-map-fault:
	$(PYTHON) tests/cases/spare_map_bad/check.py $(ECO_LIBS)
