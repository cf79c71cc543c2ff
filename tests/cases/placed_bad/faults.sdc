# ============================================================
# faults.sdc  Functional constraints with planted faults
# ============================================================

source constraints/func.sdc

# Planted: an output left without its budget
unset_output_delay -clock clk_mem [get_ports mem_awvalid]

# Planted: a constraint on a port that does not exist
set_false_path -from [get_ports no_such_port]
