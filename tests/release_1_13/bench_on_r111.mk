# ============================================================
# bench_on_r111.mk  Release 1.13's bench on release 1.11's RTL
# ============================================================

# Release 1.13 replaces release 1.11 as the 160 MHz grade. Its bench runs
# on release 1.11's RTL (release 1.10's) with clk_core at 6.25 ns, where
# the four completion record slots let single-beat writes fall short of
# one a memory cycle. Every phase of the sustained single-beat stream must
# reject that RTL with its own line. Release 1.10 reads another ID, so
# test=csr fails as well, and so do the other runs that read the ID.
R113_ON_R111 := $(R113_DIR)/bench_on_r111

# Run, case and the start of the line that rejects release 1.11
R113_R111_EXPECTED := \
    "test=single_stream|sustained, 1 ID, B after 1|sustained single-beat writes on 1 ID, B 1 memory cycle after W: fewer than one write a memory cycle" \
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
# RTL and release 1.13's bench and design file byte for byte before
# clk_core is set to the grade's period.
.PHONY: r113-bench-on-r111
r113-bench-on-r111: $(R110_DESIGN) $(R113_DESIGN)
	rm -rf $(R113_ON_R111)
	mkdir -p $(R113_ON_R111)/src/tools
	cp -r design.json rtl tb model $(R113_ON_R111)/src/
	cp tools/run_bench.sh $(R113_ON_R111)/src/tools/
	for patch in $(R110_PATCHES) eco/$(R113)/bench.patch; do \
	    patch -p1 -s -d $(R113_ON_R111)/src < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(R113_ON_R111)/src

	diff -r $(R110_SRC)/rtl $(R113_ON_R111)/src/rtl
	diff -r $(R113_SRC)/tb $(R113_ON_R111)/src/tb
	diff -r $(R113_SRC)/model $(R113_ON_R111)/src/model
	sed 's|$(R113_SRC)/|$(R113_ON_R111)/src/|' $(R113_DESIGN) | cmp - $(R113_ON_R111)/src/design.json
	$(PYTHON) -c 'import json, sys; files = [json.load(open(path))["files"] for path in sys.argv[1:]]; \
	    sys.exit(files[0] != [name.replace("$(R110_SRC)/", "$(R113_ON_R111)/src/") for name in files[1]])' \
	    $(R113_ON_R111)/src/design.json $(R110_DESIGN)

	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clocks = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(clocks) == 1; \
	    clocks[0].update(period_ns=$(R111_CORE_PERIOD), target_ns=$(R111_CORE_PERIOD)); \
	    d["flow"]["config"] = "$(R111_CONFIG)"; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(R113_ON_R111)/src/design.json
	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R113_ON_R111)/src/design.json"' \
	    '[limits]' 'size_ratio = 0.75' $(foreach macro,$(BASE_SRAMS),'[[macro]]' 'name = "$(macro)"') \
	    > $(R113_ON_R111)/bench_on_r111.toml
	-signoff run $(R113_ON_R111)/bench_on_r111.toml --only bench --out $(R113_ON_R111)/signoff > $(R113_ON_R111)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  bench' $(R113_ON_R111)/signoff.log
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    print("failed runs:", ", ".join(item["name"] for item in items if item["status"] == "fail"))' \
	    $(R113_ON_R111)/signoff/report.json
	@grep -q -- '+period_ns=$(R111_CORE_PERIOD)$$' $(R113_ON_R111)/signoff/bench/run.test=single_stream.log.cmd \
	    || { echo "the bench did not run with clk_core at $(R111_CORE_PERIOD) ns"; exit 1; }
	@missing=0; \
	for expected in $(R113_R111_EXPECTED); do \
	    run=$${expected%%|*}; rest=$${expected#*|}; test=$${rest%%|*}; text=$${rest#*|}; \
	    line=$$(grep -F -m1 -- "$$text" $(R113_ON_R111)/signoff/bench/run.$$run.log); \
	    if [ -n "$$line" ]; then echo "rejected  $$run  $$test: $${line#*ERROR }"; \
	    else echo "MISSING   $$run  $$test: no line '$$text'"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "release 1.13's bench passed a fault of release 1.11"; exit 1; }
	@echo "release 1.13's bench rejects release 1.11's RTL in every listed case"
