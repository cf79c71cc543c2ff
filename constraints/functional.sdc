# ============================================================
# functional.sdc  Functional clocks, port budgets and crossings
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

# Speed grade
# The clk_core period in ns comes from the variable CORE_PERIOD where a run
# sets it in the environment, and is 7.142 (140 MHz) otherwise, so that one
# set of constraint files serves both grades. Release 1.4's speed grade
# sets 6.25 (160 MHz). Every bound below that follows the core period is
# written from it; clk_cfg, the divide-by-2, follows through its edges.
# The setup uncertainties are 3% of each period, with the floors of the
# locked limits (0.215 ns on clk_core, 0.429 ns on clk_cfg), which bind at
# both grades. The port budgets are the locked ones at both grades.
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.142
}
set core_uncertainty [expr {max(0.215, 0.03 * $core_period)}]
set cfg_uncertainty  [expr {max(0.429, 0.06 * $core_period)}]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# clk_cfg
# The divided clock is defined on the output of its root gate, whose enable
# comes from the divide-by-2 toggle. Its source is the gate's own clock pin,
# so that its latency follows the CLK to GCLK arc and never the enable
# register, as a combinational clock would; -combinational itself is not
# accepted together with -edges.
create_generated_clock -name clk_cfg -master_clock clk_core \
    -source [get_pins u_clk_ctrl.u_cfg_gate.u_cell/CLK] -edges {1 2 5} \
    [get_pins u_clk_ctrl.u_cfg_gate.u_cell/GCLK]
set_clock_uncertainty -setup $cfg_uncertainty [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.050 [get_clocks clk_cfg]

# clk_mem
create_clock -name clk_mem -period 8.000 [get_ports clk_mem]
set_clock_uncertainty -setup 0.240 [get_clocks clk_mem]
set_clock_uncertainty -hold  0.050 [get_clocks clk_mem]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc port_budget {clock inputs outputs max} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $max $inputs
        set_input_delay  {*}$outside -min 0.5  $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $max $outputs
        set_output_delay {*}$outside -min 0.0  $outputs
    }
}

# Replica ports
port_budget clk_core \
    [get_ports {rep0_*} -filter "direction == input"] \
    [get_ports {rep0_*} -filter "direction == output"] 3.2
port_budget clk_core \
    [get_ports {rep1_*} -filter "direction == input"] \
    [get_ports {rep1_*} -filter "direction == output"] 3.2
port_budget clk_core \
    [get_ports {rep2_*} -filter "direction == input"] \
    [get_ports {rep2_*} -filter "direction == output"] 3.2

# Memory port
port_budget clk_mem \
    [get_ports {mem_*} -filter "direction == input"] \
    [get_ports {mem_*} -filter "direction == output"] 3.2

# Configuration port
port_budget clk_cfg \
    [get_ports {csr_*} -filter "direction == input"] \
    [get_ports {csr_*} -filter "direction == output"] 7.8

# Lockstep, stop and phase ports
port_budget clk_core [get_ports lock_resync_ack] \
    [get_ports {lock_resync_req stop_core_ack cfg_phase}] 3.2
port_budget clk_mem {} [get_ports stop_mem_ack] 3.2

# ------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------

# Each stop request and reset enters a two-flop synchronizer of its own
# domain. The path to the first stage is bounded by one period of that
# domain from an arrival at the clock edge, and hold is left out because the
# arrival is random.
set core_async [get_ports {stop_core_req rst_core_n}]
set_input_delay 0.0 -clock clk_core $core_async
set_max_delay $core_period -ignore_clock_latency -from $core_async
set_false_path -hold -from $core_async

# The memory domain's pair, bounded by one clk_mem period, without hold
set mem_async [get_ports {stop_mem_req rst_mem_n}]
set_input_delay 0.0 -clock clk_mem $mem_async
set_max_delay 8.000 -ignore_clock_latency -from $mem_async
set_false_path -hold -from $mem_async

# ------------------------------------------------------------
# Crossings between clk_core and clk_mem
# ------------------------------------------------------------

# The two domains are asynchronous. Every crossing is a Gray pointer, a
# synchronizer or a flop word read under a synchronized pointer, so each
# path is bounded by the shorter period to hold the pointer bits within one
# source cycle of each other, and hold is left out. clk_core's period is
# the shorter at both grades.
set crossing_bound [expr {min($core_period, 8.0)}]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_mem]

# The same bound and no hold check on the way back to the core side
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_mem] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks {clk_core clk_cfg}]
