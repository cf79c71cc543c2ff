# ============================================================
# func_slew.sdc  Functional mode with a clock slew limit
# ============================================================

source constraints/func.sdc

# Clock-path slew
# A limit far below any buffer's edge, so that every tree pin breaks it
set_max_transition 0.005 -clock_path [all_clocks]
