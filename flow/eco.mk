# ============================================================
# eco.mk  Release 1.1 as a functional ECO on release 1.0
# ============================================================

# Release 1.0's sources and scripts stay as they are, so that the flow
# rebuilds its database. The RTL and bench changes of release 1.1 are
# patches under eco/, applied to a copy of the sources.
ECO         := release_1_1
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_WORK    := $(ECO_DIR)/work
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_PATCH := eco/$(ECO)/design.patch
ECO_COPY    := design.json rtl tb model tools/run_bench.sh
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_START   := eco/$(ECO)/start.sha256

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_FINAL   := $(ECO_DIR)/final
ECO_DEF     := $(ECO_FINAL)/$(DESIGN).def
ECO_GDS     := $(ECO_FINAL)/$(DESIGN).gds
ECO_NETLIST := $(ECO_FINAL)/$(DESIGN).v

ECO_ENV = PROJECT_DIR=$(PROJECT_DIR) $(KIT_ENV) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# ------------------------------------------------------------
# Sources of release 1.1
# ------------------------------------------------------------

# The copy's design.json names its files from the project's root, as the
# sign-off configuration reads them.
$(ECO_DESIGN): $(call content,$(ECO_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tools
	cp -r design.json rtl tb model $(ECO_SRC)/
	cp tools/run_bench.sh $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)

.PHONY: eco-src eco-synth
eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------
# Start: release 1.0's routed database
# ------------------------------------------------------------

# The flow rebuilds release 1.0 from its own sources; its database, DEF
# and netlist must be the released ones, byte for byte.
$(ECO_DIR)/start.ok: $(FINAL_DEF) $(FINAL_NETLIST) $(call content,$(ECO_START))
	mkdir -p $(ECO_DIR)
	sha256sum --check $(ECO_START)
	touch $@

# A DEF with one added blank must fail the start check.
.PHONY: eco-start-fault
eco-start-fault: $(FINAL_DEF)
	mkdir -p $(ECO_DIR)/start_bad
	sed '$$s/$$/ /' $(FINAL_DEF) > $(ECO_DIR)/start_bad/$(DESIGN).def
	sed 's|$(FINAL_DEF)|$(ECO_DIR)/start_bad/$(DESIGN).def|' $(ECO_START) > $(ECO_DIR)/start_bad/start.sha256
	@if sha256sum --check $(ECO_DIR)/start_bad/start.sha256; then \
	    echo "the start check passed a changed DEF"; exit 1; \
	fi
	@echo "the start check rejected the changed DEF"

# ------------------------------------------------------------
# Patch
# ------------------------------------------------------------

ECO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Cones that differ between the released netlist and the new one
$(ECO_WORK)/cones.tcl: $(ECO_DIR)/start.ok $(ECO_SYNTH_NETLIST) $(call content,scripts/eco_cones.py)
	mkdir -p $(ECO_WORK)
	$(PYTHON) scripts/eco_cones.py $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_LIBS) \
	    --out $(ECO_WORK)/cones.json > $(ECO_WORK)/cones.log || { cat $(ECO_WORK)/cones.log; exit 1; }
	cat $(ECO_WORK)/cones.log

# New gates, registers, clock leaf, scan links and spares, placed
$(ECO_WORK)/eco_1_patch.odb: $(ECO_WORK)/cones.tcl $(call content,flow/eco_patch.tcl flow/eco_spares.tcl flow/eco_spares.txt)
	START_DB=$(RESULTS)/6_final.odb PATCH_TCL=$(ECO_WORK)/cones.tcl OUT_DIR=$(ECO_WORK) $(ECO_ENV) \
	    $(LAYOUT_TCL) flow/eco_patch.tcl > $(ECO_WORK)/patch.log 2>&1 || { tail -20 $(ECO_WORK)/patch.log; exit 1; }
	grep -E '^eco_(patch|spares):' $(ECO_WORK)/patch.log | grep -v 'removed _'

# The placed patch must equal the new synthesized netlist before anything
# is routed: the sign-off command's equiv check, on the patch's DEF.
ECO_EQUIV_PASS := $(ECO_DIR)/patch_equiv/pass

$(ECO_EQUIV_PASS): $(ECO_WORK)/eco_1_patch.odb $(ECO_SYNTH_NETLIST)
	signoff run signoff/$(DESIGN)_eco.toml --only equiv -D layout=$(ECO_WORK)/eco_1_patch.def \
	    --out $(ECO_DIR)/patch_equiv | tee $(ECO_DIR)/patch_equiv.log
	grep -q '^PASS  equiv' $(ECO_DIR)/patch_equiv.log
	touch $@

.PHONY: eco-patch eco-patch-check
eco-patch: $(ECO_WORK)/eco_1_patch.odb
eco-patch-check: $(ECO_EQUIV_PASS)

# ------------------------------------------------------------
# Repair, routing and fill
# ------------------------------------------------------------

$(ECO_WORK)/eco_2_grt.odb: $(ECO_WORK)/eco_1_patch.odb $(ECO_EQUIV_PASS) $(call content,flow/eco_repair.tcl $(SDC_FILES))
	PATCH_DB=$(ECO_WORK)/eco_1_patch.odb PATCH_REPORT=$(ECO_WORK)/patch.txt OUT_DIR=$(ECO_WORK) \
	    SDC=$(FLOW_SDC) HOLD_MARGIN=0.1 $(ECO_ENV) \
	    $(LAYOUT_TCL) flow/eco_repair.tcl > $(ECO_WORK)/repair.log 2>&1 || { tail -20 $(ECO_WORK)/repair.log; exit 1; }
	grep -E '^(eco_repair|worst slack|tns)' $(ECO_WORK)/repair.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/eco_2_grt.odb $(call content,flow/eco_route.tcl)
	GRT_DB=$(ECO_WORK)/eco_2_grt.odb OUT_DIR=$(ECO_WORK) $(ECO_ENV) \
	    $(LAYOUT_TCL) flow/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_WORK)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/

# The flow's last steps: final database, DEF, netlist, extraction, GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(LAYOUT) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

$(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST): $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/$(DESIGN).sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/$(DESIGN).spef

.PHONY: eco
eco: $(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST)

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# Every cluster of the mix in flow/eco_spares.txt, placed, with its inputs
# on its own ties and its outputs open
SPARE_CHECK = $(PYTHON) scripts/check_spares.py

.PHONY: check-spares check-spares-fault
check-spares: $(ECO_DEF)
	$(SPARE_CHECK) $(ECO_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/eco_spares.txt

SPARE_FAULT_CASE := tests/cases/spares_bad

check-spares-fault: $(ECO_DEF)
	mkdir -p $(ECO_DIR)/spares_bad
	DEF=$(ECO_DEF) BAD_DEF=$(ECO_DIR)/spares_bad/$(DESIGN).def $(KIT_ENV) \
	    openroad -exit -no_splash -no_init $(SPARE_FAULT_CASE)/plant.tcl > $(ECO_DIR)/spares_bad/plant.log 2>&1 \
	    || { tail $(ECO_DIR)/spares_bad/plant.log; exit 1; }
	@if $(SPARE_CHECK) $(ECO_DIR)/spares_bad/$(DESIGN).def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/eco_spares.txt \
	        > $(ECO_DIR)/spares_bad/check.log 2>&1; then \
	    echo "check_spares.py passed a layout with planted spare faults"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_DIR)/spares_bad/check.log
	@while read -r key; do \
	    grep -q "^FAIL $$key:" $(ECO_DIR)/spares_bad/check.log || { echo "planted fault '$$key' not found"; exit 1; }; \
	done < $(SPARE_FAULT_CASE)/expected.txt
	@echo "check_spares.py rejected every planted fault"

# ------------------------------------------------------------
# Picture of the changed region
# ------------------------------------------------------------

ECO_PNG       ?= runs/eco_region.png
ECO_DIE_PNG   ?= runs/eco_die.png
ECO_NEW_CELLS := eco_* u_csr.irq_status*7* u_csr.irq_enable*7* u_csr.w_bits*7* clk_cfg_*_21_buffer

.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DEF) NEW_CELLS="$(ECO_NEW_CELLS)" ECO_PNG=$(ECO_PNG) \
	    ECO_THUMBNAIL_PNG=$(ECO_DIE_PNG) $(KIT_ENV) openroad -gui -exit -no_splash -no_init scripts/eco_picture.tcl

# ------------------------------------------------------------
# Planted fault of the patch check
# ------------------------------------------------------------

# The copied NAND gate becomes a NOR gate, which has the same pins; the
# patch check must then fail.
ECO_BAD := $(ECO_DIR)/patch_bad

.PHONY: eco-patch-fault
eco-patch-fault: $(ECO_WORK)/cones.tcl
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	sed 's/master sg13g2_nand2_1 /master sg13g2_nor2_1 /' $(ECO_WORK)/cones.tcl > $(ECO_BAD)/cones.tcl
	! cmp -s $(ECO_WORK)/cones.tcl $(ECO_BAD)/cones.tcl
	START_DB=$(RESULTS)/6_final.odb PATCH_TCL=$(ECO_BAD)/cones.tcl OUT_DIR=$(ECO_BAD) $(ECO_ENV) \
	    $(LAYOUT_TCL) flow/eco_patch.tcl > $(ECO_BAD)/patch.log 2>&1 || { tail -20 $(ECO_BAD)/patch.log; exit 1; }
	@if signoff run signoff/$(DESIGN)_eco.toml --only equiv -D layout=$(ECO_BAD)/eco_1_patch.def \
	        --out $(ECO_BAD)/equiv > $(ECO_BAD)/equiv.log 2>&1 && grep -q '^PASS  equiv' $(ECO_BAD)/equiv.log; then \
	    echo "the patch check passed a patch with a NAND gate made a NOR gate"; exit 1; \
	fi
	@grep -E '^(FAIL|ERROR)|fail ' $(ECO_BAD)/equiv.log | head -5
	@echo "the patch check rejected the changed gate"
