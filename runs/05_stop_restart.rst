=====================================
Run 05: stop-restart under traffic
=====================================

The stop-restart bench (``tests/stop_restart``) drives the three replicas
with sustained traffic, full-strobe streams and mixed bursts of writes with
partial strobes and reads, and takes 200 clock stops and 20 single-domain
resets within 40,000 core cycles. It reuses the replica, memory and
configuration agents and the reference model of the sign-off testbench,
which checks every voted beat against the memory port, every B and every R
beat, and the final memory image. Every resulting write must end with
OKAY and every read with all its beats OKAY, and no transaction may be
dropped.

Stops alternate at random between the core and memory domains, with 10% of
them joint, and are held from 1 to 80 core cycles after the acknowledge.
Traffic pauses before each reset until nothing is outstanding at any port,
and resumes at the release. Resets alternate between ``rst_core_n`` and
``rst_mem_n`` and last 64 ns (the interface reference's minimum) in 40% of
cases, and up to 194 ns otherwise.

A monitor is bound to the output of every clock gate (``dob_icg`` in the
RTL, every ``sg13g2_slgcp_1`` in a netlist). It measures each high and low
phase and fails a phase shorter than 0.852 ns, or of unknown level. Two
changes in one time step give a phase of zero, so a glitch fails as well.
The root gates of clk_core, clk_cfg and clk_mem are found by instance name
in the RTL and the netlist alike. While an acknowledge is high, the bench
also requires that its root gated clock does not rise.

1. Limits
=========

The limit is the largest minimum pulse width of the cells and macros on a
gated clock, from the slow-corner Liberty of the kit, as listed below. The
standard-cell figures rise with the clock transition and are taken at
0.516 ns, the second column of their tables.

.. table:: Minimum pulse width, slow corner (1.08 V, 125 C)

   ============================================  ==========  ==========
   Cell or macro (pin)                           High (ns)   Low (ns)
   ============================================  ==========  ==========
   sg13g2_dfrbpq_1/2, sg13g2_sdfrbpq_1/2 (CLK)   0.852       0.852
   sg13g2_slgcp_1 (CLK)                          0.852       0.852
   RM_IHPSG13_1P/2P_256x32 (A_CLK, B_CLK)        0.400       0.400
   ============================================  ==========  ==========

The SRAM figure is given for the high phase only, and is applied to the
low phase as well.

2. Results
==========

All runs use seed 1. The schedule of stops and resets has a random
generator of its own, so it is the same in every run, while the traffic
differs slightly with the order in which each simulator wakes the agents.
The figures of each run are given below.

.. table:: Stop-restart runs

   ========================  ===========  ===========  ===========  ===========
   Figure                    RTL,         RTL,         Synthesized  Placed
                             Verilator    four-state   netlist      netlist
   ========================  ===========  ===========  ===========  ===========
   core cycles               15,645       15,734       15,677       15,677
   stops, core               112          112          112          112
   stops, memory             109          109          109          109
   stop events (joint)       200 (21)     200 (21)     200 (21)     200 (21)
   resets, core / memory     10 / 10      10 / 10      10 / 10      10 / 10
   reset length (ns)         64 to 194    64 to 194    64 to 194    64 to 194
   writes / reads            1053 / 420   1119 / 400   967 / 410    967 / 410
   beats checked             6,708        6,572        6,364        6,364
   memory writes             4,516        4,451        4,243        4,243
   pulses measured           360,458      353,205      346,364      346,364
   monitors with pulses      378 of 386   374 of 386   367 of 386   367 of 386
   shortest pulse (ns)       3.571        3.571        3.571        3.571
   pulse-width violations    0            0            0            0
   verdict                   PASS         PASS         PASS         PASS
   ========================  ===========  ===========  ===========  ===========

The shortest phase is half the clk_core period on clk_core_gated, clk_cfg_gated
and the core bank gates, and half the clk_mem period (4.000 ns) on
clk_mem_gated and the memory bank gates. clk_cfg_gated shows 3.571 ns low
phases while ``rst_core_n`` is held, since its gate then follows the core
gate. No bank gate runs on clk_cfg. The monitors without pulses sit on
gates that the traffic never opened. The synthesized netlist is
``build/sense_dob/synth/sense_dob.v`` and the placed one, with scan chains
and buffers, ``build/sense_dob/place/sense_dob.v``. Both took the same
course cycle for cycle. The Verilator run also passed with seeds 2 to 12,
in 15,331 to 16,740 cycles. A log excerpt is kept in
``runs/stop_restart_excerpt.txt``.

3. Joint stop requests
======================

The first version of the bench raised both stop requests together, and in
Verilator stop 162 was not acknowledged within 4,000 core cycles. The core
acknowledged and the memory domain did not. A probe on the memory manager showed one write
outstanding, the B queue full (2 of 2), no room in the completion crossing
to the core and ``mem_bready`` low. The stopped core no longer takes write
completions, so the memory side stops taking B responses, its write never
completes and it never becomes idle. The interface reference gives no
order for the two requests.

The bench now requests the memory domain first and the core once
``stop_mem_ack`` is high, which the design serves in every run. The plusarg
``+joint_together`` restores the old order, and the table below shows its
effect over twelve seeds in Verilator.

.. table:: Joint stops, seeds 1 to 12

   ==========================  ========  ======  =================================
   Order of the requests       Passed    Hung    Stops at which the runs hung
   ==========================  ========  ======  =================================
   memory first, then core     12        0
   both together               4         8       3, 13, 55, 63, 87, 146, 157, 164
   ==========================  ========  ======  =================================

Seed 1 with ``+joint_together`` hangs at stop 87 in the four-state
simulator as well. Either the requester must follow this order, which the
integration notes would then state, or the memory side must keep taking
responses while the core is stopped.

4. Checks seen to fail
======================

``make stop-restart-fault`` runs the bench on two broken copies of the
kit's cell models, made in the build folder. Each run must fail on the
check named in the table below, and each did.

.. table:: Fault runs

   ================================  ======================  ==========================================
   Clock gate model                  Run                     Result
   ================================  ======================  ==========================================
   kit model                         all four of section 2   PASS, no violation
   without its latch                 RTL, Verilator          FAIL, high phases of 0.000 ns, first at
                                                             232 ns on clk_cfg_gated, then corrupted
                                                             memory writes
   without its latch                 RTL, four-state         FAIL, the same phases
   without its latch                 synthesized netlist     FAIL, the same phases
   enable ignored (always open)      RTL, four-state         FAIL, root clocks pulsed while stopped
   ================================  ======================  ==========================================

The hang of section 3 was caught by the acknowledge time-out of 4,000 core
cycles. An early version of the bench that released a stop before the
acknowledge had been sampled was caught by the check, which the bench's top
shares with the sign-off testbench, that an acknowledge rises only on
request.

5. Not covered
==============

The simulations have no delays, so every pulse is a whole clock phase or a
glitch of zero width. A pulse shortened by unequal delays on the enable and
clock paths needs the routed netlist with its delays, and that netlist does
not exist yet. ``make stop-restart-netlist NETLIST=...`` takes it once the
layout flow writes it. The limit assumes a clock transition of at most
0.516 ns at the flops, which the clock tree has still to show. Resets are
taken at idle only, as this run asks. Resets in mid-traffic are left to the
sign-off testbench's reset runs.
