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

Stops alternate at random between the core and memory domains, with 20% of
them joint, and are held from 1 to 80 core cycles after the acknowledge.
Half of the joint stops raise both requests together, a quarter raise the
memory request first and a quarter the core request first, the second
request following the first acknowledge. Twice in each run, the core clock
is stopped with 96 words in the write buffer while the memory side drains
(section 3.3), and the memory domain is then stopped as well.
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

The runs of this section were made before the fix of section 3, with the
earlier bench, in which 10% of the stops were joint and each requested the
memory domain first. All runs use seed 1. The schedule of stops and resets has a random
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

3.1 Finding
-----------

The first version of the bench raised both stop requests together, and in
Verilator stop 162 was not acknowledged within 4,000 core cycles. The core
acknowledged and the memory domain did not. A probe on the memory manager
showed one write outstanding, the B queue full (2 of 2), no room in the
completion crossing to the core and ``mem_bready`` low. The bench was then
changed to request the memory domain first, and ``+joint_together``
restored the old order. With it, 8 of 12 seeds hung, seed 1 at stop 87:

.. code-block:: text

   [76972.905 ns] ERROR [stop_restart] stop 87 (both): not acknowledged after 4000 core cycles
   (stop_core_ack 1, stop_mem_ack 0, 8 memory transactions outstanding)

3.2 Cause
---------

The memory manager issued writes without regard to the room left for their
completions. A stopped core takes no completions, so the 16-entry
completion FIFO filled, the B queue filled behind it, and the manager
lowered BREADY to keep the B queue from overflowing. The write still
outstanding could then never complete, so the memory side never became
idle and its stop waited for the core. The specification lets either
domain stop while the other keeps running, so the memory domain must be
able to stop whatever the core does, and BREADY must not depend on the
core.

3.3 Fix
-------

A word is now read from the write buffer only while its completion and
those of every older word not yet taken by the core have a place in the
completion FIFO or the B queue (``dob_mem_mgr``, completion credit).
BREADY then stays high except at a memory stop. The completion FIFO grew
from 16 to 64 entries so that the credit costs little write rate. Reads
needed no change, since every read and fill reserves its beats in the read
buffer before its AR is issued, and RREADY was already high outside stops.

The bench now takes the joint stops in all three orders, fails if an order
never occurs, and fails whenever BREADY or RREADY is low against a waiting
response while no memory stop is requested, leaving eight clk_mem cycles
after each stop and reset for the ready registers to reopen. Twice in each
run it stops the core clock with 96 words buffered and releases the
fabric. The memory side must then write exactly 66 words, as many as the
completion FIFO and the B queue hold completions for, acknowledge a memory
stop, and write the other 30 once the core runs again.

3.4 Results
-----------

The figures before and after the fix are listed below. Stop-restart runs
are Verilator runs of the RTL unless marked four-state. The B latency
limit was measured with the workload run of the testbench at raised B
latencies, and the cell counts on the block's synthesized netlist.

.. table:: Joint stops before and after the fix

   ==================================================  ==============  ==============
   Figure                                              Before          After
   ==================================================  ==============  ==============
   seeds 1 to 12 with ``+joint_together``              4 pass, 8 hang  12 pass
   seeds 1 to 12, bench default                        12 pass         12 pass
   ``make stop-restart``, seed 1, Verilator            PASS            PASS
   ``make stop-restart``, seed 1, four-state           PASS            PASS
   synthesized netlist, four-state, seed 1             PASS            PASS
   joint stops in seed 1, together                     0               20
   joint stops in seed 1, memory first                 21              14
   joint stops in seed 1, core first                   0               8
   core cycles, seed 1, Verilator                      15,645          17,865
   words written with the core stopped, of 96          not run         66 and 66
   write_mbps and single_write_mbps, sign-off bench    1000 and 1000   1000 and 1000
   highest B latency at 1000 MB/s (clk_mem cycles)     58              53
   completion FIFO entries                             16              64
   all cells, synthesized                              34,206          35,521
   logic cells (buffers and ties aside)                33,064          34,354
   registers                                           11,364          11,526
   ==================================================  ==============  ==============

With ``+joint_together`` the runs of seeds 1 to 12 took 16,355 to 17,815
core cycles, and with the default mix 16,581 to 17,875. The four-state run
of seed 1 took 18,312 cycles and the synthesized netlist 17,680. The seed 1
run in Verilator reports:

.. code-block:: text

   [39720.233 ns] drain 0: 66 words written while the core clock was stopped,
   memory stop acknowledged after 8 core cycles
   [102419.851 ns] drain 1: 66 words written while the core clock was stopped,
   memory stop acknowledged after 8 core cycles
   SUMMARY cycles 17865, stops core 128 memory 114 (200 events, 42 joint: 20 together,
   14 memory first, 8 core first, 1 to 80 cycles held), resets core 10 memory 10
   (64.0 to 189.0 ns), beats checked 7340 (5626 written, 1714 read), pulses measured
   397355 on 386 monitors, ...
   traffic: 1194 writes (1040 full-strobe, 154 with partial strobes, 680 stream bursts),
   414 reads, 5202 memory writes, 1194 B and 1714 R checked

The credit lowers the B latency that still gives 1000 MB/s from 58 to 53
clk_mem cycles, because the completions waiting in the crossing now count
against the same words. The testbench fabric answers in 8 to 10 cycles.
The extra 1,290 logic cells (3.9%) are mostly the 144 new entry flops of
the completion FIFO, their write enables and the read multiplexer.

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

The three checks added with the fix of section 3 were seen to fail as
well. On the previous memory manager, the BREADY check failed at the first
core stop of seed 1 (``[1793.313 ns] ERROR [stop_restart] mem_bready low
with a B presented and no memory stop requested``). In a copy of the bench
with no joint stops, the run failed with ``no joint stop with the requests
together`` and the same for the other two orders. With a copy of the
memory manager whose credit allows one word more than the B queue holds,
both drains failed with ``67 words written while the core clock was
stopped, 66 expected``. The hang of section 3
was caught by the acknowledge time-out of 4,000 core cycles. An early version of the bench that released a stop before the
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

After the fix of section 3 the placed netlist and the fault runs of section
4 were not run again, and the table of section 2 keeps the figures of the
earlier bench. The sign-off testbench never fills the 64-entry completion
FIFO (its drain with the core stopped has 48 words), so the credit's limit
is reached only in the drains of this run.
