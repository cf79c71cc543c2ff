# ============================================================
# congestion_picture.tcl  Global-route congestion of a placed DEF
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(CONGESTION_DEF)

# The layers and capacity adjustments of the layout's global routing
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PROJECT_DIR)/flow/fastroute.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion -verbose

# The heat map is filled only in a session with the GUI.
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
