# ============================================================
# crossing_race.mk  Core reset at a crossing FIFO push
# ============================================================

# The harness drives read traffic into a copy of the RTL and, at a clk_core
# edge that pushes a request, asserts rst_core_n just before the edge
# while the entry's clock gate and the pointer are forced to see different
# values of the push. The memory port must then present only requests that
# were pushed whole. Each run is made twice: with the forces, and without
# them as a control that must pass on every release. The +after runs
# assert the reset just after the forced edge, at which the whole entry
# pushed in the cycle before is still published, and may then be presented
# once.
CROSSING_DIR    := build/crossing_race
CROSSING_DESIGN ?= $(R113_DESIGN)

# $(1): folder, $(2): design.json of the copy, $(3): plusargs
crossing_run = THREADS=$(THREADS) bash tools/run_crossing_race.sh $(1) $(2) $(3)

.PHONY: crossing-race crossing-race-attribute
crossing-race: $(CROSSING_DESIGN)
	$(call crossing_run,$(CROSSING_DIR)/request_unforced,$(CROSSING_DESIGN),+unforced)
	$(call crossing_run,$(CROSSING_DIR)/request,$(CROSSING_DESIGN),)
	$(call crossing_run,$(CROSSING_DIR)/request_after,$(CROSSING_DESIGN),+after)

# The same trials on the write buffer's attribute FIFO. Every memory write
# must carry its own write's attributes and data, once.
crossing-race-attribute: $(CROSSING_DESIGN)
	$(call crossing_run,$(CROSSING_DIR)/attribute_unforced,$(CROSSING_DESIGN),+attribute +unforced)
	$(call crossing_run,$(CROSSING_DIR)/attribute,$(CROSSING_DESIGN),+attribute)
	$(call crossing_run,$(CROSSING_DIR)/attribute_after,$(CROSSING_DESIGN),+attribute +after)
