# ============================================================
# scan_swap.tcl  Scan flop swap and test enables
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan twins of the flops that synthesis may use
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} { error "scan_swap.tcl: the block has no scan_en port" }
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# ------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------

# The scan twin has two pins more, so each flop is made anew under its
# own name and takes the nets of the old one.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops"

# Every other flop must already be a scan flop, or a chain would skip it.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && \
            ![string match sg13g2_slgcp* [$master getName]]} {
        error "scan_swap.tcl: [$inst getName] ([$master getName]) has no scan twin"
    }
}

# ------------------------------------------------------------
# Test enables of inferred clock gates
# ------------------------------------------------------------

# Gates that the RTL places already have their test enable on scan_en or,
# at the roots, test_mode. A gate that synthesis inferred has it tied off
# and must pass the shift clock too.
set ties {sg13g2_tielo sg13g2_tiehi}
set retied 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $ties} { set tied 1 }
        }
    }
    if {$tied} {
        $enable disconnect
        $enable connect $scan_enable
        incr retied
    }
}
puts "scan_swap.tcl: $retied inferred clock gates take scan_en"
