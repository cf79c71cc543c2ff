# ============================================================
# stop_restart.mk  Stop-restart runs on the RTL and a netlist
# ============================================================

STOP_DIR := build/stop_restart
NETLIST  ?= $(SYNTH_NETLIST)

# clk_core period of the run: the release's grade, 7.142 ns unless set
STOP_PERIOD = $(if $(CORE_PERIOD),$(CORE_PERIOD),7.142)

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ------------------------------------------------------------
# RTL, two-state and four-state
# ------------------------------------------------------------

.PHONY: stop-restart
stop-restart:
	THREADS=$(THREADS) PERIOD_NS=$(STOP_PERIOD) bash tests/stop_restart/run_rtl.sh $(STOP_DIR)/rtl
	THREADS=$(THREADS) PERIOD_NS=$(STOP_PERIOD) bash tools/run_stop_restart.sh rtl $(STOP_DIR)/rtl_four_state

# ------------------------------------------------------------
# Netlist, four-state
# ------------------------------------------------------------

# NETLIST takes the synthesized netlist by default and the routed one
# from the layout flow once it exists. The core period is CORE_PERIOD
# where set (RELEASE=1.4 sets the grade's 6.25 ns), else 7.142 ns.
# The results go to a folder named after the netlist's own (synth, place,
# final).
NETLIST_RUN := $(STOP_DIR)/netlist_$(notdir $(patsubst %/,%,$(dir $(abspath $(NETLIST)))))

.PHONY: stop-restart-netlist
stop-restart-netlist: $(NETLIST)
	THREADS=$(THREADS) PERIOD_NS=$(STOP_PERIOD) bash tools/run_stop_restart.sh netlist $(NETLIST_RUN) $(abspath $(NETLIST))

# ------------------------------------------------------------
# Checks against broken clock gate models
# ------------------------------------------------------------

# Copies of the kit's cell models in the build folder. In the first,
# sg13g2_slgcp_1 passes its enable straight to the AND, so an enable that
# falls at a rising edge leaves a pulse of zero width. In the second, the
# gate never closes. Each run must fail on the check named beside it.
FAULT_DIR      := $(STOP_DIR)/fault
LATCHLESS      := $(FAULT_DIR)/latchless/sg13g2_stdcell.v
ALWAYS_OPEN    := $(FAULT_DIR)/always_open/sg13g2_stdcell.v
LATCHLESS_EDIT := s/ihp_latch (int_fwire_int_GATE, notifier, int_fwire_clk, int_fwire_test);/buf (int_fwire_int_GATE, int_fwire_test);/
OPEN_EDIT      := s/or (int_fwire_test, delayed_GATE, delayed_SCE);/or (int_fwire_test, 1'b1, delayed_SCE);/

define expect_failure
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '$(2)' $(1)/run.log; then \
	    echo "FAIL: $(1) was not rejected by '$(2)'"; exit 1; \
	fi; \
	echo "PASS: $(1) rejected by '$(2)'"
endef

.PHONY: stop-restart-fault
stop-restart-fault:
	mkdir -p $(dir $(LATCHLESS)) $(dir $(ALWAYS_OPEN))
	sed '/^module sg13g2_slgcp_1 /,/^endmodule/ $(LATCHLESS_EDIT)' $(KIT_CELLS) > $(LATCHLESS)
	sed "/^module sg13g2_slgcp_1 /,/^endmodule/ $(OPEN_EDIT)" $(KIT_CELLS) > $(ALWAYS_OPEN)
	test "$$(diff $(KIT_CELLS) $(LATCHLESS) | grep -c '^>')" -eq 1
	test "$$(diff $(KIT_CELLS) $(ALWAYS_OPEN) | grep -c '^>')" -eq 1
	THREADS=$(THREADS) bash tests/stop_restart/run_rtl.sh $(FAULT_DIR)/latchless/rtl $(abspath $(LATCHLESS)); \
	$(call expect_failure,$(FAULT_DIR)/latchless/rtl,phase of 0.000 ns)
	THREADS=$(THREADS) bash tools/run_stop_restart.sh rtl $(FAULT_DIR)/latchless/rtl_four_state "" $(abspath $(LATCHLESS)); \
	$(call expect_failure,$(FAULT_DIR)/latchless/rtl_four_state,phase of 0.000 ns)
	THREADS=$(THREADS) bash tools/run_stop_restart.sh netlist $(FAULT_DIR)/latchless/netlist $(abspath $(NETLIST)) $(abspath $(LATCHLESS)); \
	$(call expect_failure,$(FAULT_DIR)/latchless/netlist,phase of 0.000 ns)
	THREADS=$(THREADS) bash tools/run_stop_restart.sh rtl $(FAULT_DIR)/always_open/rtl_four_state "" $(abspath $(ALWAYS_OPEN)); \
	$(call expect_failure,$(FAULT_DIR)/always_open/rtl_four_state,pulsed while stopped)
