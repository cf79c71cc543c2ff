# ============================================================
# bench_on_r112.mk  Release 1.15's bench on release 1.12's RTL
# ============================================================

# Release 1.15 replaces release 1.12 as the 512-word grade. Its bench
# runs on release 1.12's RTL with clk_core at 7.142 ns. There the four
# completion record slots keep up with the stream's first phase, and fall
# behind for good once the memory's B delay steps from one cycle to two,
# so every later phase must reject that RTL with its own line. Release
# 1.12 reads another ID, so test=csr fails as well. The two runs are the
# four-state ones of tools/run_bench.sh: on this stimulus the sign-off's
# own two-state simulator does not bring release 1.12's fetch to that
# state at 7.142 ns.
R115_ON_R112 := $(R115_DIR)/bench_on_r112

# Run, case and the start of the line that rejects release 1.12
R115_R112_EXPECTED := \
    "test=single_stream|sustained, 1 ID, B after 2|sustained single-beat writes on 1 ID, B 2 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 1 ID, B after 12|sustained single-beat writes on 1 ID, B 12 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 4 IDs, B after 1|sustained single-beat writes on 4 IDs, B 1 memory cycle after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 4 IDs, B after 2|sustained single-beat writes on 4 IDs, B 2 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 4 IDs, B after 12|sustained single-beat writes on 4 IDs, B 12 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 16 IDs, B after 1|sustained single-beat writes on 16 IDs, B 1 memory cycle after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 16 IDs, B after 2|sustained single-beat writes on 16 IDs, B 2 memory cycles after W: fewer than one write a memory cycle" \
    "test=single_stream|sustained, 16 IDs, B after 12|sustained single-beat writes on 16 IDs, B 12 memory cycles after W: fewer than one write a memory cycle" \
    "test=csr|ID|csr: ID: register 000 reads 5d0b0116, expected 5d0b0117"

# Release 1.12's patches go first and release 1.15's bench patch after
# them, without its design patch. The copy must then match release 1.12's
# RTL and release 1.15's bench and design file byte for byte.
.PHONY: r115-bench-on-r112
r115-bench-on-r112: $(R112_DESIGN) $(R115_DESIGN)
	rm -rf $(R115_ON_R112)
	mkdir -p $(R115_ON_R112)/src/tools
	cp -r design.json rtl tb model $(R115_ON_R112)/src/
	cp tools/run_bench.sh $(R115_ON_R112)/src/tools/
	for patch in $(R112_PATCHES) eco/$(R115)/bench.patch; do \
	    patch -p1 -s -d $(R115_ON_R112)/src < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(R115_ON_R112)/src

	diff -r $(R112_SRC)/rtl $(R115_ON_R112)/src/rtl
	diff -r $(R115_SRC)/tb $(R115_ON_R112)/src/tb
	diff -r $(R115_SRC)/model $(R115_ON_R112)/src/model
	sed 's|$(R115_SRC)/|$(R115_ON_R112)/src/|' $(R115_DESIGN) | cmp - $(R115_ON_R112)/src/design.json
	$(PYTHON) -c 'import json, sys; files = [json.load(open(path))["files"] for path in sys.argv[1:]]; \
	    sys.exit(files[0] != [name.replace("$(R112_SRC)/", "$(R115_ON_R112)/src/") for name in files[1]])' \
	    $(R115_ON_R112)/src/design.json $(R112_DESIGN)

	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R115_ON_R112)/src/design.json"' \
	    > $(R115_ON_R112)/bench.toml
	-DESIGN_JSON=$(R115_ON_R112)/src/design.json SIGNOFF_CONFIG=$(R115_ON_R112)/bench.toml \
	    bash tools/run_bench.sh $(R115_ON_R112)/runs '^\+test=(single_stream|csr)$$' > $(R115_ON_R112)/runs.log 2>&1
	cat $(R115_ON_R112)/runs.log
	@missing=0; \
	for expected in $(R115_R112_EXPECTED); do \
	    run=$${expected%%|*}; rest=$${expected#*|}; test=$${rest%%|*}; text=$${rest#*|}; \
	    line=$$(grep -F -m1 -- "$$text" $(R115_ON_R112)/runs/$$run.log); \
	    if [ -n "$$line" ]; then echo "rejected  $$run  $$test: $${line#*ERROR }"; \
	    else echo "MISSING   $$run  $$test: no line '$$text'"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "release 1.15's bench passed a fault of release 1.12"; exit 1; }
	@echo "release 1.15's bench rejects release 1.12's RTL in every listed case"
