# ============================================================
# fastroute_1_3.tcl  Global routing layers of release 1.3
# ============================================================

# Release 1.0's layers and capacity (fastroute.tcl). The clock nets that
# reach no register or macro clock pin, the trunks, the levels of the
# trees and the nets from the gates to their leaves, run on Metal4 and
# Metal5, whose resistance is a quarter of Metal2's and 40% of Metal3's
# (the platform's RC values). They are release 1.3's long clock wires,
# since a gate now drives leaves across its bank.
source $::env(PROJECT_DIR)/flow/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
