# ============================================================
# release_1_9.mk  Release 1.9: the flow-control mends, laid out anew
# ============================================================

# Release 1.9 mends release 1.8's flow control, vote timing, fatal
# interrupt and request crossing, and is laid out anew in release 1.5's
# outline with release 1.5's layout settings. Its RTL and bench changes
# are patches under eco/release_1_9, applied after release 1.8's.
R19          := release_1_9
R19_DIR      := $(BUILD)/r19
R19_SRC      := $(R19_DIR)/src
R19_RTL_PATCHES := eco/release_1_1/design.patch eco/release_1_2/design.patch \
    eco/release_1_6/design.patch eco/release_1_8/design.patch eco/$(R19)/design.patch
R19_PATCHES  := $(sort $(wildcard eco/release_1_1/*.patch)) $(sort $(wildcard eco/release_1_2/*.patch)) \
    $(sort $(wildcard eco/release_1_6/*.patch)) $(sort $(wildcard eco/release_1_8/*.patch)) \
    $(sort $(wildcard eco/$(R19)/*.patch))
R19_DESIGN   := $(R19_SRC)/design.json

R19_SYNTH_DIR     := $(R19_DIR)/synth
R19_SYNTH_NETLIST := $(R19_SYNTH_DIR)/$(DESIGN).v
R19_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R19_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.9
# ------------------------------------------------------------

$(R19_DESIGN): $(call content,$(R19_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R19_SRC)
	mkdir -p $(R19_SRC)/tools
	cp -r design.json rtl tb model $(R19_SRC)/
	cp tools/run_bench.sh $(R19_SRC)/tools/
	for patch in $(R19_PATCHES); do patch -p1 -s -d $(R19_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R19_SRC)

.PHONY: r19-src r19-synth sim-r19
r19-src: $(R19_DESIGN)
r19-synth: $(R19_SYNTH_NETLIST)

sim-r19: $(R19_DESIGN)
	DESIGN_JSON=$(R19_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r19.toml bash tools/run_bench.sh build/sim_r19
