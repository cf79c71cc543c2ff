# ============================================================
# func.sdc  Functional mode with exceptions on two reset trees
# ============================================================

source constraints/func.sdc

# Core reset released over two periods
set_multicycle_path 2 -setup -from [get_cells {u_rst_core.rst_stage2*}]

# Memory clear cut from its tree
set_false_path -from [get_cells {u_mem_mgr.u_mem_xclr.rst_stage2*}]
