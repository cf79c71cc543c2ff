# ============================================================
# bench_on_r14.mk  Release 1.11's bench on release 1.4's RTL
# ============================================================

# Release 1.11 replaces release 1.4 as the 160 MHz grade. Its bench, which
# is release 1.10's, runs on release 1.4's RTL (release 1.2's) with
# clk_core at 6.25 ns, and every case of the mends that release 1.2 lacks
# must reject that RTL with its own line. Release 1.2 reads another ID and
# lacks OVERFLOW and the stale-word fix, so other runs fail as well.
#
# The read behind 1,100 writes is left out because it passes here. Release
# 1.2 compares the request counts modulo 1,024, and only the reads behind
# 600, 700 and 1,000 writes see a gap below half of that. The own-AR cases
# of release 1.10 pass too, since release 1.2 has no AR wait in the vote.
R111_ON_R14 := $(BUILD)/r111/bench_on_r14

# Run, case and the start of the line that rejects release 1.4
R111_R14_EXPECTED := \
    "test=vote|silent or late AW|vote: replica 0 silent on AW: the write of replicas 1 and 2 got no B" \
    "test=vote|silent or late AW|vote: replica 0 2 cycles late on AW: replica 0 not flagged" \
    "test=vote|silent or late AW|vote: replica 0 3 cycles late on AW: replica 0 not flagged" \
    "test=vote|silent or late AW|vote: replica 0 99 cycles late on AW: replica 0 not flagged" \
    "test=backpressure|partial write, RREADY low|backpressure: partial writes with RREADY low: a WSTRB 0x0F write" \
    "test=backpressure|read, BREADY low|backpressure: read with BREADY low behind 140 writes: the read returned no R" \
    "test=backpressure|waiting read|read waiting for read buffer room while 600 writes complete: the 8-beat read was never issued" \
    "test=backpressure|waiting read|read waiting for read buffer room while 700 writes complete: the 8-beat read was never issued" \
    "test=backpressure|waiting read|read waiting for read buffer room while 1000 writes complete: the 8-beat read was never issued" \
    "test=vote|AR one cycle late|vote: AR of replica 0 one cycle late: its port took the AR 2 cycles" \
    "test=vote|AR one cycle late|vote: AR of replica 0 one cycle late: replica 0 flagged" \
    "test=errors|fatal error without interrupt|errors: fatal read buffer control error, IRQ_ENABLE at reset: csr_irq still low" \
    "test=vote|silent or late read|vote: silent read replica 0: lock_resync_req[0] rose in cycle 6" \
    "test=vote|silent or late read|vote: read replica 0 2 cycles late: lock_resync_req[0] rose in cycle 6" \
    "test=vote|silent or late read|vote: read replica 0 3 cycles late: lock_resync_req[0] rose in cycle 6" \
    "test=backpressure|partial write, waiting read|backpressure: partial write behind a read waiting for read buffer room: a WSTRB 0x0F write got no B" \
    "test=vote|silent or late AR with a W beat|vote: replica 0 silent on an AR taken with a W beat: lock_resync_req[0] rose in cycle 6" \
    "test=vote|silent or late AR with a W beat|vote: replica 0 2 cycles late on an AR taken with a W beat: lock_resync_req[0] rose in cycle 6" \
    "test=vote|silent or late AR with a W beat|vote: replica 0 3 cycles late on an AR taken with a W beat: lock_resync_req[0] rose in cycle 6"

# Release 1.10's bench patches go first and release 1.2's RTL patches
# after them. The copy must then match release 1.2's RTL and release
# 1.10's bench and design file byte for byte before clk_core is set to
# the grade's period.
.PHONY: r111-bench-on-r14
r111-bench-on-r14: $(ECO2_DESIGN) $(R110_DESIGN)
	rm -rf $(R111_ON_R14)
	mkdir -p $(R111_ON_R14)/src/tools
	cp -r design.json rtl tb model $(R111_ON_R14)/src/
	cp tools/run_bench.sh $(R111_ON_R14)/src/tools/
	for patch in $(filter %/bench.patch,$(R110_PATCHES)) $(ECO2_RTL_PATCHES); do \
	    patch -p1 -s -d $(R111_ON_R14)/src < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(R111_ON_R14)/src

	diff -r $(ECO2_SRC)/rtl $(R111_ON_R14)/src/rtl
	diff -r $(R110_SRC)/tb $(R111_ON_R14)/src/tb
	diff -r $(R110_SRC)/model $(R111_ON_R14)/src/model
	sed 's|$(R110_SRC)/|$(R111_ON_R14)/src/|' $(R110_DESIGN) | cmp - $(R111_ON_R14)/src/design.json
	$(PYTHON) -c 'import json, sys; files = [json.load(open(path))["files"] for path in sys.argv[1:]]; \
	    sys.exit(files[0] != [name.replace("$(ECO2_SRC)/", "$(R111_ON_R14)/src/") for name in files[1]])' \
	    $(R111_ON_R14)/src/design.json $(ECO2_DESIGN)

	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clocks = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(clocks) == 1; \
	    clocks[0].update(period_ns=$(R14_CORE_PERIOD), target_ns=$(R14_CORE_PERIOD)); \
	    d["flow"]["config"] = "$(R14_CONFIG)"; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(R111_ON_R14)/src/design.json
	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R111_ON_R14)/src/design.json"' \
	    '[limits]' 'size_ratio = 0.75' $(foreach macro,$(BASE_SRAMS),'[[macro]]' 'name = "$(macro)"') \
	    > $(R111_ON_R14)/bench_on_r14.toml
	-signoff run $(R111_ON_R14)/bench_on_r14.toml --only bench --out $(R111_ON_R14)/signoff > $(R111_ON_R14)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  bench' $(R111_ON_R14)/signoff.log
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    print("failed runs:", ", ".join(item["name"] for item in items if item["status"] == "fail"))' \
	    $(R111_ON_R14)/signoff/report.json
	@grep -q -- '+period_ns=$(R14_CORE_PERIOD)$$' $(R111_ON_R14)/signoff/bench/run.test=workload.log.cmd \
	    || { echo "the bench did not run with clk_core at $(R14_CORE_PERIOD) ns"; exit 1; }
	@missing=0; \
	for expected in $(R111_R14_EXPECTED); do \
	    run=$${expected%%|*}; rest=$${expected#*|}; test=$${rest%%|*}; text=$${rest#*|}; \
	    line=$$(grep -F -m1 -- "$$text" $(R111_ON_R14)/signoff/bench/run.$$run.log); \
	    if [ -n "$$line" ]; then echo "rejected  $$run  $$test: $${line#*ERROR }"; \
	    else echo "MISSING   $$run  $$test: no line '$$text'"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "release 1.11's bench passed a fault of release 1.4"; exit 1; }

	THREADS=$(THREADS) bash tools/run_crossing_race.sh $(R111_ON_R14)/race_unforced $(R111_ON_R14)/src/design.json +unforced \
	    > $(R111_ON_R14)/race_unforced.txt || { cat $(R111_ON_R14)/race_unforced.txt; echo "the race control failed"; exit 1; }
	@if THREADS=$(THREADS) bash tools/run_crossing_race.sh $(R111_ON_R14)/race $(R111_ON_R14)/src/design.json \
	        > $(R111_ON_R14)/race.txt; then \
	    echo "the crossing race passed release 1.4's request FIFO"; exit 1; fi
	@line=$$(grep -m1 'presented before\|matches no request pushed whole' $(R111_ON_R14)/race/run.log); \
	test -n "$$line" || { echo "the crossing race failed without a request that was not pushed whole"; exit 1; }; \
	echo "rejected  crossing race  request pushed at a core reset: $${line#*ERROR }"
	@echo "release 1.11's bench rejects release 1.4's RTL in every listed case"
