# ============================================================
# bench_on_r18.mk  Release 1.9's bench on release 1.8's RTL
# ============================================================

# Release 1.9's bench patch on release 1.8's sources. Every new test must
# fail there, each with its own line in its run's log, and the crossing
# race must show a request that was not pushed whole while its control
# without forces passes.
R19_ON_R18 := $(R19_DIR)/bench_on_r18

# Run, test and the start of the line that rejects release 1.8
R19_R18_EXPECTED := \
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

.PHONY: r19-bench-on-r18
r19-bench-on-r18: $(R18_DESIGN)
	rm -rf $(R19_ON_R18)
	mkdir -p $(R19_ON_R18)/src/tools
	cp -r design.json rtl tb model $(R19_ON_R18)/src/
	cp tools/run_bench.sh $(R19_ON_R18)/src/tools/
	for patch in $(R18_PATCHES) eco/$(R19)/bench.patch; do patch -p1 -s -d $(R19_ON_R18)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R19_ON_R18)/src
	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R19_ON_R18)/src/design.json"' \
	    '[limits]' 'size_ratio = 0.75' '[[macro]]' 'name = "RM_IHPSG13_1P_256x32_c2_bm_bist"' \
	    '[[macro]]' 'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"' > $(R19_ON_R18)/bench_on_r18.toml
	-signoff run $(R19_ON_R18)/bench_on_r18.toml --only bench --out $(R19_ON_R18)/signoff > $(R19_ON_R18)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  bench' $(R19_ON_R18)/signoff.log
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    print("failed runs:", ", ".join(item["name"] for item in items if item["status"] == "fail"))' \
	    $(R19_ON_R18)/signoff/report.json
	@missing=0; \
	for expected in $(R19_R18_EXPECTED); do \
	    run=$${expected%%|*}; rest=$${expected#*|}; test=$${rest%%|*}; text=$${rest#*|}; \
	    line=$$(grep -F -m1 -- "$$text" $(R19_ON_R18)/signoff/bench/run.$$run.log); \
	    if [ -n "$$line" ]; then echo "rejected  $$run  $$test: $${line#*ERROR }"; \
	    else echo "MISSING   $$run  $$test: no line '$$text'"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "release 1.9's bench passed a fault of release 1.8"; exit 1; }
	THREADS=$(THREADS) bash tools/run_crossing_race.sh $(R19_ON_R18)/race_unforced $(R19_ON_R18)/src/design.json +unforced \
	    > $(R19_ON_R18)/race_unforced.txt || { cat $(R19_ON_R18)/race_unforced.txt; echo "the race control failed"; exit 1; }
	@if THREADS=$(THREADS) bash tools/run_crossing_race.sh $(R19_ON_R18)/race $(R19_ON_R18)/src/design.json \
	        > $(R19_ON_R18)/race.txt; then \
	    echo "the crossing race passed release 1.8's request FIFO"; exit 1; fi
	@line=$$(grep -m1 'presented before\|matches no request pushed whole' $(R19_ON_R18)/race/run.log); \
	test -n "$$line" || { echo "the crossing race failed without a request that was not pushed whole"; exit 1; }; \
	echo "rejected  crossing race  request pushed at a core reset: $${line#*ERROR }"
	@echo "release 1.9's bench rejects release 1.8's RTL in every new test"
