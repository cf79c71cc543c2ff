# ============================================================
# bench_on_r110.mk  Release 1.14's bench on release 1.10's RTL
# ============================================================

# Release 1.14 replaces release 1.10 as the 140 MHz grade. Its bench,
# which is release 1.13's, runs on release 1.10's RTL with clk_core at
# 7.142 ns. There the four completion record slots keep up with the
# stream's first phase, and fall behind for good once the memory's B
# delay steps from one cycle to two, so every later phase must reject
# that RTL with its own line. Release 1.10 reads another ID, so test=csr
# fails as well. The two runs are the four-state ones of
# tools/run_bench.sh: on this stimulus the sign-off's own two-state
# simulator does not bring release 1.10's fetch to that state at 7.142 ns.
R114_ON_R110 := $(R114_DIR)/bench_on_r110

# Run, case and the start of the line that rejects release 1.10
R114_R110_EXPECTED := \
    "test=single_stream|sustained, 1 ID, B after 2|sustained single-beat writes on 1 ID, B 2 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 1 ID, B after 12|sustained single-beat writes on 1 ID, B 12 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 4 IDs, B after 1|sustained single-beat writes on 4 IDs, B 1 memory cycle after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 4 IDs, B after 2|sustained single-beat writes on 4 IDs, B 2 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 4 IDs, B after 12|sustained single-beat writes on 4 IDs, B 12 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 16 IDs, B after 1|sustained single-beat writes on 16 IDs, B 1 memory cycle after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 16 IDs, B after 2|sustained single-beat writes on 16 IDs, B 2 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 16 IDs, B after 12|sustained single-beat writes on 16 IDs, B 12 memory cycles after W: fewer than one write a memory cycle" \
    "test=csr|ID|csr: ID: register 000 reads 5d0b0106, expected 5d0b0107"

# Release 1.10's patches go first and release 1.13's bench patch after
# them, without its design patch. The copy must then match release 1.10's
# RTL and release 1.13's bench and design file byte for byte.
.PHONY: r114-bench-on-r110
r114-bench-on-r110: $(R110_DESIGN) $(R113_DESIGN)
	rm -rf $(R114_ON_R110)
	mkdir -p $(R114_ON_R110)/src/tools
	cp -r design.json rtl tb model $(R114_ON_R110)/src/
	cp tools/run_bench.sh $(R114_ON_R110)/src/tools/
	for patch in $(R110_PATCHES) eco/$(R113)/bench.patch; do \
	    patch -p1 -s -d $(R114_ON_R110)/src < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(R114_ON_R110)/src

	diff -r $(R110_SRC)/rtl $(R114_ON_R110)/src/rtl
	diff -r $(R113_SRC)/tb $(R114_ON_R110)/src/tb
	diff -r $(R113_SRC)/model $(R114_ON_R110)/src/model
	sed 's|$(R113_SRC)/|$(R114_ON_R110)/src/|' $(R113_DESIGN) | cmp - $(R114_ON_R110)/src/design.json
	$(PYTHON) -c 'import json, sys; files = [json.load(open(path))["files"] for path in sys.argv[1:]]; \
	    sys.exit(files[0] != [name.replace("$(R110_SRC)/", "$(R114_ON_R110)/src/") for name in files[1]])' \
	    $(R114_ON_R110)/src/design.json $(R110_DESIGN)

	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R114_ON_R110)/src/design.json"' \
	    > $(R114_ON_R110)/bench.toml
	-DESIGN_JSON=$(R114_ON_R110)/src/design.json SIGNOFF_CONFIG=$(R114_ON_R110)/bench.toml \
	    bash tools/run_bench.sh $(R114_ON_R110)/runs '^\+test=(single_stream|csr)$$' > $(R114_ON_R110)/runs.log 2>&1
	cat $(R114_ON_R110)/runs.log
	@missing=0; \
	for expected in $(R114_R110_EXPECTED); do \
	    run=$${expected%%|*}; rest=$${expected#*|}; test=$${rest%%|*}; text=$${rest#*|}; \
	    line=$$(grep -F -m1 -- "$$text" $(R114_ON_R110)/runs/$$run.log); \
	    if [ -n "$$line" ]; then echo "rejected  $$run  $$test: $${line#*ERROR }"; \
	    else echo "MISSING   $$run  $$test: no line '$$text'"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "release 1.14's bench passed a fault of release 1.10"; exit 1; }
	@echo "release 1.14's bench rejects release 1.10's RTL in every listed case"
