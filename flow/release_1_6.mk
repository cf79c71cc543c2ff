# ============================================================
# release_1_6.mk  Release 1.6: a metal-only ECO on release 1.5
# ============================================================

# Release 1.6 adds ERR_INFO bit 30, OVERFLOW, and raises ID's revision to
# 0x03. Its RTL and bench changes are patches under eco/release_1_6,
# applied after release 1.2's to a copy of the sources. Its layout is
# release 1.5's routed database with the change made on release 1.5's
# spare cells: every cell keeps its place and orientation, and only wires
# and vias change.
R16          := release_1_6
R16_DIR      := $(BUILD)/r16
R16_SRC      := $(R16_DIR)/src
R16_PATCHES  := $(ECO2_PATCHES) $(sort $(wildcard eco/$(R16)/*.patch))
R16_RTL_PATCHES := $(ECO2_RTL_PATCHES) eco/$(R16)/design.patch
R16_DESIGN   := $(R16_SRC)/design.json

R16_SYNTH_DIR     := $(R16_DIR)/synth
R16_SYNTH_NETLIST := $(R16_SYNTH_DIR)/$(DESIGN).v
R16_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R16_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.6
# ------------------------------------------------------------

$(R16_DESIGN): $(call content,$(R16_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R16_SRC)
	mkdir -p $(R16_SRC)/tools
	cp -r design.json rtl tb model $(R16_SRC)/
	cp tools/run_bench.sh $(R16_SRC)/tools/
	for patch in $(R16_PATCHES); do patch -p1 -s -d $(R16_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R16_SRC)

.PHONY: r16-src r16-synth
r16-src: $(R16_DESIGN)
r16-synth: $(R16_SYNTH_NETLIST)

# ------------------------------------------------------------
# Start: release 1.5's routed database
# ------------------------------------------------------------

R16_START    := eco/$(R16)/start.sha256
R16_START_DB := $(R15_RESULTS)/6_final.odb

$(R16_DIR)/start.ok: $(R15_DEF) $(R15_NETLIST) $(call content,$(R16_START))
	mkdir -p $(R16_DIR)
	sha256sum --check $(R16_START)
	touch $@

# A DEF with one added blank must fail the start check.
.PHONY: r16-start-fault
r16-start-fault: $(R15_DEF)
	mkdir -p $(R16_DIR)/start_bad
	sed '$$s/$$/ /' $(R15_DEF) > $(R16_DIR)/start_bad/$(DESIGN).def
	sed 's|$(R15_DEF)|$(R16_DIR)/start_bad/$(DESIGN).def|' $(R16_START) > $(R16_DIR)/start_bad/start.sha256
	@if sha256sum --check $(R16_DIR)/start_bad/start.sha256; then \
	    echo "the start check passed a changed DEF"; exit 1; \
	fi
	@echo "the start check rejected the changed DEF"

# ------------------------------------------------------------
# Patch on release 1.5's spare cells
# ------------------------------------------------------------

R16_WORK  := $(R16_DIR)/work
R16_TABLE := $(R16_WORK)/assignment.txt

# Changed endpoints, and the gates and registers to build. A layout net
# or a gate over layout nets stands for a new net only where the two are
# equal on every assignment of their sources, not on the random patterns
# alone: a resubstitution that held on the patterns differed in a state
# with OVERFLOW set and the log empty, and the patch check failed it.
$(R16_WORK)/rewire.json: $(R16_DIR)/start.ok $(R16_SYNTH_NETLIST) $(call content,scripts/eco_rewire.py scripts/eco_cones.py)
	mkdir -p $(R16_WORK)
	$(PYTHON) scripts/eco_rewire.py $(R15_NETLIST) $(R16_SYNTH_NETLIST) $(ECO_LIBS) --prefix r16 --exact \
	    --out $@.tmp > $(R16_WORK)/rewire.log || { cat $(R16_WORK)/rewire.log; exit 1; }
	grep -v ' gate r16' $(R16_WORK)/rewire.log
	mv $@.tcl $(R16_WORK)/rewire.tcl
	mv $@.tmp $@

# Latest clock arrival of each leaf of release 1.5 at the slow corner, on
# release 1.5's extraction as the hand-off views write it
R16_ARRIVALS := $(R16_WORK)/leaf_arrivals.txt
R16_START_SPEF := $(R16_WORK)/start_spef/$(DESIGN)_slow.spef

$(R16_START_SPEF): $(R16_DIR)/start.ok flow/corner_spef.tcl
	mkdir -p $(@D)
	FINAL_DEF=$(R15_DEF) HANDOFF_DIR=$(@D) DESIGN=$(DESIGN) $(KIT_ENV) \
	    $(OPENROAD) -no_init flow/corner_spef.tcl > $(@D)/corner_spef.log 2>&1 || { tail -20 $(@D)/corner_spef.log; exit 1; }

$(R16_ARRIVALS): $(R16_START_SPEF) $(call content,scripts/leaf_arrivals.tcl)
	mkdir -p $(R16_WORK)
	DEF=$(R15_DEF) SPEF=$(R16_START_SPEF) SDC=constraints/func.sdc ARRIVALS=$@.tmp $(KIT_ENV) \
	    $(OPENROAD) scripts/leaf_arrivals.tcl > $(R16_WORK)/leaf_arrivals.log 2>&1 || { tail $(R16_WORK)/leaf_arrivals.log; exit 1; }
	mv $@.tmp $@

# The gates on spare cell types, each given a spare that the router can
# reach (release 1.5's probe). A spare flop's clock wire weighs twelve
# times a data wire, so that it lands beside a clock leaf with room, and
# its output net takes the name of its register. A leaf that arrives
# later than 2.62 ns takes no flop, which leaves 0.08 ns of the 2.7 ns
# insertion target for the new sink and its branch.
$(R16_WORK)/map.tcl: $(R16_WORK)/rewire.json $(R15_PROBE)/blocked.txt $(R16_ARRIVALS) $(call content,scripts/eco_spare_map.py)
	$(PYTHON) scripts/eco_spare_map.py $< $(R15_NETLIST) $(R15_DEF) $(ECO_LIBS) --exclude $(R15_PROBE)/blocked.txt \
	    --prefix r16 --clock-weight 12 --register-nets --leaf-arrivals $(R16_ARRIVALS) --leaf-limit 2.62 \
	    --out $(R16_WORK)/map.json --table $(R16_TABLE) \
	    > $(R16_WORK)/map.log || { cat $(R16_WORK)/map.log; exit 1; }
	grep -v ' -> ' $(R16_WORK)/map.log
	cat $(R16_TABLE)

# The spares connected, and the patch's nets without wires
R16_ENV = PROJECT_DIR=$(PROJECT_DIR) PATCH_PREFIX=r16

$(R16_WORK)/r16_1_patch.odb: $(R16_WORK)/map.tcl $(call content,flow/eco2_patch.tcl)
	START_DB=$(R16_START_DB) MAP_TCL=$(R16_WORK)/map.tcl OUT_DIR=$(R16_WORK) $(R16_ENV) \
	    $(LAYOUT_TCL) flow/eco2_patch.tcl > $(R16_WORK)/patch.log 2>&1 || { tail -20 $(R16_WORK)/patch.log; exit 1; }
	grep '^eco2_patch:' $(R16_WORK)/patch.log

# The connected patch must equal the new synthesized netlist before
# anything is routed: the sign-off command's equiv check, on its DEF.
R16_EQUIV_PASS := $(R16_DIR)/patch_equiv/pass

$(R16_EQUIV_PASS): $(R16_WORK)/r16_1_patch.odb $(R16_SYNTH_NETLIST)
	signoff run signoff/$(DESIGN)_r16.toml --only equiv -D layout=$(R16_WORK)/r16_1_patch.def \
	    --out $(R16_DIR)/patch_equiv | tee $(R16_DIR)/patch_equiv.log
	grep -q '^PASS  equiv' $(R16_DIR)/patch_equiv.log
	touch $@

.PHONY: r16-patch r16-patch-check
r16-patch: $(R16_WORK)/r16_1_patch.odb
r16-patch-check: $(R16_EQUIV_PASS)

# A patch with one NAND gate of the map placed on a free NOR spare, which
# has the same pins, must fail the patch check.
R16_BAD := $(R16_DIR)/patch_bad

.PHONY: r16-patch-fault
r16-patch-fault: $(R16_WORK)/map.tcl
	rm -rf $(R16_BAD)
	mkdir -p $(R16_BAD)
	$(PYTHON) scripts/eco_bad_map.py $(R16_WORK)/map.json $(R15_DEF) --out $(R16_BAD)/map.tcl
	START_DB=$(R16_START_DB) MAP_TCL=$(R16_BAD)/map.tcl OUT_DIR=$(R16_BAD) $(R16_ENV) \
	    $(LAYOUT_TCL) flow/eco2_patch.tcl > $(R16_BAD)/patch.log 2>&1 || { tail -20 $(R16_BAD)/patch.log; exit 1; }
	@if signoff run signoff/$(DESIGN)_r16.toml --only equiv -D layout=$(R16_BAD)/r16_1_patch.def \
	        --out $(R16_BAD)/equiv > $(R16_BAD)/equiv.log 2>&1 && grep -q '^PASS  equiv' $(R16_BAD)/equiv.log; then \
	    echo "the patch check passed a patch with a NAND gate on a NOR spare"; exit 1; \
	fi
	@grep -E '^(FAIL|ERROR)|fail ' $(R16_BAD)/equiv.log | head -5
	@echo "the patch check rejected the wrong spare"

# ------------------------------------------------------------
# Routing of the touched nets, all others held
# ------------------------------------------------------------

# A touched net that loses pins keeps its old wiring on Via3 and above,
# which holds those masks, and is joined anew below it through taps. A
# net that only gains pins keeps all its wiring and gains a branch from
# each new pin to a tap on its nearest Metal2 or Metal3 point, so that
# the old pins, a clock leaf's among them, keep their wires. Every other
# net is held as fixed wiring. Each trial that finds pins without access
# frees the allowed-layer nets beside them for the next; the trials stop
# once one routes.
R16_ROUTE := $(R16_WORK)/route

$(R16_WORK)/r16_1_held.def: $(R16_EQUIV_PASS) $(call content,scripts/eco_prune.py)
	$(PYTHON) scripts/eco_prune.py $(R15_DEF) $(R16_WORK)/r16_1_patch.def $(R16_WORK)/touched_pins.txt --held-only \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --taps $(R16_WORK)/taps.txt --branches $(R16_WORK)/branches.txt \
	    --out $@.tmp --report $(R16_WORK)/held.txt
	mv $@.tmp $@

$(R16_ROUTE)/eco2_2_route_scratch.def: $(R16_WORK)/r16_1_held.def $(call content,flow/eco2_route.tcl)
	rm -rf $(R16_ROUTE)
	mkdir -p $(R16_ROUTE)
	touch $(R16_ROUTE)/free_pins.txt
	for trial in 1 2 3 4 5 6 7 8; do \
	    PATCH_DEF=$(R16_WORK)/r16_1_held.def TOUCHED=$(R16_WORK)/touched.txt FREE_PINS=$(R16_ROUTE)/free_pins.txt \
	        TAPS=$(R16_WORK)/taps.txt BRANCHES=$(R16_WORK)/branches.txt \
	        OUT_DIR=$(R16_ROUTE) $(ECO2_ROUTE_ENV) \
	        $(LAYOUT_TCL) flow/eco2_route.tcl > $(R16_ROUTE)/route_$$trial.log 2>&1 && break; \
	    grep -q 'DRT-0073' $(R16_ROUTE)/route_$$trial.log || { tail -20 $(R16_ROUTE)/route_$$trial.log; exit 1; }; \
	    before=$$(wc -l < $(R16_ROUTE)/free_pins.txt); \
	    grep -o 'No access point for [^ ]*' $(R16_ROUTE)/route_$$trial.log | sed 's/.* for //' >> $(R16_ROUTE)/free_pins.txt; \
	    sort -u -o $(R16_ROUTE)/free_pins.txt $(R16_ROUTE)/free_pins.txt; \
	    echo "trial $$trial: $$(wc -l < $(R16_ROUTE)/free_pins.txt) pins without access"; \
	    test $$(wc -l < $(R16_ROUTE)/free_pins.txt) -gt $$before || { echo "no pin freed"; exit 1; }; \
	done
	test -s $@
	grep -h '^eco2_route:\|ANT-000[12]\|Total wire length on\|Total number of vias' $(R16_ROUTE)/route_*.log | tail -13
	$(PYTHON) scripts/eco_route_violations.py $(R16_ROUTE)/route_drc.rpt $(R16_ROUTE)/detached.txt 1000

# The routed nets in the patch's DEF, and the flow's last steps on it
R16_VARIANT := r16
R16_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R16_VARIANT)
R16_FINAL   := $(R16_DIR)/final
R16_DEF     := $(R16_FINAL)/$(DESIGN).def
R16_GDS     := $(R16_FINAL)/$(DESIGN).gds
R16_NETLIST := $(R16_FINAL)/$(DESIGN).v

R16_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(PROJECT_DIR)/$(R15_CONFIG) FLOW_VARIANT=$(R16_VARIANT) \
    SYNTH_NETLIST=$(PROJECT_DIR)/$(R16_SYNTH_NETLIST)

$(R16_RESULTS)/6_1_fill.odb: $(R16_ROUTE)/eco2_2_route_scratch.def $(call content,scripts/eco_splice.py flow/eco2_load.tcl)
	$(PYTHON) scripts/eco_splice.py $(R16_WORK)/r16_1_held.def $< $(R16_WORK)/touched.txt --whole $(R16_ROUTE)/freed.txt \
	    --branches $(R16_WORK)/branches.txt \
	    --out $(R16_WORK)/r16_3_spliced.def
	mkdir -p $(R16_RESULTS)
	SPLICED_DEF=$(R16_WORK)/r16_3_spliced.def OUT_DB=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(LAYOUT_TCL) flow/eco2_load.tcl > $(R16_WORK)/load.log 2>&1 || { tail -20 $(R16_WORK)/load.log; exit 1; }
	cp $(R15_RESULTS)/5_route.sdc $(R15_RESULTS)/6_1_fill.sdc $(R16_RESULTS)/

$(R16_RESULTS)/6_final.gds: $(R16_RESULTS)/6_1_fill.odb
	$(R16_LAYOUT) do-6_final.sdc do-6_report do-gds

$(R16_DEF) $(R16_GDS) $(R16_NETLIST): $(R16_RESULTS)/6_final.gds
	mkdir -p $(R16_FINAL)
	cp $(R16_RESULTS)/6_final.def $(R16_DEF)
	cp $(R16_RESULTS)/6_final.gds $(R16_GDS)
	cp $(R16_RESULTS)/6_final.v $(R16_NETLIST)
	cp $(R16_RESULTS)/6_final.sdc $(R16_FINAL)/$(DESIGN).sdc
	cp $(R16_RESULTS)/6_final.spef $(R16_FINAL)/$(DESIGN).spef

.PHONY: r16-route r16
r16-route: $(R16_RESULTS)/6_1_fill.odb
r16: $(R16_DEF) $(R16_GDS) $(R16_NETLIST)

# ------------------------------------------------------------
# Spares after the fix
# ------------------------------------------------------------

# The used spares are wired in, and the others keep their ties and open
# outputs, as release 1.5 placed them.
R16_USED := $(R16_WORK)/used_spares.txt

$(R16_USED): $(R16_WORK)/map.tcl
	$(PYTHON) -c 'import json, sys; [print(item["spare"]) for item in json.load(open(sys.argv[1]))["connections"]]' \
	    $(R16_WORK)/map.json | sort > $@

.PHONY: check-spares-r16
check-spares-r16: $(R16_DEF) $(R16_USED)
	$(SPARE_CHECK) $(R16_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/spares_1_3.txt $(R16_USED)

# ------------------------------------------------------------
# Changed masks
# ------------------------------------------------------------

# Nets whose wiring changed on each layer against release 1.5's DEF, for
# the run record; the frozen check holds the layers that must not change.
.PHONY: r16-masks
r16-masks: $(R16_DEF)
	$(PYTHON) scripts/layer_changes.py $(R15_DEF) $(R16_DEF)

# ------------------------------------------------------------
# Picture of the changed region
# ------------------------------------------------------------

# The used spares in yellow, the other spares in red and the rerouted
# nets highlighted
R16_PNG     ?= runs/eco_region_1_6.png
R16_DIE_PNG ?= runs/eco_die_1_6.png

.PHONY: r16-picture
r16-picture: $(R16_DEF) $(R16_USED)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(R16_DEF) ECO_PNG=$(R16_PNG) ECO_THUMBNAIL_PNG=$(R16_DIE_PNG) \
	    NEW_CELLS="$$(cat $(R16_USED))" NEW_NETS=$(R16_WORK)/touched.txt \
	    $(KIT_ENV) openroad -gui -exit -no_splash -no_init scripts/eco_picture.tcl

# ------------------------------------------------------------
# The new bench against release 1.5's RTL
# ------------------------------------------------------------

# Release 1.6's bench on release 1.2's RTL, the RTL of release 1.5, must
# fail: test=overflow among the runs, with OVERFLOW read as 0 where it
# must be set.
R16_ON_R15 := $(R16_DIR)/bench_on_r15

.PHONY: r16-bench-on-r15
r16-bench-on-r15: $(R16_DESIGN)
	rm -rf $(R16_ON_R15)
	mkdir -p $(R16_ON_R15)/src/tools
	cp -r design.json rtl tb model $(R16_ON_R15)/src/
	cp tools/run_bench.sh $(R16_ON_R15)/src/tools/
	for patch in $(ECO2_PATCHES) eco/$(R16)/bench.patch; do patch -p1 -s -d $(R16_ON_R15)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R16_ON_R15)/src
	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R16_ON_R15)/src/design.json"' \
	    '[limits]' 'size_ratio = 0.75' '[[macro]]' 'name = "RM_IHPSG13_1P_256x32_c2_bm_bist"' \
	    '[[macro]]' 'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"' > $(R16_ON_R15)/bench_on_r15.toml
	-signoff run $(R16_ON_R15)/bench_on_r15.toml --only bench --out $(R16_ON_R15)/signoff > $(R16_ON_R15)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  bench' $(R16_ON_R15)/signoff.log
	@grep -q '^FAIL  bench' $(R16_ON_R15)/signoff.log || { echo "release 1.6's bench passed release 1.5's RTL"; exit 1; }
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    failed = [item["name"] for item in items if item["status"] == "fail"]; print("failed runs:", ", ".join(failed)); \
	    sys.exit(0 if "run/test=overflow" in failed else 1)' $(R16_ON_R15)/signoff/report.json
	@grep -c 'OVERFLOW expected 1\|expected c0000' $(R16_ON_R15)/signoff/bench/run.test=overflow.log \
	    | xargs -I{} echo "test=overflow: {} OVERFLOW errors"
	@echo "release 1.6's bench rejects release 1.5's RTL"

# ------------------------------------------------------------
# The patch's own paths
# ------------------------------------------------------------

# Worst setup and hold path through the used spares in each mode at the
# slow and fast corners, on the hand-off extraction of each corner
R16_PATHS := $(R16_DIR)/patch_paths

.PHONY: r16-patch-paths
r16-patch-paths: $(R16_DEF) $(R16_USED) $(R16_DIR)/handoff/$(DESIGN)_slow.spef
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    mkdir -p $(R16_PATHS)/$${mode}_$$corner; \
	    DEF=$(R16_DEF) SPEF=$(R16_DIR)/handoff/$(DESIGN)_$$corner.spef SDC=constraints/$$mode.sdc MODE=$$mode \
	        CORNER=$$corner OUT_DIR=$(R16_PATHS)/$${mode}_$$corner CELLS=$(R16_USED) $(KIT_ENV) \
	        $(OPENROAD) scripts/patch_paths.tcl > $(R16_PATHS)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^patch\|rror' $(R16_PATHS)/$${mode}_$$corner.log; \
	done; done; \
	exit $$status
