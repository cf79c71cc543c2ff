# ============================================================
# known_misses.mk  Listed misses of releases 1.13 and 1.14 in the bench
# ============================================================

# Releases 1.13 and 1.14 keep release 1.10's voter, and with it release
# 1.9's two listed misses: a replica one cycle late on a W beat and an AR
# taken together, or on the last W beat of a burst with no AW behind it,
# is taken two cycles after the others and flagged. test=vote_pair_lag
# holds both and stands in no sign-off list. This target runs it on their
# copy and passes only while the run fails with exactly the lines below,
# so that a mend, or any other failure, shows here.
R113_MISSES := $(R113_DIR)/known_misses

# Case and the start of each line that the run must give
R113_MISS_LINES := \
    "W beat and AR one cycle late|vote: W beat and AR of replica 0 one cycle late: its port took the AR 2 cycles after the others'" \
    "W beat and AR one cycle late|vote: W beat and AR of replica 0 one cycle late: replica 0 flagged 1 times" \
    "last W beat one cycle late|vote: last W beat of replica 0 one cycle late: its port took the last beat never" \
    "last W beat one cycle late|vote: last W beat of replica 0 one cycle late: replica 0 flagged 1 times"

.PHONY: r113-known-misses
r113-known-misses: $(R113_DESIGN)
	rm -rf $(R113_MISSES)
	mkdir -p $(R113_MISSES)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = ["+test=vote_pair_lag"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=1)' $(R113_DESIGN) $(R113_MISSES)/design.json
	printf '%s\n' 'include = ["signoff/sense_dob.limits.toml"]' 'design  = "$(R113_MISSES)/design.json"' \
	    '[limits]' 'size_ratio = 0.75' '[[macro]]' 'name = "RM_IHPSG13_1P_256x32_c2_bm_bist"' \
	    '[[macro]]' 'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"' > $(R113_MISSES)/known_misses.toml
	-signoff run $(R113_MISSES)/known_misses.toml --only bench --out $(R113_MISSES)/signoff > $(R113_MISSES)/signoff.log 2>&1
	@log=$(R113_MISSES)/signoff/bench/run.test=vote_pair_lag.log; \
	test -f $$log || { cat $(R113_MISSES)/signoff.log; echo "test=vote_pair_lag did not run"; exit 1; }; \
	if grep -qx 'BENCH PASS' $$log && ! grep -q ' ERROR ' $$log; then \
	    echo "test=vote_pair_lag passed: both listed misses are mended, so its cases go back into test=vote"; exit 1; fi; \
	grep -qx 'BENCH FAIL' $$log || { tail -n 5 $$log; echo "test=vote_pair_lag ended without its verdict"; exit 1; }; \
	status=0; \
	: > $(R113_MISSES)/expected.txt; \
	for expected in $(R113_MISS_LINES); do \
	    case=$${expected%%|*}; text=$${expected#*|}; \
	    echo "$$text" >> $(R113_MISSES)/expected.txt; \
	    line=$$(grep -F -m1 -- "$$text" $$log); \
	    if [ -n "$$line" ]; then echo "listed miss  $$case: $${line#*ERROR }"; \
	    else echo "NOT FAILED   $$case: no line '$$text'"; status=1; fi; \
	done; \
	grep ' ERROR ' $$log | grep -v -F -f $(R113_MISSES)/expected.txt > $(R113_MISSES)/other.txt; \
	if [ -s $(R113_MISSES)/other.txt ]; then \
	    sed 's/^.*ERROR /OTHER        /' $(R113_MISSES)/other.txt; status=1; fi; \
	test $$status -eq 0 || { echo "test=vote_pair_lag does not fail as listed: see $$log"; exit 1; }; \
	echo "test=vote_pair_lag fails with the listed misses of releases 1.13 and 1.14 alone"
