# ============================================================
# release_1_12.mk  Release 1.12: the 512-word buffer on 1.10
# ============================================================

# Release 1.12 is release 1.10's function with release 1.7's write buffer
# of 512 words on the kit's deeper macros. Its RTL and bench changes are
# patches under eco/release_1_12, applied after release 1.10's, which carry
# release 1.7's changes over onto the mended RTL and bench.
R112          := release_1_12
R112_DIR      := $(BUILD)/r112
R112_SRC      := $(R112_DIR)/src
R112_RTL_PATCHES := $(R110_RTL_PATCHES) eco/$(R112)/design.patch
R112_PATCHES  := $(R110_PATCHES) $(sort $(wildcard eco/$(R112)/*.patch))
R112_DESIGN   := $(R112_SRC)/design.json
R112_SRAMS    := $(R17_SRAMS)

R112_SYNTH_DIR     := $(R112_DIR)/synth
R112_SYNTH_NETLIST := $(R112_SYNTH_DIR)/$(DESIGN).v
R112_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R112_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------
# Sources of release 1.12
# ------------------------------------------------------------

$(R112_DESIGN): $(call content,$(R112_PATCHES) design.json tools/run_bench.sh \
        tb/bench_runs.txt \
        $(wildcard rtl/*.sv tb/*.sv model/*.sv) scripts/eco_design.py)
	rm -rf $(R112_SRC)
	mkdir -p $(R112_SRC)/tools
	cp -r design.json rtl tb model $(R112_SRC)/
	cp tools/run_bench.sh $(R112_SRC)/tools/
	for patch in $(R112_PATCHES); do patch -p1 -s -d $(R112_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R112_SRC)

.PHONY: r112-src r112-synth sim-r112
r112-src: $(R112_DESIGN)
r112-synth: $(R112_SYNTH_NETLIST)

sim-r112: $(R112_DESIGN)
	DESIGN_JSON=$(R112_DESIGN) SIGNOFF_CONFIG=signoff/$(DESIGN)_r112.toml bash tools/run_bench.sh build/sim_r112

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# Release 1.12's layout, its checks and its sign-off release entry are
# not written yet. They go here, with the variant, the outline and the
# start utilization of the deeper macros.
