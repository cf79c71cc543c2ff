# ============================================================
# electrical.sdc  Port drivers, loads and derates
# ============================================================

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
# The SRAM macros have slow and fast views in the PDK, so they take the
# same 5% as the standard cells and no typical-only margin.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
