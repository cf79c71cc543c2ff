# ============================================================
# config.mk  Layout settings for sense_dob on ihp-sg13g2
# ============================================================

export DESIGN_NAME     = sense_dob
export DESIGN_NICKNAME = sense_dob
export PLATFORM        = ihp-sg13g2

# Inputs from the project Makefile
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE      = $(PROJECT_DIR)/constraints/flow.sdc

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = $(SRAM_MACROS)

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Slow and fast corners
export CORNERS = slow fast

# The pin script counts as a footprint, so the platform must not add the
# pad ring's views.
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Cells at synthesis plus the macros fill 53% of the core, and the core is
# 1.4 times as wide as it is high (aspect ratio = height / width).
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.714286

# Two rows of 3.78 um between core and die give the pin wires room to turn
# into the core without crossing the first row's rails.
export CORE_MARGIN = 7.56

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# After the scan swap and the port buffers the cells fill 60% of the area
# left beside the macros and halos, so this is the least target that fits.
# The placer raises it as its own buffering grows. In a trial on an
# earlier RTL a target of 0.65 lost 0.24 ns on clk_core.
export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_chains.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# The trunks and trees are the project's own (flow/clock_tree.tcl). The
# tree builder then finds no net of more than 8 clock pins, and adds
# nothing.
export PRE_CTS_TCL      = $(PROJECT_DIR)/flow/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8

# Timing repair waits for the constraints to be read against the trees.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl

# Hold into the SRAMs' inputs needs a margin at the fast corner, since
# their hold times (0.27 to 0.35 ns) are wide against the cells' spread.
export HOLD_SLACK_MARGIN = 0.1

# The test multiplexers select the clocks ahead of the reference pins of
# the port budgets, where the stock path reports do not end.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(PROJECT_DIR)/flow/fastroute.tcl

# The repair after global routing sees each corner's wire capacitance as
# sign-off extracts it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/corner_rc.tcl

# Fill cells alone, since the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
