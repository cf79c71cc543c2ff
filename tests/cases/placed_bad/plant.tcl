# ============================================================
# plant.tcl  Macro and supply faults planted after placement
# ============================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Illegal macro: the top read buffer macro moved onto its neighbour, off
# the manufacturing grid
set moved [$block findInst u_rbuf_ram2.u_macro]
set under [$block findInst u_rbuf_ram1.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$under getBBox] xMin] + 3}] [expr {[[$under getBBox] yMin] + 1003}]

# Unconnected supply: a tracker macro's array supply taken off VDD
[[$block findInst u_trk_ram1.u_macro] findITerm VDDARRAY!] disconnect

write_db $::env(BAD_DB)
