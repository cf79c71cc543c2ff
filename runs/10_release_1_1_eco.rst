=======================================
Run 10: release 1.1 as a functional ECO
=======================================

Release 1.1 adds COUNT_SAT (IRQ_STATUS and IRQ_ENABLE bit 7) and raises
ID's revision to 0x01, for finding RM-1 of the design review. It was made
on release 1.0's routed database by the ECO stages of ``flow/eco.mk``. The
run that this record names is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit d7bc34a, from an empty
build folder: release 1.0 from its own sources, then the ECO, then the
sign-off command and the project's own scripts on both releases.

1. Start
========

The flow rebuilt release 1.0 from its sources, and the start check
compared the result with ``eco/release_1_1/start.sha256``. The database,
the DEF and the netlist are release 1.0's byte for byte::

   build/sense_dob/orfs/results/ihp-sg13g2/sense_dob/base/6_final.odb: OK
   build/sense_dob/final/sense_dob.def: OK
   build/sense_dob/final/sense_dob.v: OK

The sums are c0fb7c25...dfc3 (database), 163891e0...e045 (DEF) and
ecc43b22...40b8 (netlist), the DEF and netlist sums that a clean checkout
of commit 96fbd18 gave. ``make eco-start-fault`` shows the check failing
on a DEF with one added blank.

2. Patch
========

The cone search compared 62,272 endpoints of the layout with 36,562 of
the new netlist and found three changed (the D pins of ``csr_irq`` and
read-data bits 0 and 7) and three new registers (IRQ_STATUS bit 7,
IRQ_ENABLE bit 7 and write-data bit 7). It copied 39 gates. The patch
script added 46 cells and removed 11 gates of the old cones.

.. table:: Cells of the patch

   ======================================  =====  ==========================================
   Cells                                   Count  Names
   ======================================  =====  ==========================================
   gates copied from the new netlist       39     ``eco_cell_*``
   registers, scan flops                   3      as in the new netlist
   clock branch (matching, leaf buffer)    2      ``clk_cfg_match_21_buffer``,
                                                  ``clk_cfg_leaf_21_buffer``
   port buffer of ``csr_wdata[7]``         1      ``eco_input_1``
   tie cell                                1      ``eco_tie_1`` (RESET_B of write-data bit 7)
   gates removed                           11     ``_43803_`` to ``_43867_``
   cells added by repair                   2      ``fanout30038``, ``fanout30039``
   ======================================  =====  ==========================================

The sign-off command's equiv check proved the placed patch equal to the
new synthesized netlist before routing (6 of 6 items, 19 s). On the same
stage's output, ``make eco-patch-fault`` plants a patch with one NAND gate
made a NOR gate, and the check failed::

   FAIL  equiv        5 of 6 items passed, 41 s
           fail registers: 1 of 11567 registers' next states differ from the synthesised netlist: u_csr.csr_rdata[0]

Two trials came before the recorded run. In the first, the cone search
took a read decode that its patterns never set for a constant 0, and
the equivalence checker found the difference at ``csr_rdata[7]``. Since
then a net is matched only if both of its values occur in at least 64
patterns, and rarer ones are copied. The second trial's equivalence
checker ended INCONCLUSIVE on the patched netlist, whose clock trees hold
865 cloned clock gates without a partner in the RTL, so the patch check
became the sign-off command's equiv check (``tools/README.rst``).

3. Clock, scan and spares
=========================

The new registers hang on a new clk_cfg leaf on level net
``clk_cfg_level_1_1``, which had room for one more branch, behind the same
clock gate as the other configuration registers. They joined scan chain 0
behind ``u_csr.ar_held``, which grew from 752 to 755 flops, and every chain
shifted in ``make scan-shift``. The spare set is 270 cells and 80 ties in
11 clusters (``doc/spec.rst``, section 8.3), and ``make check-spares``
passed.

The picture shows the changed region at the west edge, with the patch's
cells in yellow and the spare cells in red; ``runs/eco_die.png`` shows
where the eleven clusters lie.

.. image:: eco_region.png

4. Sign-off
===========

The frozen check passed with the start layout, no cell of release 1.0
moved, and the exceptions that the configuration lists: the eleven
removed gates, the three registers with their clock branch, and the 25
spare flops, which the clock-tree comparison counts as new sinks although
their clocks are tied low.

::

   PASS  frozen       7 of 7 items passed, 242 s
     ports, pins, pin_order, outline: 0 changes
     placement: 0 changes, frozen.except allows 11 changes
     clock_tree: 0 changes, frozen.except allows 30 changes
     listed: 0 frozen.except names that match no change
   figures: cells_added 398, cells_removed 11, cells_resized 0, cells_moved 0, nets_rerouted 338

.. table:: Setup and hold, worst slack in ns

   ======  ======  ======  ============  ============  ==========
   Check   Mode    Corner  Release 1.0   Release 1.1   Change
   ======  ======  ======  ============  ============  ==========
   setup   func    slow    +0.414        +0.409        -0.005    
   setup   func    typ     +1.761        +1.761        0.000     
   setup   func    fast    +2.475        +2.475        0.000     
   setup   shift   slow    +24.410       +24.410       0.000     
   hold    func    slow    +0.321        +0.321        0.000     
   hold    func    typ     +0.188        +0.188        0.000     
   hold    func    fast    +0.100        +0.100        0.000     
   hold    shift   fast    +0.044        +0.044        0.000     
   ======  ======  ======  ============  ============  ==========

The worst setup path at the slow corner is release 1.0's (the merge
window's ``entry_valid[4]`` to ``rq_id[2]``) and lost 4.5 ps. It lies far
from the patch. The cause, traced later (``runs/notes/worst_path_1_1.txt``),
is coupling: the tie wiring of the spare cluster ``spare_window_0`` runs on
the Metal3 track beside the path's net ``_04810_`` and adds 0.91 fF, and
with those tie wires removed the slack returns to release 1.0's. The
router also moved 139 nets that the patch did not touch, none of them on
this path. The paths of the patch itself
have far more room: timed with OpenROAD on the sign-off layout and the
hand-off SPEF of each corner, their worst setup slack at the slow corner
is +1.916 ns (into ``csr_irq``) and their worst hold slack at the fast
corner +0.314 ns (into IRQ_ENABLE bit 7).

Release 1.1's sign-off run ended as follows, release 1.0's in the same
run as before (29 checks passed)::

   PASS  frozen       7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  rtl          6 of 6 items passed, 384 s
   PASS  slack        39 of 39 items passed, 135 s
   PASS  faults       3 of 3 items passed, 70 s
   SIGNOFF PASS sense_dob_eco: 31 passed; not applicable: rebuilt, levels, record

Every own script passed on release 1.1 as well: clock trees (clk_core
2.648 ns insertion and 0.267 ns skew, clk_mem 2.334 and 0.176 ns, at the
slow corner), TopMetal2, outline, scan shift, the four-state run from
reset, the clock multiplexer pins, the spare check, the hand-off views
(every mode and corner within 0.005 ns of sign-off) and the reset timing
(1,451 reset pins, the same worst figures as release 1.0). The 25 spare
flops are the only unclocked registers in the hand-off timing check.

5. ECO targets
==============

Each target of ``doc/spec.rst`` section 8.2 was met.

.. table:: ECO targets against the run

   ===========================================  ==========================  ==============================
   Item                                         Target                      Run 10
   ===========================================  ==========================  ==============================
   cells added by the patch                     at most 80                  46
   cells removed by the patch                   at most 40                  11
   cells added by timing repair                 at most 20                  2
   spare cells                                  at least 200                270, and 80 ties
   release 1.0 cells moved                      0                           0 (cells_moved)
   nets rerouted                                at most 400                 338 (nets_rerouted)
   setup slack                                  1.0's less 0.050 ns         -0.005 ns at most (func, slow)
   hold slack                                   1.0's less 0.020 ns, >= 0   unchanged at every corner
   clock trees                                  section 6.4                 clk_core 2.648 / 0.267 ns
   scan                                         every chain shifts          16 chains, chain 0 755 flops
   ===========================================  ==========================  ==============================

The figures of the sign-off command's frozen check are cells_added
398 (the patch, the repair, the spares and their ties), cells_removed
11, cells_resized 0, cells_moved 0 and nets_rerouted 338.

6. Not run
==========

The stop-restart run on release 1.1's final netlist is recorded in
``runs/stop_restart_1_1_excerpt.txt``. The kit's density rules and extra DRC
rules were not run, as for release 1.0.
