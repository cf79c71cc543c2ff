# ============================================================
# bench_on_r17.mk  Release 1.12's bench on release 1.7's RTL
# ============================================================

# Release 1.12 replaces release 1.7 as the 512-word grade. Its bench runs
# on release 1.7's RTL, and every case of the mends that release 1.7
# lacks must reject that RTL with its own line. Release 1.7 reads another
# ID, so other runs fail on the ID as well.
#
# Three waiting reads of release 1.9's list are left out because they pass
# here. Release 1.7 compares the request counts modulo 2,048, and only the
# read behind 1,100 writes sees a gap below half of that. The own-AR cases
# of release 1.10 pass too, since release 1.7 has no AR wait in the vote.
R112_ON_R17 := $(R112_DIR)/bench_on_r17

# Run, case and the start of the line that rejects release 1.7
R112_R17_EXPECTED := \
    "test=vote|silent or late AW|vote: replica 0 silent on AW: the write of replicas 1 and 2 got no B" \
    "test=vote|silent or late AW|vote: replica 0 2 cycles late on AW: replica 0 not flagged" \
    "test=vote|silent or late AW|vote: replica 0 3 cycles late on AW: replica 0 not flagged" \
    "test=vote|silent or late AW|vote: replica 0 99 cycles late on AW: replica 0 not flagged" \
    "test=backpressure|partial write, RREADY low|backpressure: partial writes with RREADY low: a WSTRB 0x0F write" \
    "test=backpressure|read, BREADY low|backpressure: read with BREADY low behind 140 writes: the read returned no R" \
    "test=backpressure|waiting read|read waiting for read buffer room while 1100 writes complete: the 8-beat read was never issued" \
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

# Release 1.12's bench patches go first and release 1.7's RTL patches
# after them. The copy must then match release 1.7's RTL and release
# 1.12's bench and design file byte for byte.
.PHONY: r112-bench-on-r17
r112-bench-on-r17: $(R17_DESIGN) $(R112_DESIGN)
	rm -rf $(R112_ON_R17)
	mkdir -p $(R112_ON_R17)/src/tools
	cp -r design.json rtl tb model $(R112_ON_R17)/src/
	cp tools/run_bench.sh $(R112_ON_R17)/src/tools/
	for patch in $(filter %/bench.patch,$(R112_PATCHES)) $(R17_RTL_PATCHES); do \
	    patch -p1 -s -d $(R112_ON_R17)/src < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(R112_ON_R17)/src

	diff -r $(R17_SRC)/rtl $(R112_ON_R17)/src/rtl
	diff -r $(R112_SRC)/tb $(R112_ON_R17)/src/tb
	diff -r $(R112_SRC)/model $(R112_ON_R17)/src/model
	sed 's|$(R112_SRC)/|$(R112_ON_R17)/src/|' $(R112_DESIGN) | cmp - $(R112_ON_R17)/src/design.json
	$(PYTHON) -c 'import json, sys; files = [json.load(open(path))["files"] for path in sys.argv[1:]]; \
	    sys.exit(files[0] != [name.replace("$(R17_SRC)/", "$(R112_ON_R17)/src/") for name in files[1]])' \
	    $(R112_ON_R17)/src/design.json $(R17_DESIGN)

	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R112_ON_R17)/src/design.json"' \
	    '[limits]' 'size_ratio = 0.75' $(foreach macro,$(R17_SRAMS),'[[macro]]' 'name = "$(macro)"') \
	    > $(R112_ON_R17)/bench_on_r17.toml
	-signoff run $(R112_ON_R17)/bench_on_r17.toml --only bench --out $(R112_ON_R17)/signoff > $(R112_ON_R17)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  bench' $(R112_ON_R17)/signoff.log
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    print("failed runs:", ", ".join(item["name"] for item in items if item["status"] == "fail"))' \
	    $(R112_ON_R17)/signoff/report.json
	@missing=0; \
	for expected in $(R112_R17_EXPECTED); do \
	    run=$${expected%%|*}; rest=$${expected#*|}; test=$${rest%%|*}; text=$${rest#*|}; \
	    line=$$(grep -F -m1 -- "$$text" $(R112_ON_R17)/signoff/bench/run.$$run.log); \
	    if [ -n "$$line" ]; then echo "rejected  $$run  $$test: $${line#*ERROR }"; \
	    else echo "MISSING   $$run  $$test: no line '$$text'"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "release 1.12's bench passed a fault of release 1.7"; exit 1; }

	THREADS=$(THREADS) bash tools/run_crossing_race.sh $(R112_ON_R17)/race_unforced $(R112_ON_R17)/src/design.json +unforced \
	    > $(R112_ON_R17)/race_unforced.txt || { cat $(R112_ON_R17)/race_unforced.txt; echo "the race control failed"; exit 1; }
	@if THREADS=$(THREADS) bash tools/run_crossing_race.sh $(R112_ON_R17)/race $(R112_ON_R17)/src/design.json \
	        > $(R112_ON_R17)/race.txt; then \
	    echo "the crossing race passed release 1.7's request FIFO"; exit 1; fi
	@line=$$(grep -m1 'presented before\|matches no request pushed whole' $(R112_ON_R17)/race/run.log); \
	test -n "$$line" || { echo "the crossing race failed without a request that was not pushed whole"; exit 1; }; \
	echo "rejected  crossing race  request pushed at a core reset: $${line#*ERROR }"
	@echo "release 1.12's bench rejects release 1.7's RTL in every listed case"
