# ============================================================
# monitors.mk  Planted faults for the internal bench monitors
# ============================================================

MONITOR_DIR := build/monitor_faults
LATENCY_BAD := tests/cases/latency_bad
WATCH_BAD   := tests/cases/watch_bad

# $(1): case, $(2): patch or empty, $(3): pattern of the bench run. The
# sources are copied and patched under the build folder, never in place,
# and the run's exit status is kept for the checks below.
define monitor_case
	rm -rf $(MONITOR_DIR)/$(1)
	mkdir -p $(MONITOR_DIR)/$(1)/src
	cp -r design.json rtl tb model signoff $(MONITOR_DIR)/$(1)/src/
	$(if $(2),patch -s -p1 -d $(MONITOR_DIR)/$(1)/src < $(2))
	cd $(MONITOR_DIR)/$(1)/src && bash $(PROJECT_DIR)/tools/run_bench.sh $(abspath $(MONITOR_DIR)/$(1))/runs '$(3)' \
	    > ../bench.txt 2>&1; echo $$? > ../status
endef

# Errors of one run that carry a text
count_lines = $$(cat $(MONITOR_DIR)/$(1)/runs/*.log | grep -c 'ERROR .*$(2)')
figure      = $$(cat $(MONITOR_DIR)/$(1)/runs/*.log | sed -n 's/^FIGURE $(2) //p')

# $(1): case, $(2): message, $(3): the unpatched case. The run must fail
# and show the message in more errors than the unpatched run.
define expect_new_failure
	test "$$(cat $(MONITOR_DIR)/$(1)/status)" -ne 0 \
	    || { echo "FAIL: $(1) passed"; exit 1; }
	test $(call count_lines,$(1),$(2)) -gt $(call count_lines,$(3),$(2)) \
	    || { echo "FAIL: $(1) shows no new '$(2)'"; exit 1; }
	@echo "PASS: $(1) rejected by '$(2)'"
	@cat $(MONITOR_DIR)/$(1)/runs/*.log | grep -m 1 '$(2)'
endef

# ------------------------------------------------------------
# Port-to-buffer and resync latency
# ------------------------------------------------------------

# One stage leaves the port-to-buffer path inside its limit, which has
# two spare cycles, so it must raise the run's maximum by exactly one.
# Two stages must fail it.
.PHONY: latency-fault
latency-fault:
	$(call monitor_case,latency_clean,,^\+test=vote$$)
	$(call monitor_case,port_to_buffer_one_stage,$(LATENCY_BAD)/port_to_buffer_one_stage.patch,^\+test=vote$$)
	$(call monitor_case,port_to_buffer_two_stages,$(LATENCY_BAD)/port_to_buffer_two_stages.patch,^\+test=vote$$)
	$(call monitor_case,resync_stage,$(LATENCY_BAD)/resync_stage.patch,^\+test=vote$$)
	clean=$(call figure,latency_clean,port_to_buffer_cycles); \
	planted=$(call figure,port_to_buffer_one_stage,port_to_buffer_cycles); \
	echo "port_to_buffer_cycles: $$clean unpatched, $$planted with one stage"; \
	test -n "$$clean" && test "$$planted" = "$$((clean + 1))" \
	    || { echo "FAIL: one stage did not add one cycle"; exit 1; }
	test $(call count_lines,port_to_buffer_one_stage,port-to-buffer latency) -eq 0
	$(call expect_new_failure,port_to_buffer_two_stages,port-to-buffer latency,latency_clean)
	$(call expect_new_failure,resync_stage,resync latency,latency_clean)

# ------------------------------------------------------------
# Reset watch registers
# ------------------------------------------------------------

.PHONY: watch-fault
watch-fault:
	$(call monitor_case,watch_clean,,^\+test=resets$$)
	$(call monitor_case,watch_reset_value,$(WATCH_BAD)/watch_reset_value.patch,^\+test=resets$$)
	test "$$(cat $(MONITOR_DIR)/watch_clean/status)" -eq 0 || { echo "FAIL: unpatched resets run failed"; exit 1; }
	$(call expect_new_failure,watch_reset_value,reset watch,watch_clean)
