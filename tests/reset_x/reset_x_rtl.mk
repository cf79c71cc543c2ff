# ============================================================
# reset_x_rtl.mk  Four-state simulation from reset on the RTL
# ============================================================

# The four-state run from reset (tests/reset_x_tb.sv) on the RTL of the
# patched copies of releases 1.13 and 1.14 and of release 1.15, with the
# macros that each copy lists. make signoff-release runs it on the
# netlists; on the RTL it needs no synthesis, so CI takes it on every
# landing. The bench holds every input low, the readies too, so a control
# register that the reset leaves alone starts unknown and stays so.
RESET_X_RTL := $(BUILD)/reset_x_rtl

# The design files that a copy's description lists, named from the root
rtl_files_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: reset-x-r113 reset-x-r115 reset-x-r113-fault reset-x-r115-fault
reset-x-r113: $(R113_DESIGN)
	$(MAKE) --no-print-directory reset-x-run RESET_NETLIST="$(call rtl_files_of,$(R113_DESIGN))" \
	    RESET_DIR=$(RESET_X_RTL)/r113 SRAM_MACROS="$(BASE_SRAMS)"

reset-x-r115: $(R115_DESIGN)
	$(MAKE) --no-print-directory reset-x-run RESET_NETLIST="$(call rtl_files_of,$(R115_DESIGN))" \
	    RESET_DIR=$(RESET_X_RTL)/r115 SRAM_MACROS="$(R115_SRAMS)"

# The same run on a copy with csr_bvalid, then csr_rvalid, left out of
# the core reset (tests/faults/rNNN_csr_bvalid_reset_kept.patch and
# rNNN_csr_rvalid_reset_kept.patch, also planted in the sign-off
# configurations) must fail and name the register. $(1): release tag,
# $(2): the copy's sources, $(3): its macros, $(4): the register
define reset_x_rtl_fault
	rm -rf $(RESET_X_RTL)/$(1)_$(4)
	mkdir -p $(RESET_X_RTL)/$(1)_$(4)
	cp -r $(2) $(RESET_X_RTL)/$(1)_$(4)/src
	patch -p5 -s -d $(RESET_X_RTL)/$(1)_$(4)/src < tests/faults/$(1)_$(4)_reset_kept.patch
	sed 's#$(2)/#$(RESET_X_RTL)/$(1)_$(4)/src/#g' $(2)/design.json > $(RESET_X_RTL)/$(1)_$(4)/src/design.json
	@if $(MAKE) --no-print-directory reset-x-run \
	        RESET_NETLIST="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	            $(RESET_X_RTL)/$(1)_$(4)/src/design.json)" \
	        RESET_DIR=$(RESET_X_RTL)/$(1)_$(4)/run SRAM_MACROS="$(3)"; then \
	    echo "the four-state run passed a $(4) that the core reset does not clear"; exit 1; \
	fi
	@grep -q 'unknown:.* $(4)' $(RESET_X_RTL)/$(1)_$(4)/run/run.log || \
	    { echo "the four-state run failed, but not on $(4)"; exit 1; }
	@echo "the four-state run rejected the $(4) that the core reset does not clear"
endef

reset-x-r113-fault: $(R113_DESIGN)
	$(call reset_x_rtl_fault,r113,$(R113_SRC),$(BASE_SRAMS),csr_bvalid)
	$(call reset_x_rtl_fault,r113,$(R113_SRC),$(BASE_SRAMS),csr_rvalid)

reset-x-r115-fault: $(R115_DESIGN)
	$(call reset_x_rtl_fault,r115,$(R115_SRC),$(R115_SRAMS),csr_bvalid)
	$(call reset_x_rtl_fault,r115,$(R115_SRC),$(R115_SRAMS),csr_rvalid)
