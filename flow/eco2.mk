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
