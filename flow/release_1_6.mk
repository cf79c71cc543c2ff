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
