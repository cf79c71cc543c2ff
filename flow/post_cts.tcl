# ============================================================
# post_cts.tcl  Branch balancing and repair against the trees
# ============================================================

global block balance_master chains stages

set block          [ord::get_db_block]
set balance_master [[ord::get_db] findMaster sg13g2_buf_2]
set chains         [dict create]
set stages         [dict create]

# Port delays count from the mean arrival at the registers, which exists
# only once the trees are built. The constraints are read again with the
# trees marked as built, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
source $::env(PROJECT_DIR)/flow/corner_rc.tcl
estimate_parasitics -placement

# ------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------

# The trees balance each domain behind its root gate. The free-running
# registers beside the corner (stop and reset synchronizers, the divider)
# and the smaller clk_cfg tree reach their pins up to 2 ns before the
# clk_core tree. A chain of buffers at the head of each such branch brings
# it to the early part of its domain's arrivals: the tenth percentile,
# since the estimate here, before routing, reads the trees' long wires
# about 0.2 ns slower than the routed parasitics do, and the chains' short
# wires alike. The SRAM clock pins get the same treatment.

proc latest {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc clock_sinks {clock} {
    set sinks {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
        if {$clock in [lmap c [get_property $pin clocks] {get_property $c name}]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc early_arrival {clock} {
    set arrivals [lsort -real [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 10}]]
}

# A chain of buffers ahead of a branch's loads, named NAME_buffer_N and
# NAME_N, grows while the latest probe pin arrives before the target, and
# then loses its last stage while the arrival without it lies nearer. The
# buffers start at the driver's place; the legalizer spreads them, and the
# wires that this adds are caught by a second call once they are legal.
proc load_driver {loads} {
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "post_cts.tcl: a branch without a driver"
}

proc move_to {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    estimate_parasitics -placement
}

proc adjust_chain {name loads probes target} {
    global block balance_master chains stages
    dict set chains $name [list $loads $probes $target]
    if {![dict exists $stages $name]} { dict set stages $name 0 }
    set added 0
    set removed 0
    while {[latest $probes] < $target && $added < 60} {
        set driver [load_driver $loads]
        set stage [expr {[dict get $stages $name] + 1}]
        dict set stages $name $stage
        set buffer [odb::dbInst_create $block $balance_master ${name}_buffer_$stage]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[lindex $loads 0] getNet]
        set net [odb::dbNet_create $block ${name}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        move_to $loads $net
        incr added
    }
    while {[string match ${name}_buffer_* [[load_driver $loads] getName]]} {
        set driver [load_driver $loads]
        set net    [[lindex $loads 0] getNet]
        set with   [latest $probes]
        move_to $loads [[$driver findITerm A] getNet]
        if {abs([latest $probes] - $target) >= abs($with - $target)} {
            move_to $loads $net
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    puts [format "balance %-40s +%2d -%2d stages, %3d loads, %.3f ns for %.3f ns" \
        $name $added $removed [llength $loads] [latest $probes] $target]
}

# The test pins are free in the flow SDC, and their input delays would
# reach the clock pins through the test multiplexers' selects. They are
# held at their functional values while the branches are measured.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set core_target [early_arrival clk_core]
set mem_target  [early_arrival clk_mem]

# clk_cfg: the whole tree behind its root gate
set cfg_gate   [$block findInst u_clk_ctrl.u_cfg_gate.u_cell]
set cfg_output [$cfg_gate findITerm GCLK]
set cfg_root   [$cfg_output getNet]
set cfg_loads  {}
foreach iterm [$cfg_root getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { lappend cfg_loads $iterm }
}
adjust_chain clk_cfg_balance $cfg_loads [clock_sinks clk_cfg] $core_target

# Free-running registers beside the corner and the reset synchronizers
foreach {domain target} [list clk_core $core_target clk_mem $mem_target] {
    foreach net [$block getNets] {
        if {![string match ${domain}_free_* [$net getName]]
                || [string match *_balance_* [$net getName]]} { continue }
        set loads {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm getIoType] ne "OUTPUT" && ![string match sg13g2_slgcp_* $master]} {
                lappend loads $iterm
            }
        }
        # A trunk's inner nets drive no register and are left alone.
        set probes [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "is_register_clock == 1"]
        if {[llength $loads] && [llength $probes]} {
            adjust_chain [$net getName]_balance $loads $probes $target
        }
    }
}

# With macro_capture_lead set (release 1.4), an SRAM port's clock pin is
# brought instead to the earliest arrival at the registers that take that
# port's read data, less the lead in ns, so that the macro's clock arrives
# no later than theirs; a port whose data no register takes keeps its
# domain's target.
proc capture_target {inst port target} {
    if {![info exists ::macro_capture_lead]} { return $target }
    set arrivals {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![string match ${port}_DOUT* [[$iterm getMTerm] getName]]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$register getMaster] getName]]} { continue }
            lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
        }
    }
    if {![llength $arrivals]} { return $target }
    return [expr {[tcl::mathfunc::min {*}$arrivals] - $::macro_capture_lead}]
}

# SRAM clock pins, which the tree builder leaves early
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} { continue }
        set probe [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set clocks [lmap c [get_property $probe clocks] {get_property $c name}]
        set target [expr {"clk_mem" in $clocks ? $mem_target : $core_target}]
        set target [capture_target $inst [string index [[$iterm getMTerm] getName] 0] $target]
        adjust_chain [$inst getName]_[[$iterm getMTerm] getName]_balance [list $iterm] [list $probe] $target
    }
}

# Second round, once the chains are legal
detailed_placement
estimate_parasitics -placement
dict for {name setting} $chains {
    adjust_chain $name {*}$setting
}

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------
# Port buffers and repair
# ------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/port_buffers.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
