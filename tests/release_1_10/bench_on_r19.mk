# ============================================================
# bench_on_r19.mk  Release 1.10's bench on release 1.9's RTL
# ============================================================

# Release 1.10's bench patch on release 1.9's sources. Every new case
# must fail there, each with its own line in its run's log.
R110_ON_R19 := $(R110_DIR)/bench_on_r19

# Run, case and the start of the line that rejects release 1.9
R110_R19_EXPECTED := \
    "test=vote|own AR of replica 0 held|vote: replica 0 flagged on W with its own AR held: fatal error" \
    "test=vote|own AR of replica 1 held|vote: replica 1 flagged on W with its own AR held: fatal error" \
    "test=vote|own AR of replica 2 held|vote: replica 2 flagged on W with its own AR held: fatal error" \
    "test=vote|traffic with one faulty replica|vote: traffic with one faulty replica: fatal error in"

.PHONY: r110-bench-on-r19
r110-bench-on-r19: $(R19_DESIGN)
	rm -rf $(R110_ON_R19)
	mkdir -p $(R110_ON_R19)/src/tools
	cp -r design.json rtl tb model $(R110_ON_R19)/src/
	cp tools/run_bench.sh $(R110_ON_R19)/src/tools/
	for patch in $(R19_PATCHES) eco/$(R110)/bench.patch; do patch -p1 -s -d $(R110_ON_R19)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R110_ON_R19)/src
	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R110_ON_R19)/src/design.json"' \
	    '[limits]' 'size_ratio = 0.75' '[[macro]]' 'name = "RM_IHPSG13_1P_256x32_c2_bm_bist"' \
	    '[[macro]]' 'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"' > $(R110_ON_R19)/bench_on_r19.toml
	-signoff run $(R110_ON_R19)/bench_on_r19.toml --only bench --out $(R110_ON_R19)/signoff > $(R110_ON_R19)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  bench' $(R110_ON_R19)/signoff.log
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    print("failed runs:", ", ".join(item["name"] for item in items if item["status"] == "fail"))' \
	    $(R110_ON_R19)/signoff/report.json
	@missing=0; \
	for expected in $(R110_R19_EXPECTED); do \
	    run=$${expected%%|*}; rest=$${expected#*|}; test=$${rest%%|*}; text=$${rest#*|}; \
	    line=$$(grep -F -m1 -- "$$text" $(R110_ON_R19)/signoff/bench/run.$$run.log); \
	    if [ -n "$$line" ]; then echo "rejected  $$run  $$test: $${line#*ERROR }"; \
	    else echo "MISSING   $$run  $$test: no line '$$text'"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "release 1.10's bench passed a fault of release 1.9"; exit 1; }
	@echo "release 1.10's bench rejects release 1.9's RTL in every new case"
