# ============================================================
# eco_route.tcl  Detailed routing and fill of the patch
# ============================================================

read_db $::env(GRT_DB)
source $::env(PROJECT_DIR)/flow/fastroute.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------

# Nets that kept their wires are routed already; the router finishes the
# rest from the guides of the incremental global route.
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $::env(OUT_DIR)/eco_3_route.odb

check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(OUT_DIR)/6_1_fill.odb
